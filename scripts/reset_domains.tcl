yosys -import
source [file dirname [info script]]/../flow/config.tcl

# SOURCES
# The design is read as synthesis reads it, with the kit cells as black boxes.
foreach file $liberty(slow) { read_liberty -lib $file }
if {[info exists ::env(RTL)]} {
  set rtl $::env(RTL)
} else {
  set rtl [lsort [glob rtl/*.sv]]
}
set top [expr {[info exists ::env(RESET_TOP)] ? $::env(RESET_TOP) : $design}]
set output [expr {[info exists ::env(RESET_JSON)] ? $::env(RESET_JSON) : "$build/reset_domains/$top.json"}]
file mkdir [file dirname $output]
read_slang --top $top --ignore-assertions {*}$rtl
hierarchy -check -top $top

# FLAT GATE NETLIST
# No optimization runs, so every register and its reset stay as written.
yosys proc
yosys flatten
yosys memory
yosys techmap
yosys opt_clean
yosys rename -wire t:\$_DFF* t:\$_ALDFF* t:\$_SDFF* t:\$_DLATCH*
write_json $output
