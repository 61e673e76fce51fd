yosys -import
source [file dirname [info script]]/../flow/config.tcl

# SOURCES
foreach file $liberty(slow) { read_liberty -lib $file }
if {[info exists ::env(RTL)]} {
  set rtl $::env(RTL)
} else {
  set rtl [lsort [glob rtl/*.sv]]
}
set output $build/unit_cells
file mkdir $output
file delete $output/unit_cells.rst
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Unlike the flow, which flattens in read_slang, each unit keeps its own module and is
# optimized and mapped on its own, so the counts run somewhat above the flat netlist.
synth -top $design

# MAPPING
set map_dont_use [concat $dont_use sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*]
set dont_use_args {}
foreach cell $map_dont_use { lappend dont_use_args -dont_use $cell }
set stdcell_lib [lindex $liberty(slow) 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt -purge
abc -liberty $stdcell_lib {*}$dont_use_args -D 10000 -script "+strash;dch;map -B 0.9;topo;stime -c"
opt_clean -purge
check -assert -mapped
tee -q -o $output/stat.txt stat -top $design {*}[concat {*}[lmap file $liberty(slow) {list -liberty $file}]]

# COUNTS BY UNIT
proc command_lines {file args} {
  tee -q -o $file {*}$args
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

proc selected_count {file selection} {
  set line [lindex [command_lines $file select -count {*}$selection] end]
  if {![regexp {^(\d+) objects\.$} $line -> count]} { error "select -count printed '$line'" }
  return $count
}

set modules {}
foreach line [lrange [command_lines $output/select.txt ls] 1 end] {
  lappend modules [string trim $line]
}

# Kit cells only, so the SRAM macros are left out. The own level leaves out the submodules, and for
# the full count the unit is flattened first.
set units {lmc_host_link lmc_packet_decoder lmc_config lmc_point_buffer lmc_planner
  lmc_interpolator lmc_servo_lane lmc_capture lmc_pwm lmc_mbist lmc_clock_reset}
design -save mapped
set rows {}
foreach unit $units {
  set matches [lsearch -all -inline -glob $modules "$unit\$*"]
  if {[llength $matches] != 1} { error "$unit matches [llength $matches] modules" }
  set module [lindex $matches 0]
  design -load mapped
  set own [selected_count $output/select.txt $module/t:sg13g2_*]
  hierarchy -top $module
  flatten -noscopeinfo
  set cells [selected_count $output/select.txt t:sg13g2_*]
  set flops [selected_count $output/select.txt t:sg13g2_df*]
  lappend rows [list $unit $cells $own $flops]
}

# The units and the cells outside them, the pads, must add up to the whole chip.
design -load mapped
set outside 0
foreach module [lsearch -all -inline -regexp $modules {^(lmc_core\$|lydney_mc$)}] {
  incr outside [selected_count $output/select.txt $module/t:sg13g2_*]
}
flatten -noscopeinfo
set chip [selected_count $output/select.txt t:sg13g2_*]
set units_sum [expr [join [lmap row $rows {lindex $row 1}] +]]
if {$units_sum + $outside != $chip} {
  error "units $units_sum and $outside cells outside them against $chip in the chip"
}

# TABLE
proc number {value} {
  regsub {(\d)(\d{3})$} $value {\1,\2} value
  return $value
}
set rule "======================  ======  =========  ==========\n"
set table $rule
append table "Unit                    Cells   Own level  Flip-flops\n"
append table $rule
set sums {0 0 0}
foreach row $rows {
  append table [format "%-22s  %-6s  %-9s  %s\n" "``[lindex $row 0]``" {*}[lmap value [lrange $row 1 end] {number $value}]]
  set sums [lmap sum $sums value [lrange $row 1 end] {expr {$sum + $value}}]
}
append table [format "%-22s  %-6s  %-9s  %s\n" total {*}[lmap value $sums {number $value}]]
append table $rule
set handle [open $output/unit_cells.rst w]
puts -nonewline $handle $table
close $handle
puts -nonewline $table
