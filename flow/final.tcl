source [file dirname [info script]]/config.tcl
set_thread_count $threads
file mkdir $build/final
read_db $build/close/$design.odb
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_func.sdc
set_propagated_clock [all_clocks]

# FILL
# Decap cells next to some cells break Metal1 spacing, so the rows take plain fill only.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $antenna_diode] $build/final/${design}_power.v

# EXTRACTED TIMING
# Each corner as sign-off extracts it, in the functional mode.
write_corner_spefs $build/final/parasitics
file copy -force $build/final/parasitics/typ.spef $build/final/$design.spef
read_corner_spefs $build/final/parasitics
report_figures $build/final/figures.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/final/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/final/hold.rpt
