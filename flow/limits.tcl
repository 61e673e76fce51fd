# The flow repairs to a maximum transition well under Liberty's 2.5 ns, because a weak gate on a
# long wire that passes at placement reaches sign-off, with 12% more capacitance, at over 1.5 ns.
# The SRAM clock pins take extra hold uncertainty, because the SRAMs' hold time at the slow corner
# (1.06 ns) is met only by data-path delay that rerouting can take away. Both hold in the flow
# only and are set again after every read_sdc.
proc flow_limits {} {
  global flow_max_transition sram_hold_margin
  set_max_transition $flow_max_transition [current_design]
  set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "name == A_CLK || name == B_CLK"]
  if {![llength $sram_clocks]} { error "flow_limits: no SRAM clock pin found" }
  set_clock_uncertainty -hold $sram_hold_margin $sram_clocks
}

