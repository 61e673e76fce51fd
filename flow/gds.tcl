source [file dirname [info script]]/config.tcl
file mkdir $build/final
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_tech
set stage $build/final/$design

set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds]
foreach memory $memories { lappend gds_files $kit/sg13g2_sram/gds/$memory.gds }

# STREAM
# The LEF files are named in full, because a technology file would look for them beside the DEF.
exec klayout -zz -r flow/stream.py \
  -rd def_file=$stage.def \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs] ,] \
  -rd map_file=$klayout_tech/tech/sg13g2.map \
  -rd gds_files=[join $gds_files ,] \
  -rd top_name=$design \
  -rd output_file=${stage}_streamed.gds >@ stdout 2>@ stderr

# SEAL RING
exec klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/sealring.py \
  -rd width=$die_width -rd height=$die_height \
  -rd input=${stage}_streamed.gds -rd output=${stage}_sealed.gds >@ stdout 2>@ stderr

# FILL
# The seal ring takes the outer 70 um of the die, outside the bond pads. Activ and GatPoly go
# outside the placed cells, metal fill everywhere the rules allow. The kit's script then fills
# TopMetal1 and TopMetal2 only: its metal squares stand 1.5 to 2 um apart and left logic
# regions under the 25% window density, and its Activ step ran far too long on this die.
exec klayout -zz -r flow/fill.py -rd step=activ -rd seal_ring=70.0 \
  -rd input_file=${stage}_sealed.gds -rd output_file=${stage}_active_fill.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/fill.py -rd step=metal -rd seal_ring=70.0 \
  -rd input_file=${stage}_active_fill.gds -rd output_file=${stage}_metal_fill.gds >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/filler.py -rd no_activ -rd no_metal \
  -rd output_file=${stage}_filled.gds ${stage}_metal_fill.gds >@ stdout 2>@ stderr

# TIMESTAMPS
# KLayout stamps the write time into every library and cell record, so two builds of one layout
# gave different bytes. The last copy is written without them.
exec klayout -zz -r flow/gds_write.py -rd input_file=${stage}_filled.gds -rd output_file=$stage.gds >@ stdout 2>@ stderr
