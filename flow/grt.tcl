source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/grt
read_db $build/cts/$design.odb
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
flow_limits
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna areas, so the router cannot see a long wire that ends
# on an SRAM pin. Each SRAM input and each gate that an SRAM output drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {block master net iterm} {
  global diodes
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $master antenna_macro_[incr diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { add_diode $block $diode_master $net $load }
      }
    }
  }
}
puts "grt: $diodes diodes at SRAM pins and their loads"
global_connect
detailed_placement

# GLOBAL ROUTE
# Metal2 and Metal3 give up most capacity because pin access crowds them, which keeps the
# detailed router fast.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures $build/grt/routed_estimate.rpt

# REPAIR
# The held registers are freed for repair_design, as in placement.
unset_case_analysis [get_pins $held_registers]
repair_design
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
flow_limits
estimate_parasitics -global_routing
# remove_buffers crashes in the global router once nets are routed, so the rebuffer chains
# are removed in the tree stage only.
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $build/grt/antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_figures $build/grt/figures.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/grt/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/grt/hold.rpt
write_db $build/grt/func.odb
