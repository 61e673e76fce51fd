source flow/config.tcl
set_thread_count 2
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/$design.odb"}]
set modes {func shift capture bist}
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-12s %-4s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc first {items} {
  set shown [lrange [lsort $items] 0 4]
  return [expr {[llength $items] > 5 ? "[join $shown {, }], ..." : [join $shown {, }]}]
}

# SELF-TEST
# A copy of the views with the edits of tests/cases/views_broken.tcl must fail exactly the
# checks that the case names, each with its expected detail, and pass all the others.
if {[info exists ::env(VIEWS_SELFTEST)]} {
  set good [file normalize $views]
  set broken [exec mktemp -d]
  if {[catch {source tests/cases/views_broken.tcl} message]} {
    file delete -force $broken
    result selftest 0 "the broken views could not be written: $message"
    exit 1
  }
  set ::env(VIEWS) $broken
  unset ::env(VIEWS_SELFTEST)
  set code [catch {exec [info nameofexecutable] -exit [info script] 2>@1} output]
  file delete -force $broken
  set lines [lsearch -all -inline -regexp [split $output \n] {^\S+ +(PASS|FAIL)  }]
  if {!$code || [llength $lines] == 0} {
    result selftest 0 "the check on the broken views gave exit code $code and [llength $lines] result lines"
    exit 1
  }
  foreach line $lines {
    regexp {^(\S+) +(PASS|FAIL)  (.*)$} $line -> name status detail
    if {[dict exists $expect $name]} {
      set pattern [dict get $expect $name]
      result selftest [expr {$status eq "FAIL" && [regexp -- $pattern $detail]}] "$name on the broken views: $status  $detail"
      dict unset expect $name
    } else {
      result selftest [expr {$status eq "PASS"}] "$name on the broken views: $status"
    }
  }
  foreach name [dict keys $expect] { result selftest 0 "$name gave no result on the broken views" }
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# INPUTS
set files [list $odb_file $views/$design.gds $views/$design.lef $views/$design.v $views/${design}_power.v]
foreach corner $corners { lappend files $views/${design}_$corner.lib $views/${design}_$corner.spef }
foreach mode $modes { lappend files $views/${design}_$mode.sdc }
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    result inputs 0 "cannot read $file"
    exit 1
  }
}

# The final database is opened beside the session's own, which links the netlist view.
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $odb_file
set block [[$final_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# GDS
set same [expr {[file size $views/$design.gds] == [file size $build/final/$design.gds]}]
if {$same} { set same [expr {![catch {exec cmp -s $views/$design.gds $build/final/$design.gds}]}] }
result gds $same "[file size $views/$design.gds] bytes, [expr {$same ? "identical to" : "differs from"} ] $build/final/$design.gds"

# LEF
set die [$block getDieArea]
set die_size "[microns [$die dx]] [microns [$die dy]]"
set lef_size -
set macro -
set lef_pins [dict create]
set pin ""
foreach line [split [read_text $views/$design.lef] \n] {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
    continue
  } elseif {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set lef_size "[format %.3f $width] [format %.3f $height]"
  } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    dict set lef_pins $pin {}
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    dict set lef_pins $pin [lsort [dict get $lef_pins $pin]]
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend lef_pins $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
  }
}
set missing {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  } elseif {[dict get $lef_pins $name] ne [lsort $shapes]} {
    lappend moved $name
  }
}
set extra [expr {[dict size $lef_pins] - [llength [$block getBTerms]] + [llength $missing]}]
set ok [expr {$macro eq $design && $lef_size eq $die_size && [llength $missing] == 0 && [llength $moved] == 0 && $extra == 0}]
set detail "macro $macro, size $lef_size (die $die_size), [dict size $lef_pins] pins for [llength [$block getBTerms]] ports"
if {[llength $missing]} { append detail ", missing [first $missing]" }
if {[llength $moved]} { append detail ", other shapes on [first $moved]" }
if {$extra} { append detail ", $extra pins not in the database" }
result lef $ok $detail

