# CORNERS
# Setup is repaired against the slow corner and hold against the fast one, in one session.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}

source [file dirname [info script]]/limits.tcl

# CORNER PARASITICS
# Sign-off extracts with the kit's nominal rules and scales the capacitance by 1.12 for the slow
# corner and 0.88 for the fast one. The flow does the same from one extraction.
proc write_corner_spefs {dir} {
  global rcx_rules
  file mkdir $dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $dir/typ.spef
  set in [open $dir/typ.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $dir/$corner.spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
  }
}

proc read_corner_spefs {dir} {
  foreach corner {slow fast} { read_spef -corner $corner $dir/$corner.spef }
}

# FIGURES
# Slack per corner, the tree's latency and skew, and the hold buffers' share of the cell area.
proc report_figures {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      puts $out [format "%-5s %-5s wns %9.3f tns %11.3f" $corner $check $worst $total]
    }
  }

  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [string match *fill* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  }
  puts $out [format "cell area %.0f um2, hold buffers %.0f um2 (%.2f%%)" $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  close $out

  report_clock_latency -clocks core_clk >> $file
  # report_clock_skew fails when given -clocks, so it reports every clock.
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells in series on a path that it then fails to
# repair. Every rebuffer cell that drives only another rebuffer cell is removed. The names are
# checked first, because remove_buffers without names strips every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} { lappend names [$inst getName] }
  }
  puts "timing: removing [llength $names] chained rebuffer cells"
  if {[llength $names]} { remove_buffers {*}$names }
}

# CLOCK ARRIVALS
# Late arrival of core_clk at the clock pin of every flip-flop on the core tree, as the layout
# check measures skew (SRAM clock pins and registers on other clocks left out): a dictionary from
# each pin (an STA pin object) to its arrival.
proc core_clock_arrivals {} {
  set falling [dict create]
  foreach pin [all_registers -fall_clock core_clk -clock_pins -edge_triggered] { dict set falling [get_full_name $pin] 1 }
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {"core_clk" ni $clocks} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin [expr {[dict exists $falling [get_full_name $pin]] ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} { dict set arrivals $pin $arrival }
  }
  if {![dict size $arrivals]} { error "core_clock_arrivals: no core_clk register arrival" }
  return $arrivals
}
