source [file dirname [info script]]/config.tcl
set_thread_count 2
set views $build/views
read_db $build/final/$design.odb

# CONSTRAINTS
# Without VIEWS_CORNER the session writes the SDC of VIEWS_MODE. The clocks are propagated,
# because the views describe the chip with its clock tree.
if {![info exists ::env(VIEWS_CORNER)]} {
  set mode $::env(VIEWS_MODE)
  foreach lib $liberty(slow) { read_liberty $lib }
  read_sdc constraints/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
  exit
}

# TIMING MODEL
# One corner per session, because with both corners loaded write_timing_model gave the fast
# model the slow corner's delays and nominal voltage.
set corner $::env(VIEWS_CORNER)
foreach lib $liberty($corner) { read_liberty $lib }
read_spef $views/${design}_$corner.spef

# The model is made from the written func SDC. A set_driving_cell line would add the driver's
# delay into every arc of the model, so any such line is left out.
set in [open $views/${design}_func.sdc]
set lines [split [string map [list "\\\n" " "] [read $in]] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set channel [file tempfile model_sdc .sdc]
puts $channel [join $kept "\n"]
close $channel
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of the model constraints"
read_sdc $model_sdc
file delete $model_sdc

# The serial clocks are generated on their own output ports, and the model would time each
# such port against itself. They are deleted here, so the ports get plain arcs from clk.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
    puts "views: clock [get_name $clock] on an output port is left out of the model"
    delete_generated_clock $clock
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
