source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/eco
read_db $build/drt/$design.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
flow_limits
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# EXTRACTED TIMING
# Each corner reads the routed wires' parasitics as sign-off scales them (build/eco/parasitics,
# written by flow/extract.tcl). Nets that the repair changes fall back to placement estimates,
# since trees built from global routes fail on the routed database (RSZ-0074).
estimate_parasitics -placement
read_corner_spefs $build/eco/parasitics
report_figures $build/eco/func_before.rpt

# REPAIR
# Slew and load first, then setup and hold at both corners. The held registers are freed for
# repair_design, as in placement. The resizer reports every changed net to the global router,
# which must be started first, or a pin swap ends in a crash (addDirtyNet).
set masters_before [cell_masters $block]
set places_before [cell_places $block]
set nets_before [net_pins $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
unset_case_analysis [get_pins $held_registers]
repair_design -slew_margin 10 -cap_margin 10
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
flow_limits
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_figures $build/eco/func_after.rpt
legalize_new_cells $block $masters_before
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# ROUTE THE CHANGED NETS
# Only nets whose pins changed, or whose cells were added, resized or moved, lose their wires.
# Every other wire stays, the clock routing included, so the timing above holds for them.
set changed [changed_nets $block $places_before $nets_before]
foreach net $changed { destroy_wire $net }
puts "eco: wires of [llength $changed] changed nets removed"
write_db $build/eco/repaired.odb

set route_args [list -output_drc $build/eco/violations.rpt -drc_report_iter_step 5 -verbose 1]
route_changed $block $route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  global_connect
  route_changed $block $route_args
}
check_antennas -report_file $build/eco/antennas.rpt
write_db $build/eco/$design.odb
