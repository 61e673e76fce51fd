source [file dirname [info script]]/config.tcl
set_thread_count $threads
set mode $::env(ECO_MODE)
set reports $build/eco_test
read_db $::env(ECO_INPUT)
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
flow_limits
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The test modes were last repaired at global route. The routed tree's latency reaches the
# scan and host inputs, whose hold is timed against it, so each test mode repairs its hold
# again on the routed wires, from parasitics extracted after the functional ECO.
estimate_parasitics -placement
read_corner_spefs $::env(ECO_PARASITICS)
report_figures $reports/${mode}_before.rpt

# HOLD REPAIR
set masters_before [cell_masters $block]
set places_before [cell_places $block]
set nets_before [net_pins $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
report_figures $reports/${mode}_after.rpt
legalize_new_cells $block $masters_before
global_route -end_incremental

# ROUTE THE CHANGED NETS
set changed [changed_nets $block $places_before $nets_before]
foreach net $changed { destroy_wire $net }
puts "eco $mode: wires of [llength $changed] changed nets removed"
if {[llength $changed]} {
  set route_args [list -output_drc $reports/${mode}_violations.rpt -drc_report_iter_step 5 -verbose 1]
  route_changed $block $route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    global_connect
    route_changed $block $route_args
  }
}
check_antennas -report_file $reports/${mode}_antennas.rpt
write_db $::env(ECO_OUTPUT)
