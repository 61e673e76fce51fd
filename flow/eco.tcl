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
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The repair starts from the routed wires' own parasitics, so that it sees the nets that the
# router took round the SRAMs.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco/func.spef
foreach corner {slow fast} { read_spef -corner $corner $build/eco/func.spef }
report_figures $build/eco/func_before.rpt

# REPAIR
# Slew and load first, then setup against the slow corner and hold against the fast one. The
# held registers are freed for repair_design, as in placement.
# The resizer reports every changed net to the global router, which must be started first,
# or a pin swap ends in a crash (addDirtyNet).
set masters_before [cell_masters $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
unset_case_analysis [get_pins $held_registers]
repair_design -slew_margin 15 -cap_margin 15
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
# The margin stands for the sign-off's maximum RC, 12% above the extraction rules used here,
# and for the new routes of the changed nets, which the repair sees without wires.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin $eco_hold_margin
report_figures $build/eco/func_after.rpt
legalize_new_cells $block $masters_before

# ROUTE AGAIN
# The detailed router cannot take up a few changed nets on a routed database: it routed every
# net from the new guides over the old wires and stalled at 700,000 violations. So the global
# route is brought up to date and every signal wire is removed before detailed routing.
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

# DETAILED ROUTE
set route_args [list -output_drc $build/eco/violations.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/eco/antennas.rpt
write_db $build/eco/$design.odb
