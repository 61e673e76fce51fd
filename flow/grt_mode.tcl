source [file dirname [info script]]/config.tcl
set_thread_count $threads
set mode $::env(GRT_MODE)
read_db $::env(GRT_INPUT)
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

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
estimate_parasitics -global_routing
report_figures $build/grt/${mode}_before.rpt

# REPAIR
# Each test mode is repaired with its own constraints, in a session of its own, because the
# modes define different clocks on the same pins. The scan inputs and scan_en are timed
# against the pins there, so their hold needs the tree's whole latency as delay.
set masters_before [cell_masters $block]
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
legalize_new_cells $block $masters_before
global_route -end_incremental
estimate_parasitics -global_routing
report_figures $build/grt/${mode}_after.rpt

# The last session leaves the antennas repaired, as the route stage does.
if {[info exists ::env(GRT_LAST)]} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  check_antennas -report_file $build/grt/antennas.rpt
  estimate_parasitics -global_routing
  read_sdc constraints/lydney_mc_func.sdc
  set_propagated_clock [all_clocks]
  flow_limits
  report_figures $build/grt/figures.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/grt/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/grt/hold.rpt
}
write_db $::env(GRT_OUTPUT)
