proc read_view {name} {
  set in [open $::good/$name]
  set text [read $in]
  close $in
  return $text
}

proc write_view {name text} {
  file delete $::broken/$name
  set out [open $::broken/$name w]
  puts -nonewline $out $text
  close $out
}

proc cut {text from to} {
  set start [string first $from $text]
  set end [string first $to $text $start]
  if {$start < 0 || $end < 0} { error "views_broken: no [string trim $from] in the view" }
  return [string replace $text $start [expr {$end + [string length $to] - 1}]]
}

# LINKS TO THE GOOD VIEWS
# scripts/check_views.tcl sets good and broken. Each edit below replaces one link by a broken copy.
foreach file [glob -directory $good -tails *] { file link -symbolic $broken/$file $good/$file }

# LEF WITHOUT ONE PAD PIN
write_view lydney_mc.lef [cut [read_view lydney_mc.lef] "  PIN pwm\[5\]\n" "  END pwm\[5\]\n"]

# RENAMED PORT IN THE TYPICAL MODEL
write_view lydney_mc_typ.lib [string map {{pin("host_ready")} {pin("host_ready_out")}} [read_view lydney_mc_typ.lib]]

# SLOW DELAYS UNDER THE FAST HEADER
# With both corners loaded, write_timing_model gives the fast model slow delays. The fast header
# is kept here, so that only the corner order can catch it.
set fast [read_view lydney_mc_fast.lib]
set slow [read_view lydney_mc_slow.lib]
write_view lydney_mc_fast.lib [string range $fast 0 [string first "cell (" $fast]-1][string range $slow [string first "cell (" $slow] end]

# POWER NETLIST WITH A RENAMED PAD
set netlist [read_view lydney_mc_power.v]
if {[string first " pad_adc_sdo_0 (" $netlist] < 0} { error "views_broken: no pad_adc_sdo_0 in the power netlist" }
write_view lydney_mc_power.v [string map {{ pad_adc_sdo_0 (} { pad_adc_sdo_0_spare (}} $netlist]

# TYPICAL SPEF WITHOUT ONE ROUTED NET
set spef [read_view lydney_mc_typ.spef]
if {![regexp -line {^(\*[0-9]+) host_ready_core$} $spef -> index]} { error "views_broken: no host_ready_core in the typical SPEF" }
write_view lydney_mc_typ.spef [cut $spef "\n*D_NET $index " "*END\n"]

# CAPTURE SDC ON A REGISTER THAT IS NOT THERE
write_view lydney_mc_capture.sdc "[read_view lydney_mc_capture.sdc]set_case_analysis 0 \[get_pins {u_core.u_clock_reset.scan_en_old/Q}\]\n"

# EXPECTED FAILURES
# Check name and a pattern of its detail. Every other check must pass.
set expect {
  lef         {missing pwm\[5\]}
  lib_typ     {missing host_ready(;|$)}
  lib_order   {\(slow / typ / fast\)}
  netlists    {only in lydney_mc.v: pad_adc_sdo_0}
  spef_typ    {1 of [0-9]+ routed nets have no D_NET: host_ready_core$}
  sdc_capture {scan_en_old}
}
