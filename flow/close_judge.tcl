source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/close_config.tcl
set_thread_count 1
# CLOSING JUDGE
# One mode at one corner, as sign-off times it: only that corner's Liberty and parasitics are
# loaded. The setup phase (slow corner) lists the delay cells on paths under close_setup_margin
# and the SRAM inputs over close_macro_slew. The hold phase times each listed delay cell's
# shortest path and the cell's own delay on it, so that close.tcl removes a cell only where every
# mode at both corners keeps its hold without it.
set phase $::env(CLOSE_PHASE)
set mode $::env(CLOSE_MODE)
set corner $::env(CLOSE_CORNER)
set dir $build/close
read_db $build/eco_test/$design.odb
define_corners $corner
foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
source [file dirname [info script]]/limits.tcl
read_spef -corner $corner $dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_$mode.sdc
set_propagated_clock [all_clocks]
flow_limits

set out [open $dir/judge_${phase}_${mode}_${corner}.txt w]
if {$phase eq "setup"} {
  set paths [find_timing_paths -path_delay max -slack_max $close_setup_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/A$} $name match cell]} { lappend cells $cell }
    }
    puts $out [format "setup %s %.4f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $close_macro_slew} {
        puts $out [format "slew %s %.4f" [get_full_name $pin] $slew]
      }
    }
  }
} elseif {$phase eq "hold"} {
  set in [open $dir/candidates.txt]
  set candidates [split [string trim [read $in]]]
  close $in
  foreach cell $candidates {
    if {[get_cells -quiet $cell] eq ""} { error "close: no cell $cell" }
    set paths [find_timing_paths -through [get_pins $cell/A] -path_delay min]
    if {![llength $paths]} {
      # No constrained path through the cell in this mode, so its removal changes no check here.
      puts $out "hold $cell none 0"
      continue
    }
    set path [lindex $paths 0]
    set in_arrival ""
    set out_arrival ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "$cell/A"} { set in_arrival [get_property $point arrival] }
      if {$name eq "$cell/X"} { set out_arrival [get_property $point arrival] }
    }
    if {$in_arrival eq "" || $out_arrival eq ""} { error "close: $cell not found on its own hold path" }
    puts $out [format "hold %s %.4f %.4f" $cell [get_property $path slack] [expr {$out_arrival - $in_arrival}]]
  }
} else {
  error "close: unknown phase $phase"
}
close $out
puts "close: judge $phase $mode $corner written"
