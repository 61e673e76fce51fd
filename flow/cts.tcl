source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/cts
read_db $build/place/$design.odb
source [file dirname [info script]]/timing.tcl
read_sdc constraints/lydney_mc_func.sdc
flow_limits
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]

# Settings of this stage alone.
# No clock wire from a driver to one of its loads is longer than this (um).
set clock_wire_limit 300.0
# Such a wire takes one buf_16 for every 400 um, at least one. Three buf_8 repeaters at 300 um put
# the host link's pad register 0.46 ns after its neighbours, and a span of 600 um left 0.28 ns of
# clock slew at the slow corner at global route.
set clock_repeater sg13g2_buf_16
set clock_repeater_span 400.0
# A macro output net that spans more than this (um) gets a buffer at the macro pin.
set sram_output_span 100.0
set sram_output_buffer sg13g2_buf_4
# A leaf drives eight register clock pins and about 40 fF. A buf_8 there is 12 ps slower than a
# buf_16 at the slow corner, but it halves the load on the level above and the leaves' clock power.
set tree_leaf_buffer sg13g2_buf_8

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# CLOCK ROOT
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { set root [[$inst findITerm p2c] getNet] }
}
if {$root eq ""} { error "the clk port has no pad" }

set core [$block getCoreArea]
set west_edge {}
set east_edge {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} { lappend west_edge [$box xMax] } else { lappend east_edge [$box xMin] }
}
set channel_x [microns [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]]
set root_y [expr {[microns [$core yMin]] + 15.0}]

# The four group gates and the ungated phase controller sit at the mouth of the middle
# channel, straight above the clock pad.
set gates {}
set root_cells {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master] && [regexp {g_group\\?\[(\d+)} [$inst getName] -> group]} {
    set gate($group) $inst
    lappend gates $group
  } elseif {![string match sg13g2_IOPad* $master]} {
    lappend root_cells $inst
  }
}
if {[lsort $gates] ne {0 1 2 3}} { error "the root net holds group gates [lsort $gates]" }
foreach group {0 1 2 3} {
  $gate($group) setLocation [dbu [expr {$channel_x - 16.0 + 8.0 * $group}]] [dbu $root_y]
  $gate($group) setPlacementStatus PLACED
}
set offset 0.0
foreach inst $root_cells {
  $inst setLocation [dbu [expr {$channel_x - 30.0 + $offset}]] [dbu [expr {$root_y + 8.0}]]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 6.0}]
}
puts "cts: root branch holds [llength $root_cells] registers beside the four group gates"

# GROUP SINKS
# Every net below a group gate, through functional clock gates and the host clock mux,
# gets its own tree, so the list of clock nets names them all.
proc clock_nets {net} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]) || [$master isBlock]} {
      lappend sinks $inst
    } else {
      set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      lassign [clock_nets [$output getNet]] below below_sinks
      lappend nets {*}$below
      lappend sinks {*}$below_sinks
    }
  }
  return [list $nets $sinks]
}

