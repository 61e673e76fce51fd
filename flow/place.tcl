source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/place
read_db $build/scan/$design.odb
foreach lib $liberty(slow) { read_liberty $lib }

# CONSTRAINTS
# A name in the constraints that matches nothing stops the stage.
utl::redirectStringBegin
read_sdc constraints/lydney_mc_func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {not found} $messages]} { error "the functional constraints name objects that do not exist" }
source $platform/setRC.tcl
source [file dirname [info script]]/limits.tcl
flow_limits
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -]

# Port nets run from a pad straight to the board, so the resizer must leave them alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { [$bterm getNet] setDoNotTouch 1 }
}

# TIE CELLS
# Synthesis leaves one tie cell per constant, which the resizer does not buffer, so each
# load gets a tie cell of its own before placement.
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

# GLOBAL PLACEMENT
# Timing-driven placement stops in OpenSTA (RequiredCmp::requiredsSave) on this design, so
# placement is routability-driven only and timing is repaired after it. The registers on pad
# nets are held at their pads while it runs (place_guide.tcl).
source [file dirname [info script]]/place_guide.tcl
global_placement -routability_driven -density 0.60
release_place_guide

# REPAIR
# The resizer leaves a net alone while case analysis holds it constant, which would leave the
# wide fan-out of the held registers unbuffered. Their case analysis is lifted for repair_design
# and the constraints are read again for timing repair.
unset_case_analysis [get_pins $held_registers]
estimate_parasitics -placement
repair_design
read_sdc constraints/lydney_mc_func.sdc
flow_limits
repair_timing -setup -setup_margin 0.0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set reports $build/place
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$messages ne ""} { error "the functional constraints leave endpoints or registers untimed" }
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_tns > $reports/timing.rpt
report_wns >> $reports/timing.rpt
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $reports/timing.rpt
}

write_db $build/place/$design.odb

# CONGESTION ESTIMATE
# Global routing here only estimates congestion, and its guides are not kept. Metal2 and
# Metal3 get most of the reduction because pin access crowds them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
