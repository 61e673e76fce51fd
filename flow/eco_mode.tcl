source [file dirname [info script]]/config.tcl
set_thread_count $threads
set mode $::env(ECO_MODE)
file mkdir $build/eco
read_db $::env(ECO_INPUT)
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/lydney_mc_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco/$mode.spef
foreach corner {slow fast} { read_spef -corner $corner $build/eco/$mode.spef }
report_figures $build/eco/${mode}_before.rpt

# REPAIR
# Each test mode is repaired with its own constraints, in a session of its own, because the
# modes define different clocks on the same pins.
# The resizer reports every changed net to the global router, which must be started first,
# or a pin swap ends in a crash (addDirtyNet).
set masters_before [cell_masters $block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
report_figures $build/eco/${mode}_after.rpt
legalize_new_cells $block $masters_before
write_db $::env(ECO_OUTPUT)