# TRUNKS
# Each group clock runs from its gate up the middle channel and across to the centre of its
# sinks, on buf_16 stages at most trunk_step apart. The first stage sits beside the gate,
# whose own drive is weak. Every trunk gets the same number of stages, so the trunks match
# in delay whatever their length.
# A buffer's output net takes its name with _net added, since a netlist may not give a net and
# a cell the same name.
proc add_buffer {block master net x y name} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# The pad drives the four group gates and the root branch's first buffer straight, all within
# 60 um of the channel mouth. A tree on that net put two buf_16 stages (0.27 ns) ahead of every
# register.
set clock_net_list {}
set longest 0.0
foreach group {0 1 2 3} {
  set net [[$gate($group) findITerm GCLK] getNet]
  lassign [clock_nets $net] nets sinks
  set x 0.0
  set y 0.0
  foreach inst $sinks {
    lassign [$inst getLocation] sink_x sink_y
    set x [expr {$x + [microns $sink_x]}]
    set y [expr {$y + [microns $sink_y]}]
  }
  set tap($group) [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  # A centre that falls on a macro row moves into the channel, where the tap can be placed.
  foreach {box_x0 box_y0 box_x1 box_y1} $macro_boxes {
    lassign $tap($group) tap_x tap_y
    if {$tap_x > $box_x0 && $tap_x < $box_x1 && $tap_y > $box_y0 && $tap_y < $box_y1} {
      set tap($group) [list $channel_x $tap_y]
    }
  }
  set length($group) [expr {abs([lindex $tap($group) 1] - $root_y) + abs([lindex $tap($group) 0] - $channel_x)}]
  set longest [expr {max($longest, $length($group))}]
  puts [format "cts: group %d has %d sinks on %d nets, centre %.0f %.0f um, trunk %.0f um" \
    $group [llength $sinks] [llength $nets] {*}$tap($group) $length($group)]
}

set stages [expr {int(ceil($longest / $trunk_step)) + 1}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
foreach group {0 1 2 3} {
  set net [[$gate($group) findITerm GCLK] getNet]
  lassign $tap($group) tap_x tap_y
  set rise [expr {abs($tap_y - $root_y)}]
  set trunk_nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set before $net
    lappend trunk_nets $net
    set distance [expr {$length($group) * ($stage - 1) / ($stages - 1)}]
    if {$distance <= $rise} {
      set point [list $channel_x [expr {$root_y + $distance * ($tap_y > $root_y ? 1 : -1)}]]
    } else {
      set run [expr {$distance - $rise}]
      set point [list [expr {$channel_x + $run * ($tap_x > $channel_x ? 1 : -1)}] $tap_y]
    }
    set net [add_buffer $block $trunk_master $net {*}$point clock_trunk${group}_$stage]
  }

  # Functional clock gates drive trees of their own, so they take the clock ahead of the tap,
  # on a net of their own, to land their registers with the rest. A gate with a large branch
  # has a deeper tree below it and takes the clock further up the trunk. The host clock mux does
  # the same, because its own delay and tree put the host link's pad registers 0.52 ns after the
  # mean of the port registers in capture.
  set small_gates {}
  set large_gates {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_*lgcp_* $master]} {
      set output GCLK
    } elseif {[string match sg13g2_mux* $master]} {
      set output X
    } else {
      continue
    }
    lassign [clock_nets [[[$iterm getInst] findITerm $output] getNet]] nets sinks
    if {[llength $sinks] > $large_gate_sinks} { lappend large_gates $iterm } else { lappend small_gates $iterm }
  }
  foreach kind {small large} lead [list 1 $large_gate_lead] {
    set gate_loads [set ${kind}_gates]
    if {![llength $gate_loads]} continue
    set early [odb::dbNet_create $block clock_gates${group}_$kind]
    $early setSigType CLOCK
    foreach iterm $gate_loads {
      $iterm disconnect
      $iterm connect $early
    }
    set buffer [odb::dbInst_create $block $trunk_master clock_gates${group}_${kind}_driver]
    [$buffer findITerm A] connect [lindex $trunk_nets end-[expr {$lead - 1}]]
    [$buffer findITerm X] connect $early
    $buffer setLocation [dbu [lindex $point 0]] [dbu [expr {[lindex $point 1] + ($kind eq "small" ? 4.0 : 8.0)}]]
    $buffer setPlacementStatus PLACED
    lassign [clock_nets $early] nets sinks
    lappend clock_net_list {*}$nets
  }
  lassign [clock_nets $net] nets sinks
  lappend clock_net_list {*}$nets
}

# ROOT BRANCH
# The phase controller must keep step with the groups it steers, so its registers hang on a
# delay line of the same stages beside the pad. The line is lengthened after the tree until
# its latency matches the groups'.
set root_loads [lmap inst $root_cells { $inst findITerm CLK }]
set root_line [odb::dbNet_create $block clock_root_0]
$root_line setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_line
}
set line_input [odb::dbInst_create $block $trunk_master clock_root_input]
[$line_input findITerm A] connect $root
[$line_input findITerm X] connect $root_line
$line_input setLocation [dbu [expr {$channel_x - 40.0}]] [dbu $root_y]
$line_input setPlacementStatus PLACED
for {set stage 1} {$stage < $stages} {incr stage} {
  set root_line [add_buffer $block $trunk_master $root_line [expr {$channel_x - 40.0}] [expr {$root_y + 4.0 * $stage}] clock_root_$stage]
}
lappend clock_net_list $root_line
puts "cts: $stages trunk stages per group, [llength $clock_net_list] clock nets below the pad"
global_connect

# TREE
# The net names go over as one plain string, because a Tcl list would brace the escaped ones.
clock_tree_synthesis \
  -clk_nets [join [lmap net $clock_net_list { $net getName }] " "] \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -distance_between_buffers $tree_buffer_distance \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load
global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The tree builder leaves wires of up to 0.4 pF between its upper levels and the leaf buffers
# where a group's registers lie far apart, which cost up to 1.3 ns. Those wires are buffered.
repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement

# LONG CLOCK WIRES TO REGISTERS
# Where the groups' registers lie far apart, the tree builder hangs some registers straight on an
# upper level net, at the end of a wire of up to 0.9 mm. Routed, such a wire gave 0.48 ns of clock
# slew at the slow corner against 0.15 ns at the typical one. Every register further than
# clock_wire_limit from its driver gets repeaters spaced evenly along the path, one for each
# clock_repeater_span. Wires between
# tree buffers stay as built: repeating them all (393 buffers on 248 wires) put 1.2 ns more on
# the latest register.
# A repeater site inside a macro or its halo was legalized up to 300 um off the path, and a
# register behind two such repeaters came 0.5 ns after the rest of its group once routed. Such a
# wire takes the other corner of its path, vertical first, where that leaves fewer sites blocked.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

