# CLOSING ECO SETTINGS (flow/close.sh, flow/close_judge.tcl, flow/close.tcl)
# The flow's slow corner read 0.21 ns below sign-off's on the one failing endpoint of the first
# release 1.1 layout (-0.245 against -0.034 ns at u_core.u_planner.u_arith.low[16]), so the
# setup margin is taken on the flow's side of that gap.
set close_setup_margin 0.1
# A delay cell goes only where its shortest path in every mode at both corners keeps this much
# slack once the cell's own delay on it is taken away.
set close_hold_keep 0.15
# Sign-off's limit on the SRAM inputs is 0.5952 ns at the slow corner; the flow's extraction
# read those pins up to 7 ps above sign-off.
set close_macro_slew 0.55
set close_slew_buffer sg13g2_buf_2
# Antenna diodes within this many microns of the pin move behind its buffer.
set close_diode_reach 40.0
