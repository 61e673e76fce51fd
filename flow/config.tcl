# DESIGN
set design lydney_mc
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads 6

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
foreach memory $memories { lappend cell_lefs $kit/sg13g2_sram/lef/$memory.lef }

# Corner names follow the Liberty file names, which differ between the kit's libraries.
set corners {slow typ fast}
set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach memory $memories {
  lappend liberty(slow) $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
  lappend liberty(typ) $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
  lappend liberty(fast) $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}

# CELL CHOICE
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Repair leaves out the weakest buffer too: strung on fanout trees and long wires it took up to
# 2.3 ns a stage once the wires were extracted.
set repair_dont_use [concat $dont_use sg13g2_buf_1]

# FLOORPLAN
# The core is 4820 sites by 612 rows, and its origin lies on both the site and the row grid.
set core_width 2313.60
set core_height 2313.36
set core_margin_x 362.88
set core_margin_y 362.88
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set pad_ring_offset 140.0
set pad_depth 180.0

# Lower-left corners in core coordinates, snapped to sites and rows. MX turns the pin edge to the north.
set macro_plan {
  point_ram2   342.24  582.12 MX
  point_ram3  1187.04  582.12 MX
  point_ram0   342.24 1360.80 R0
  point_ram1  1187.04 1360.80 R0
  segment_ram  342.24 1708.56 MX
  speed_ram   1187.04 1708.56 MX
}
set macro_halo 20.0
set utilization_target 52.0

# REPAIR
# Register outputs that the constraints hold constant in some mode.
set held_registers {u_core.u_clock_reset.bist_mode*/Q u_core.u_clock_reset.scan_en_int*/Q}

# Flow-only limits, applied by flow_limits in limits.tcl.
set flow_max_transition 0.8
set sram_hold_margin 0.25

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
set trunk_buffer sg13g2_buf_16
# A trunk stage costs about 0.12 ns, mostly the buffer's own delay, so the trunks take as few
# stages as their wires allow. Insertion from the pad must stay within 3.5 ns.
set trunk_step 550.0
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_buffer_distance 400.0
set tree_cluster_size 8
set tree_cluster_diameter 100.0
set hold_margin 0.05
# The ECO times each corner as sign-off does and reroutes only the nets it changed.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# Gates with more registers than this behind them take the clock this many trunk stages ahead.
set large_gate_sinks 64
set large_gate_lead 3
# Early branches are delayed until every register lies within the window below the latest.
set skew_buffer sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_8
set skew_window 0.4
set skew_step 0.12
set skew_rounds 8
set skew_chain 6

# ROUTING
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signal_layers {Metal2 Metal5}
# Clock nets keep off Metal3, whose resistance per micron is 2.4 times Metal4's, to hold the
# insertion from the pad within 3.5 ns.
set clock_layers {Metal4 Metal5}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains 8
set scan_groups 4
set scan_balance_pct 5.0
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
