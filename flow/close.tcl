source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/close_config.tcl
set_thread_count $threads
# CLOSING ECO
# The last edits on the routed database, from the judges of flow/close_judge.tcl (one mode at one
# corner a session, as sign-off times them):
# - a hold delay cell on a path under close_setup_margin at the slow corner is removed where, in
#   every mode at both corners, its shortest path keeps close_hold_keep of slack without the
#   cell's own delay on it;
# - an SRAM input over close_macro_slew at the slow corner takes a close_slew_buffer beside the
#   pin, which then drives the pin and its antenna diode alone.
# Only the nets whose pins changed are routed again.
set dir $build/close
read_db $build/eco_test/$design.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not -exact $lines ""]
}

# DECISIONS
set report [open $dir/edits.rpt w]
set candidates [read_lines $dir/candidates.txt]
set remove {}
foreach cell $candidates {
  set keep 1
  foreach mode {func capture bist shift} {
    foreach corner {slow fast} {
      set line [lsearch -inline -index 1 [read_lines $dir/judge_hold_${mode}_${corner}.txt] $cell]
      if {$line eq ""} { error "close: $cell missing from the hold judge of $mode $corner" }
      lassign $line kind name slack delay
      if {$slack eq "none"} continue
      set left [expr {$slack - $delay}]
      puts $report [format "hold  %-12s %-8s %-5s slack %7.3f  delay %6.3f  without it %7.3f" $cell $mode $corner $slack $delay $left]
      if {$left < $close_hold_keep} { set keep 0 }
    }
  }
  if {$keep} { lappend remove $cell }
  puts $report "cell  $cell [expr {$keep ? {removed} : {kept}}]"
}

set slow_pins {}
foreach mode {func capture bist shift} {
  foreach line [read_lines $dir/judge_setup_${mode}_slow.txt] {
    if {[lindex $line 0] eq "slew" && [lindex $line 1] ni $slow_pins} { lappend slow_pins [lindex $line 1] }
    if {[lindex $line 0] eq "setup"} { puts $report "setup $mode [lrange $line 1 end]" }
  }
}
set slow_pins [lsort $slow_pins]

# EDITS
set masters_before [cell_masters $block]
set places_before [cell_places $block]
set nets_before [net_pins $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# remove_buffers with no argument would remove every buffer, the clock tree's too.
if {[llength $remove]} { remove_buffers {*}$remove }
puts $report "removed [llength $remove] delay cells: $remove"

set inserted 0
foreach name $slow_pins {
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  # The pin and the antenna diodes beside it go behind the buffer.
  lassign [$db_pin getAvgXY] ok x y
  set loads [list $pin]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] ne $antenna_diode} continue
    lassign [$iterm getAvgXY] ok diode_x diode_y
    if {[ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]] <= $close_diode_reach} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  incr inserted
  insert_buffer -buffer_cell $close_slew_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name close_slew_$inserted -net_name close_slew_${inserted}_net
  puts $report "slew  $name: $close_slew_buffer close_slew_$inserted, [llength $loads] loads"
}
puts $report "inserted $inserted slew buffers"
close $report

legalize_new_cells $block $masters_before
global_route -end_incremental

# ROUTE THE CHANGED NETS
set changed [changed_nets $block $places_before $nets_before]
foreach net $changed { destroy_wire $net }
puts "close: wires of [llength $changed] changed nets removed"
if {[llength $changed]} {
  set route_args [list -output_drc $dir/violations.rpt -drc_report_iter_step 5 -verbose 1]
  route_changed $block $route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    global_connect
    route_changed $block $route_args
  }
}
check_antennas -report_file $dir/antennas.rpt
write_db $dir/$design.odb