# LIBERTY
# Every signal port must be a pin of the model. Each port with an input or output delay in the
# func SDC must have arcs to a clock pin, setup and hold on an input, a delay on an output.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
set clocked_inputs {}
set clocked_outputs {}
foreach {-> kind ports} [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]} [read_text $views/${design}_func.sdc]] {
  foreach port $ports { lappend clocked_${kind}s $port }
}
set clocked_inputs [lsort -unique $clocked_inputs]
set clocked_outputs [lsort -unique $clocked_outputs]

set corner_delay [dict create]
foreach corner $corners {
  set arcs [dict create]
  set clock_pins {}
  set delays {}
  set library -
  set voltage -
  lassign {"" "" "" ""} pin related type table
  foreach line [split [read_text $views/${design}_$corner.lib] \n] {
    if {[regexp {^\s*library \((\S+)\)} $line -> library]} continue
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} continue
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      continue
    }
    if {[regexp {^\s*clock : true;} $line]} { lappend clock_pins $pin }
    if {[regexp {^\s*timing\(\)} $line]} { lassign {"" "" ""} related type table }
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type : (\S+);} $line -> type]} { dict lappend arcs $pin [list $related $type] }
    if {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} continue
    if {[regexp {^\s*values\("([-0-9.e]+),} $line -> value] && [regexp {_edge$} $type] && $table in {cell_rise cell_fall}} {
      lappend delays $value
    }
  }
  # The first delay entry of every clock-to-output table gives the corner's mean output delay.
  if {[llength $delays]} { dict set corner_delay $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }

  set problems {}
  set kit_voltage -
  regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text [lindex $liberty($corner) 0]] -> kit_voltage
  if {$library ne "${design}_$corner"} { lappend problems "library $library" }
  if {$voltage != $kit_voltage} { lappend problems "nom_voltage $voltage, kit $kit_voltage" }
  set missing [lmap port $signal_ports { expr {[dict exists $arcs $port] ? [continue] : $port} }]
  if {[llength $missing]} { lappend problems "missing [first $missing]" }
  set untimed {}
  foreach port [concat $clocked_inputs $clocked_outputs] {
    set types {}
    if {[dict exists $arcs $port]} {
      foreach arc [dict get $arcs $port] {
        if {[lindex $arc 0] in $clock_pins} { lappend types [lindex $arc 1] }
      }
    }
    if {$port in $clocked_inputs} {
      set timed [expr {[llength [lsearch -all $types setup_*]] && [llength [lsearch -all $types hold_*]]}]
    } else {
      set timed [expr {[llength [lsearch -all -regexp $types {_edge$|^combinational}]] > 0}]
    }
    if {!$timed} { lappend untimed $port }
  }
  if {[llength $untimed]} { lappend problems "no arcs to a clock pin on [first $untimed]" }
  set detail "[dict size $arcs] pins, clocks [join $clock_pins {, }], [llength [concat $clocked_inputs $clocked_outputs]] clocked ports with arcs"
  if {[dict exists $corner_delay $corner]} { append detail [format ", mean clock to output %.3f ns" [dict get $corner_delay $corner]] }
  result lib_$corner [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : $detail}]
}

# The three models must be ordered by speed, which fails when one corner's delays stand in for another's.
set order [lmap corner $corners { expr {[dict exists $corner_delay $corner] ? [format %.3f [dict get $corner_delay $corner]] : "-"} }]
set ordered [expr {[llength [lsearch -all $order -]] == 0}]
for {set i 1} {$ordered && $i < [llength $order]} {incr i} {
  if {[lindex $order $i] >= [lindex $order [expr {$i - 1}]]} { set ordered 0 }
}
result lib_order $ordered "mean clock to output [join $order { / }] ns ([join $corners { / }])"

