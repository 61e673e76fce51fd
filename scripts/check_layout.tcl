source flow/config.tcl
set_thread_count 2
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/$design.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final/parasitics/$corner.spef"}]
set fast_spef_file [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : "$build/final/parasitics/fast.spef"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set failures 0

proc result {name value limit ok detail} {
  global failures
  set status [expr {$ok eq "" ? "INFO" : ($ok ? "PASS" : "FAIL")}]
  puts [format "%-20s %-9s %-16s %-4s  %s" $name $value $limit $status $detail]
  if {$status eq "FAIL"} { incr failures }
}

proc microns {value} { return [ord::dbu_to_microns $value] }

proc finite {value} { return [expr {[string is double -strict $value] && abs($value) < 1e3}] }

# INPUTS
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    result inputs - - 0 "cannot read $file"
    exit 1
  }
}

# CORNER PARASITICS
# Each corner is timed on its own extraction. flow/timing.tcl writes them from one extraction with
# the capacitance unit scaled as sign-off scales it, so the unit tells the corner.
set capacitance_scale [dict create slow 1.12 fast 0.88]
set spef_in [open $spef_file]
set spef_head [read $spef_in 4096]
close $spef_in
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $spef_head -> spef_scale]} {
  result parasitics - - 0 "$spef_file has no *C_UNIT line in PF"
  exit 1
}
if {![dict exists $capacitance_scale $corner] || abs($spef_scale - [dict get $capacitance_scale $corner]) > 1e-6} {
  result parasitics $spef_scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : "-"}] 0 \
    "$spef_file is not the $corner corner's extraction"
  exit 1
}
result parasitics $spef_scale [dict get $capacitance_scale $corner] 1 "$corner corner from [file tail $spef_file]"

read_db $odb_file
define_corners $corner
foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]

# PAD NETS
proc pad_of {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return NULL }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return NULL
}

proc pad_net {block port pin} {
  set pad [pad_of $block $port]
  if {$pad eq "NULL"} { return NULL }
  return [[$pad findITerm $pin] getNet]
}

# Buffers, inverters and delay cells carry a scan bit or a serial clock through.
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_IOPad* [$master getName]]} { return "" }
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
  return [lindex $outputs 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# PARASITICS
# The annotation report lists each driver that the SPEF misses or covers in part, indented by
# one space, with the loads it misses indented by two.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unextracted_nets [dict create]
set announced 0
set listed 0
set sections 0
set unresolved 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr announced $count
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    if {[set pin [get_pins -quiet $name]] ne ""} {
      dict set unextracted_nets [[sta::sta_to_db_pin $pin] getNet] 1
    } elseif {[get_ports -quiet $name] eq ""} {
      incr unresolved
    }
  }
}
set annotation_error ""
if {$sections != 2 || $listed != $announced || $unresolved} {
  set annotation_error "annotation report unreadable ($sections sections, $listed of $announced drivers, $unresolved names unknown)"
}

proc count_unextracted {nets} {
  global unextracted_nets annotation_error
  if {$annotation_error ne ""} { return -1 }
  set count 0
  foreach net $nets {
    if {[dict exists $unextracted_nets $net]} { incr count }
  }
  return $count
}

