source [file dirname [info script]]/config.tcl
set_thread_count $threads
set mode $::env(REPORT_MODE)
read_db $build/final/$design.odb
source [file dirname [info script]]/timing.tcl
read_corner_spefs $build/final/parasitics
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_$mode.sdc
set_propagated_clock [all_clocks]

# Each mode is timed in a session of its own, as sign-off does, with the corner parasitics of
# the final stage. The figures are the flow's, to compare with sign-off's.
report_figures $build/final/${mode}.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/final/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/final/${mode}_hold.rpt