# NETLISTS
# Both netlists must hold the same instances of the same cells, which are those of the database
# without the core fill. Only the power netlist may have supply ports.
proc netlist {file} {
  set text [read_text $file]
  set header [lindex [regexp -inline {module \S+ \(([^;]*)\);} $text] 1]
  set ports [lmap port [split $header ,] { string trim $port }]
  set instances [dict create]
  foreach {-> cell name} [regexp -all -inline -line {^ ([A-Za-z_][A-Za-z0-9_$]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\(} $text] {
    dict set instances [string map {\\ ""} $name] $cell
  }
  return [list $ports $instances]
}
lassign [netlist $views/$design.v] signal_netlist_ports signal_instances
lassign [netlist $views/${design}_power.v] power_netlist_ports power_instances
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} { lappend supplies [$net getName] }
}
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { incr fill }
}
set expected [expr {[llength [$block getInsts]] - $fill}]
set only_signal [lmap name [dict keys $signal_instances] { expr {[dict exists $power_instances $name] ? [continue] : $name} }]
set only_power [lmap name [dict keys $power_instances] { expr {[dict exists $signal_instances $name] ? [continue] : $name} }]
set recast [lmap name [dict keys $signal_instances] {
  expr {[dict exists $power_instances $name] && [dict get $power_instances $name] ne [dict get $signal_instances $name] ? $name : [continue]}
}]
set problems {}
if {[llength $only_signal]} { lappend problems "only in $design.v: [first $only_signal]" }
if {[llength $only_power]} { lappend problems "only in ${design}_power.v: [first $only_power]" }
if {[llength $recast]} { lappend problems "other cells on [first $recast]" }
if {[dict size $signal_instances] != $expected} { lappend problems "[dict size $signal_instances] instances, database $expected without fill" }
set supply_ports [lmap net $supplies { expr {$net in $power_netlist_ports ? $net : [continue]} }]
if {[llength $supply_ports] != [llength $supplies]} { lappend problems "power netlist has supply ports [join $supply_ports {, }] of [join $supplies {, }]" }
set stray [lmap net $supplies { expr {$net in $signal_netlist_ports ? $net : [continue]} }]
if {[llength $stray]} { lappend problems "supply ports in $design.v: [join $stray {, }]" }
result netlists [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
  "[dict size $signal_instances] instances in both, supply ports [join $supplies {, }] in the power netlist only"}]

# SPEF
# Every net with routing in the database must have its own D_NET in each corner's file.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [string map {\\ ""} [$net getName]] }
}
foreach corner $corners {
  set file $views/${design}_$corner.spef
  if {[catch {exec grep -E {^\*([0-9]+ |D_NET )} $file} lines]} {
    result spef_$corner 0 "cannot read the name map and nets of $file"
    continue
  }
  set names [dict create]
  set extracted [dict create]
  foreach line [split $lines \n] {
    if {[regexp {^\*D_NET (\S+) } $line -> net]} {
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      dict set extracted [string map {\\ ""} $net] 1
    } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  set missing [lmap net $routed { expr {[dict exists $extracted $net] ? [continue] : $net} }]
  result spef_$corner [expr {[llength $missing] == 0}] [expr {[llength $missing] ? \
    "[llength $missing] of [llength $routed] routed nets have no D_NET: [first $missing]" : \
    "[dict size $extracted] D_NETs for [llength $routed] routed nets"}]
}

# SDC READBACK
# Each mode is read in a mode of its own on the netlist view, and must give no warning or error.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $liberty(slow) { read_liberty $lib }
read_verilog $views/$design.v
link_design $design
foreach mode $modes {
  set file $views/${design}_$mode.sdc
  set clocks [llength [regexp -all -inline -line {^create_clock } [read_text $file]]]
  utl::redirectStringBegin
  set code [catch {read_sdc -mode $mode $file} message]
  set log [string trim [utl::redirectStringEnd]]
  set complaints [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR}]
  if {$code} { lappend complaints $message }
  result sdc_$mode [expr {[llength $complaints] == 0 && $clocks > 0}] [expr {[llength $complaints] ? \
    "[llength $complaints] warnings or errors, first: [lindex $complaints 0]" : "$clocks create_clock, read on $design.v without a message"}]
}

puts "$failures failed"
exit [expr {$failures > 0}]