# CLOCK NETWORK
# Every net from the clock pad through buffers, clock gates and the host clock mux, down to
# the register and macro clock pins.
set clock_root [pad_net $block clk p2c]
set clock_nets [dict create]
set queue [expr {$clock_root eq "NULL" ? {} : [list $clock_root]}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# CLOCK SKEW AND INSERTION
# Both figures come from the late arrival of core_clk, derates included, at the clock pin of
# every flip-flop on the core tree, which holds the four groups and the ungated root branch.
# Skew is the spread of these arrivals (latest minus earliest). It is not the figure of
# report_clock_skew, which adds uncertainty and pessimism to each launch and capture pair.
# SRAM clock pins belong to no group and are left out, as are the host link registers, which
# run on host_clk in the functional constraints.
set falling [dict create]
foreach pin [all_registers -fall_clock core_clk -clock_pins -edge_triggered] { dict set falling [get_full_name $pin] 1 }
set arrivals {}
set mixed 0
set unbuffered 0
set unmeasured 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {"core_clk" ni $clocks} continue
  if {[llength $clocks] > 1} { incr mixed }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set source [driver [$iterm getNet]]
  if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} { incr unbuffered }
  set name [get_full_name $pin]
  set arrival [get_property $pin [expr {[dict exists $falling $name] ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![finite $arrival]} {
    incr unmeasured
    continue
  }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set unextracted_clock [count_unextracted [dict keys $clock_nets]]

set tree_error ""
if {[llength $arrivals] == 0} {
  set tree_error "no core_clk register arrival found"
} elseif {![get_property [get_clocks core_clk] is_propagated]} {
  set tree_error "core_clk is not propagated"
} elseif {$unbuffered} {
  set tree_error "no clock tree: $unbuffered register clock pins hang on a gate, mux or pad"
} elseif {$annotation_error ne ""} {
  set tree_error $annotation_error
} elseif {$unextracted_clock} {
  set tree_error "$unextracted_clock clock nets lack extracted parasitics"
} elseif {$mixed || $unmeasured} {
  set tree_error "$mixed pins on more than one clock, $unmeasured without an arrival"
}

set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr {[llength $arrivals] ? [lindex $latest 0] - [lindex $earliest 0] : "-"}]
set skew_text [expr {[llength $arrivals] ? [format "%.2f ns" $skew] : "-"}]
set span "[llength $arrivals] registers, [lindex $earliest 1] to [lindex $latest 1]"
if {$tree_error eq ""} {
  result clock_skew_$corner $skew_text "0.80 ns" [expr {$skew <= 0.8}] $span
} else {
  result clock_skew_$corner $skew_text "0.80 ns" 0 "$tree_error; $span"
}

# The fast corner gives only its skew.
if {$corner ne "slow"} { exit [expr {$failures > 0}] }

set insertion_text [expr {[llength $arrivals] ? [format "%.2f ns" [lindex $latest 0]] : "-"}]
if {$tree_error eq ""} {
  result clock_insertion $insertion_text "3.50 ns" [expr {[lindex $latest 0] <= 3.5}] "clk port to [lindex $latest 1]"
} else {
  result clock_insertion $insertion_text "3.50 ns" 0 $tree_error
}

# SERIAL CLOCKS
# A serial clock is a generated clock on its own output port, so the functional constraints
# time no path to it. The figure is the late arrival at the output pad, launched by the core_clk
# edge at the clk port, through the divider register and both pads.
foreach port {adc_sclk enc_sclk} {
  set pad [pad_of $block $port]
  if {$pad eq "NULL"} {
    result ${port}_pad_delay - "12.00 ns" 0 "no output pad on $port"
    continue
  }

  set nets {}
  set net [[$pad findITerm c2p] getNet]
  set source NULL
  while {$net ne "NULL" && [set source [driver $net]] ne "NULL" && [pass_through [$source getInst]] ne ""} {
    lappend nets $net
    set net [[lindex [lmap iterm [[$source getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  if {$net eq "NULL" || $source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
    result ${port}_pad_delay - "12.00 ns" 0 "$port is not driven by a register"
    continue
  }
  lappend nets $net

  # Clock path of the divider register, back to the clock pad.
  set queue [lmap iterm [[$source getInst] getITerms] {
    expr {[$iterm isInputSignal] && [dict exists $clock_nets [$iterm getNet]] ? [$iterm getNet] : [continue]}
  }]
  set path_ok [expr {[llength $queue] == 1}]
  while {$path_ok && [llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    if {$net eq $clock_root} continue
    set gate [driver $net]
    if {$gate eq "NULL"} { set path_ok 0; break }
    foreach iterm [[$gate getInst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $clock_nets [$iterm getNet]]} { lappend queue [$iterm getNet] }
    }
  }

  set pin [get_pins [$pad getName]/pad]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set delay [expr {[finite $rise] && [finite $fall] ? max($rise, $fall) : "-"}]
  set unextracted [count_unextracted $nets]
  if {!$path_ok} {
    result ${port}_pad_delay - "12.00 ns" 0 "the register behind $port is not on the core clock"
  } elseif {![finite $delay]} {
    result ${port}_pad_delay - "12.00 ns" 0 "no arrival at [$pad getName]/pad"
  } elseif {$unextracted != 0} {
    set reason [expr {$unextracted < 0 ? $annotation_error : "$unextracted nets on the path lack extracted parasitics"}]
    result ${port}_pad_delay [format "%.2f ns" $delay] "12.00 ns" 0 $reason
  } else {
    result ${port}_pad_delay [format "%.2f ns" $delay] "12.00 ns" [expr {$delay <= 12.0}] \
      "clk port to $port through [[$source getInst] getName]"
  }
}

# HOLD BUFFERS
# repair_timing -hold names its cells hold<n>. Delay cells are counted as well, whatever their
# name, so that a change of naming cannot hide them.
set cell_area 0.0
set hold_area 0.0
set named 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
      || [$master getName] in $fill_cells} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set is_named [regexp {^hold\d+$} [$inst getName]]
  set is_delay [string match sg13g2_dlygate* [$master getName]]
  incr named $is_named
  incr delay_cells $is_delay
  if {$is_named || $is_delay} { set hold_area [expr {$hold_area + $area}] }
}
if {$cell_area > 0} {
  set share [expr {100.0 * $hold_area / $cell_area}]
  result hold_buffer_area [format "%.2f%%" $share] "8.00%" [expr {$share <= 8.0}] \
    [format "%.0f of %.0f um2 of standard cells, %d named hold, %d delay cells" $hold_area $cell_area $named $delay_cells]
} else {
  result hold_buffer_area - "8.00%" 0 "no standard cell area found"
}

# UTILIZATION
# The specification sets 52% over cells and macros on the whole core, and the floorplan check
# holds that at placement. This figure counts the standard cells against the core less the
# macros and their halos, for which the specification gives no limit.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  lappend boxes [list \
    [expr {max([microns [$box xMin]] - $macro_halo, [lindex $core_box 0])}] \
    [expr {max([microns [$box yMin]] - $macro_halo, [lindex $core_box 1])}] \
    [expr {min([microns [$box xMax]] + $macro_halo, [lindex $core_box 2])}] \
    [expr {min([microns [$box yMax]] + $macro_halo, [lindex $core_box 3])}]]
}

# Halos of neighbouring macros overlap, so their union is summed over a grid of the box edges.
set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
if {[llength $boxes] && $cell_area > 0 && $core_area > $blocked} {
  result core_utilization [format "%.1f%%" [expr {100.0 * $cell_area / ($core_area - $blocked)}]] "none" "" \
    [format "cells over %.3f mm2 free of macros and halos, report only; cells and macros fill %.1f%% of the core" \
      [expr {($core_area - $blocked) / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
} else {
  result core_utilization - "none" 0 "[llength $boxes] macros, cell area $cell_area um2, core $core_area um2"
}

# SCAN CHAINS
# Each chain is followed from its scan-in pad through SCD and Q, behind any buffers and
# delay cells, and must end on the register that drives its scan-out pad.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [$iterm getInst]
    } elseif {[set output [pass_through [$iterm getInst]]] ne "" && [$output getNet] ne "NULL"} {
      lappend loads {*}[scan_loads [$output getNet]]
    }
  }
  return $loads
}

proc reaches {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$iterm eq $target} { return 1 }
    set output [pass_through [$iterm getInst]]
    if {$output ne "" && [$output getNet] ne "NULL" && [reaches [$output getNet] $target]} { return 1 }
  }
  return 0
}

set owner [dict create]
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [pad_net $block host_data\[$chain\] p2c]
  set last ""
  set length 0
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend chain_errors "chain $chain forks after [expr {$last eq "" ? "its scan-in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $owner $last]} {
      lappend chain_errors "chain $chain reaches [$last getName] of chain [dict get $owner $last]"
      break
    }
    dict set owner $last $chain
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set pad [pad_of $block pwm\[$chain\]]
  if {$last eq "" || $pad eq "NULL" || $net eq "NULL" || ![reaches $net [$pad findITerm c2p]]} {
    lappend chain_errors "chain $chain ends after $length flops on [expr {$last eq "" ? "its scan-in" : [$last getName]}], not at pwm\[$chain\]"
  }
  lappend lengths $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {[dict size $owner] != $scan_flops} {
  lappend chain_errors "[expr {$scan_flops - [dict size $owner]}] of $scan_flops scan flops on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set balance [expr {$shortest > 0 ? [format "%.2f%%" [expr {100.0 * $longest / $shortest - 100.0}]] : "-"}]
if {[llength $chain_errors] == 0 && $shortest > 0} {
  result scan_chain_balance $balance "5.00%" [expr {100.0 * $longest / $shortest - 100.0 <= 5.0}] \
    "$scan_chains chains of $shortest to $longest flops, $scan_flops scan flops each on one chain"
} else {
  result scan_chain_balance $balance "5.00%" 0 [join [lrange $chain_errors 0 2] "; "]
}

# FAST CORNER
# The fast corner is loaded in a session of its own, because one session with both corners
# mixes their clock latencies.
set ::env(LAYOUT_CORNER) fast
set ::env(ODB) [file normalize $odb_file]
set ::env(SPEF) [file normalize $fast_spef_file]
set ::env(SDC) [file normalize $sdc_file]
catch {exec openroad -no_init -exit [info script] 2>@1} output
set lines [lsearch -all -inline -regexp [split $output \n] {^(parasitics|clock_skew_fast) }]
foreach line $lines {
  puts $line
  if {[regexp { FAIL } $line]} { incr failures }
}
if {![llength [lsearch -all -regexp $lines {^clock_skew_fast }]]} {
  result clock_skew_fast - "0.80 ns" 0 "the fast corner session gave no figure: [lindex [split [string trim $output] \n] end]"
}

puts "$failures failed"
exit [expr {$failures > 0}]
