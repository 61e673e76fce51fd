source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/eco
read_db $build/drt/$design.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_cells.tcl

# The skew that the trim below leaves at most, at the slow corner. The limit is 0.8 ns, and a trim
# to 0.7 ns grew to 0.79 ns at the final extraction of a fresh build of f90faad.
set eco_skew_window 0.65
# The clock slew that a register pin may keep at the slow corner. Sign-off's limit, 150 ps, holds
# at the typical corner, where the same wire gave 0.83 times the slow corner's slew.
set eco_clock_slew 0.15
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

# Clock pins are grouped in x order, 8 to a buffer at most, for the kit's fanout limit.
proc compare_x {a b} {
  set ax [lindex [[sta::sta_to_db_pin $a] getAvgXY] 1]
  set bx [lindex [[sta::sta_to_db_pin $b] getAvgXY] 1]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}
# CLOCK SLEW AT REGISTERS
# The tree stage repeats register clock wires over 300 um, but a register near a heavily loaded
# upper-level net still saw 210 ps at the typical corner against 150 ps (run of 74fbab6,
# held_position[166] on the lane's hold_clk tree). Each clock pin over eco_clock_slew at the slow
# corner takes a buf_8 beside it, at most 8 pins of one net to a buffer, ahead of the skew trim,
# which then counts the buffer's delay. SRAM clock pins, whose Liberty limit is 0.476 ns, keep
# their own buffers from the tree stage.
set slow_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $eco_clock_slew} continue
  dict lappend slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set slew_buffers 0
set moved_repeaters 0
dict for {net pins} $slow_pins {
  set pins [lsort -command compare_x $pins]

  # A tree-stage repeater that a macro pushed back to its driver's side leaves the whole wire
  # across the macro on its output (final_axis[2], 0.22 pF and 0.18 ns). Such a repeater, whose
  # loads are all slow, moves beside them, so that the long wire ends on its input.
  set db_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set driver [lindex [lmap iterm [$db_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set loads [lmap iterm [$db_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {$driver ne "" && [string match clock_repeater_* [[$driver getInst] getName]] && [llength $loads] == [llength $pins]} {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set repeater [$driver getInst]
    $repeater setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    dict unset masters_before [$repeater getName]
    incr moved_repeaters
    continue
  }

  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set loads [lrange $pins $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [ord::dbu_to_microns [expr {int($x / [llength $loads])}]] [ord::dbu_to_microns [expr {int($y / [llength $loads])}]]]
    incr slew_buffers
    insert_buffer -buffer_cell $skew_buffer -load_pins $loads -location $location \
      -buffer_name clock_slew_$slew_buffers -net_name clock_slew_${slew_buffers}_net
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  }
}
puts "eco: $slew_buffers clock buffers and $moved_repeaters moved repeaters for [llength [concat {*}[dict values $slow_pins]]] clock pins over $eco_clock_slew ns at the slow corner"

# CLOCK SKEW TRIM
# The skew rounds of the tree stage work on placement estimates, which the routed wires miss by
# up to 0.1 ns on a branch. On the extracted slow corner, registers that the clock reaches more
# than eco_skew_window before the latest one get skew buffers on their leaf net, ahead of the
# repair, which then sees their new clock arrival.
set trimmed 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [core_clock_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $eco_skew_window}]
  set early [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival < $floor} { dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin }
  }
  puts [format "eco: skew round %d, latest %.3f ns, %d registers on %d nets before %.3f ns" \
    $round $latest [llength [concat {*}[dict values $early]]] [dict size $early] $floor]
  if {![dict size $early]} break
  # The kit's fanout limit of 8 holds here too, so a net's early registers go in groups of 8.
  set groups {}
  dict for {net pins} $early {
    set pins [lsort -command compare_x $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} { lappend groups [lrange $pins $first [expr {$first + 7}]] }
  }
  foreach pins $groups {
    set low [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrivals $pin }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { dict get $arrivals $pin }]]
    set count [expr {max(1, min($skew_chain, int(($latest - 0.05 - $high) / $skew_step), int(ceil(($floor - $low) / $skew_step))))}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [ord::dbu_to_microns [expr {int($x / [llength $pins])}]] [ord::dbu_to_microns [expr {int($y / [llength $pins])}]]]
    set loads $pins
    for {set stage 0} {$stage < $count} {incr stage} {
      incr trimmed
      insert_buffer -buffer_cell $skew_buffer -load_pins $loads -location $location \
        -buffer_name clock_trim_$trimmed -net_name clock_trim_${trimmed}_net
      # insert_buffer may add a number to the names; the new net is the one the loads now share.
      [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    }
  }
}
puts "eco: $trimmed clock trim buffers"

unset_case_analysis [get_pins $held_registers]
repair_design -slew_margin 10 -cap_margin 10
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
flow_limits
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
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
