source [file dirname [info script]]/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $build/$stage/$design.odb
write_def $build/$stage/${design}_picture.def

# KLayout draws the picture from the DEF and the same LEF views the flow reads.
exec klayout -zz -r flow/picture.py \
  -rd layout_file=$build/$stage/${design}_picture.def \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs] ,] \
  -rd image_file=$build/$stage/$design.png