proc repeater_sites {x0 y0 dx dy count vertical_first} {
  set length [expr {abs($dx) + abs($dy)}]
  set sites {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set distance [expr {$length * $stage / ($count + 1)}]
    set first [expr {$vertical_first ? abs($dy) : abs($dx)}]
    set along [expr {min($distance, $first)}]
    set across [expr {max(0.0, $distance - $first)}]
    if {$vertical_first} {
      lappend sites [list [expr {$x0 + ($dx < 0 ? -$across : $across)}] [expr {$y0 + ($dy < 0 ? -$along : $along)}]]
    } else {
      lappend sites [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] [expr {$y0 + ($dy < 0 ? -$across : $across)}]]
    }
  }
  return $sites
}

proc blocked_sites {sites} {
  set blocked 0
  foreach site $sites {
    lassign $site x y
    foreach keepout $::keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr blocked; break }
    }
  }
  return $blocked
}

set repeater_master [[ord::get_db] findMaster $clock_repeater]
set repeaters 0
set long_wires 0
set turned_wires 0
set blocked_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} continue
    lassign [$iterm getAvgXY] ok load_x load_y
    set dx [microns [expr {$load_x - $driver_x}]]
    set dy [microns [expr {$load_y - $driver_y}]]
    set wire_length [expr {abs($dx) + abs($dy)}]
    if {$wire_length <= $clock_wire_limit} continue
    incr long_wires
    set count [expr {max(1, int(ceil($wire_length / $clock_repeater_span)) - 1)}]
    $iterm disconnect
    set input $net

    # Along the path, horizontal first, as the router takes it on Metal4 and Metal5.
    set sites [repeater_sites [microns $driver_x] [microns $driver_y] $dx $dy $count 0]
    set blocked [blocked_sites $sites]
    if {$blocked} {
      set turned [repeater_sites [microns $driver_x] [microns $driver_y] $dx $dy $count 1]
      set turned_blocked [blocked_sites $turned]
      if {$turned_blocked < $blocked} {
        set sites $turned
        set blocked $turned_blocked
        incr turned_wires
      }
    }
    incr blocked_repeaters $blocked
    foreach site $sites {
      lassign $site x y
      set buffer [odb::dbInst_create $block $repeater_master clock_repeater_[incr repeaters]]
      set output [odb::dbNet_create $block clock_repeater_${repeaters}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      set input $output
    }
    $iterm connect $input
  }
}
puts "cts: $repeaters repeaters on $long_wires register clock wires longer than $clock_wire_limit um"
puts "cts: $turned_wires of those wires turned vertical first, $blocked_repeaters repeaters still inside a macro or its halo"
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder hangs the SRAMs on one leaf that spans the macro rows, which left their clock
# pins at 0.49 ns of slew against Liberty's 0.476. Each SRAM takes its clock from a buffer of its
# own beside its clock pins.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    dict lappend clock_pins [$net getName] $iterm
  }
  dict for {name iterms} $clock_pins {
    set net [$block findNet $name]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $sram_master sram_clock_[incr sram_buffers]]
    set output [odb::dbNet_create $block sram_clock_${sram_buffers}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "cts: $sram_buffers SRAM clock buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# SKEW
# The tree builder balances each net's own tree, but not the branches of one group against each
# other. Each round finds the highest clock nets whose registers all lie below the window under
# the latest register, with room above them for one more stage, and puts a buffer at their head.
proc register_arrivals {} {
  global arrival_of
  array unset arrival_of
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} { set arrival_of([get_full_name $pin]) $arrival }
  }
}

# The balance stops at the host clock mux. The host registers behind it take their functional
# arrival from host_clk, so delaying the group side of the mux never moves them, and every round
# would add buffers there that only the test modes see.
proc clock_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]])} { return "" }
  if {[string match sg13g2_mux* [$master getName]]} { return "" }
  set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} { return "" }
  return [$output getNet]
}

# Nets below the group gates, each with the net above it.
proc branch_nets {net parent} {
  global parent_of
  set parent_of([$net getName]) $parent
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [clock_output [$iterm getInst]]
    if {$below ne ""} { lappend nets {*}[branch_nets $below $net] }
  }
  return $nets
}

proc branch_span {net} {
  global arrival_of span_of
  set name [$net getName]
  if {[info exists span_of($name)]} { return $span_of($name) }
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set below [clock_output $inst]
    if {$below ne ""} {
      lassign [branch_span $below] below_low below_high
    } else {
      set pin [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![info exists arrival_of($pin)]} continue
      set below_low $arrival_of($pin)
      set below_high $arrival_of($pin)
    }
    set low [expr {min($low, $below_low)}]
    set high [expr {max($high, $below_high)}]
  }
  set span_of($name) [list $low $high]
  return $span_of($name)
}

