yosys -import
source [file dirname [info script]]/config.tcl
file mkdir $build/synth

# SOURCES
foreach file $liberty(slow) { read_liberty -lib $file }
if {[info exists ::env(RTL)]} {
  set rtl $::env(RTL)
} else {
  set rtl [lsort [glob rtl/*.sv]]
}
# Assertions serve simulation and formal checks, not the netlist.
read_slang --top $design --ignore-assertions {*}$rtl
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -run :fine
opt -full
synth -top $design -run fine:check

# MAPPING
# Flops map to the reset-only flop with a scan twin, and only the wrappers may name other kit cells.
set map_dont_use [concat $dont_use sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*]
set dont_use_args {}
foreach cell $map_dont_use { lappend dont_use_args -dont_use $cell }
set stdcell_lib [lindex $liberty(slow) 0]
# Flops take their output's name to keep register names for equivalence and scan queries.
splitnets
yosys rename -wire {t:$_DFF*}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt -purge
setundef -zero

# ABC maps for delay at the core period without its own buffering and sizing, which placement repairs.
abc -liberty $stdcell_lib {*}$dont_use_args -D 10000 -script "+strash;dch;map -B 0.9;topo;stime -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
# insbuf takes the module's connections in an order that differs from run to run, and the netlist
# writer numbers its buffers in that order: 9 of 23 runs of one commit on one machine gave the same
# cells and nets with the 1,961 buffers numbered otherwise, and placement then differed. Each
# buffer takes the name of the net it drives, so the numbering follows the sorted net names
# (7 of 7 runs alike).
proc select_list {file args} {
  tee -q -o $file select -list {*}$args
  set f [open $file]
  set items [split [string trim [read $f]] "\n"]
  close $f
  return $items
}
set insbuf_names {}
foreach cell [select_list $build/synth/select.txt "$design/\$auto\$insbuf*"] {
  set wires [select_list $build/synth/select.txt $cell %x:+\[X\] $cell %d]
  if {[llength $wires] != 1} { error "insbuf buffer $cell drives [llength $wires] nets" }
  lappend insbuf_names [list [string range $cell [string length $design/] end] \
    "\$insbuf\$[string range [lindex $wires 0] [string length $design/] end]"]
}
yosys cd $design
foreach pair $insbuf_names { yosys rename {*}$pair }
yosys cd ..
puts "insbuf: [llength $insbuf_names] buffers named after their nets"
check -assert -mapped

# OUTPUT
tee -o $build/synth/stat.txt stat -top $design {*}[concat {*}[lmap file $liberty(slow) {list -liberty $file}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth/$design.v