set skew_master [[ord::get_db] findMaster $skew_buffer]
set added 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
  register_arrivals
  array unset span_of
  set latest [lindex [lsort -real [lmap {pin value} [array get arrival_of] { set value }]] end]
  set floor [expr {$latest - $skew_window}]
  array unset parent_of
  set nets {}
  foreach group {0 1 2 3} { lappend nets {*}[branch_nets [[$gate($group) findITerm GCLK] getNet] ""] }
  # Only the head of an early branch takes a buffer, not every net below it.
  set heads {}
  foreach net $nets {
    lassign [branch_span $net] low high
    if {$low >= $floor || $high + $skew_step > $latest} continue
    set parent $parent_of([$net getName])
    if {$parent ne ""} {
      lassign [branch_span $parent] parent_low parent_high
      if {$parent_low < $floor && $parent_high + $skew_step <= $latest} continue
    }
    lappend heads $net
  }
  if {![llength $heads]} break
  # A branch far below the window takes several buffers in one round, one for each step of room
  # above it, so that the rounds do not run out before the deepest gap is closed.
  foreach net $heads {
    lassign [branch_span $net] low high
    set count [expr {max(1, min($skew_chain, int(($latest - $high) / $skew_step), int(($floor - $low) / $skew_step) + 1))}]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set input $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [odb::dbInst_create $block $skew_master clock_skew_[incr added]]
      set output [odb::dbNet_create $block clock_skew_${added}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation $x [expr {$y + [dbu [expr {2.0 * $stage}]]}]
      $buffer setPlacementStatus PLACED
      set input $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: skew round %d, latest %.2f ns, %d early branches delayed" $round $latest [llength $heads]]
}
register_arrivals
set arrivals [lsort -real [lmap {pin value} [array get arrival_of] { set value }]]
puts [format "cts: register clock arrivals %.2f to %.2f ns after %d skew buffers" [lindex $arrivals 0] [lindex $arrivals end] $added]

proc median_latency {pins} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set root_pins [lmap inst $root_cells { get_pins [$inst getName]/CLK }]
set group_latency [median_latency [all_registers -clock_pins -edge_triggered]]
set extra 0
# A stage adds about 0.1 ns, so each round adds what the gap asks for.
while {[set gap [expr {$group_latency - [median_latency $root_pins]}]] > 0.05 && $extra < 40} {
  for {set count [expr {max(1, int($gap / 0.12))}]} {$count > 0} {incr count -1} {
    set root_line [add_buffer $block $trunk_master $root_line [expr {$channel_x - 46.0}] [expr {$root_y + 4.0 * [incr extra]}] clock_root_extra_$extra]
  }
  global_connect
  estimate_parasitics -placement
}
puts [format "cts: root branch at %.2f ns after %d more stages, group median %.2f ns" [median_latency $root_pins] $extra $group_latency]

detailed_placement
estimate_parasitics -placement
report_figures $build/cts/tree.rpt

# SRAM READ DATA
# repair_design does not buffer a net that a macro drives, and a read-data wire of 260 um reached
# 82 fF at the slow corner against the pin's 64 fF. Each read-data net that spans more than
# sram_output_span gets a buffer at the macro pin, which then drives only that short stub.
set output_master [[ord::get_db] findMaster $sram_output_buffer]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x0 $pin_x
    set x1 $pin_x
    set y0 $pin_y
    set y1 $pin_y
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {[microns [expr {$x1 - $x0 + $y1 - $y0}]] <= $sram_output_span} continue
    set buffer [odb::dbInst_create $block $output_master sram_output_[incr output_buffers]]
    set output [odb::dbNet_create $block sram_output_${output_buffers}_net]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    # The buffer goes just outside the halo, on the edge that holds the pin.
    set box [$inst getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set buffer_y [expr {[$box yMin] - [dbu [expr {$macro_halo + 4.0}]]}]
    } else {
      set buffer_y [expr {[$box yMax] + [dbu [expr {$macro_halo + 1.0}]]}]
    }
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
  }
}
puts "cts: $output_buffers SRAM read-data buffers"
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count the tree's latency, so the constraints are read again over the built tree.
# The held registers are freed for repair_design, as in placement.
set ::clock_tree_built 1
unset_case_analysis [get_pins $held_registers]
# test_mode is held by case analysis in the functional constraints, and repair_design leaves a
# constant net alone; its pad drove 2.2 mm of wire at 1.7 ns of slew. It is freed here too.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
flow_limits
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_figures $build/cts/figures.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/cts/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/cts/hold.rpt
write_db $build/cts/$design.odb
