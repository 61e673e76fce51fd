source [file dirname [info script]]/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "layout"}]
read_db $build/$stage/$design.odb

# PLACED LAYOUT
# KLayout draws the placed layout from the DEF and the same LEF views the flow reads.
if {$stage eq "place" && $view eq "layout"} {
  write_def $build/$stage/${design}_picture.def
  exec klayout -zz -r flow/picture.py \
    -rd view=layout \
    -rd layout_file=$build/$stage/${design}_picture.def \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs] ,] \
    -rd image_file=$build/$stage/$design.png
  exit
}

# Every other view is drawn from a plain list of boxes in microns, one object a line. At the
# final stage the layout view is the routed view.
if {$view eq "units"} {
  set image_file $build/$stage/${design}_units.png
} elseif {$view eq "layout"} {
  set view routed
  set image_file $build/$stage/$design.png
} else {
  error "unknown picture view $view"
}
set block [ord::get_db_block]
set scene_file $build/$stage/${design}_$view.scene
set scene [open $scene_file w]

proc box {x0 y0 x1 y1} {
  format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]
}

proc microns {rect} {
  box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

puts $scene "die [microns [$block getDieArea]]"
puts $scene "core [microns [$block getCoreArea]]"

# UNIT OF A NAME
# The top-level units are the instances of lmc_core, and every lane counts as one unit.
proc unit_of {name} {
  if {[string match {u_core.g_lane*} $name]} { return lane }
  if {[regexp {^u_core\.u_([a-z_]+)\.} $name -> unit]} { return $unit }
  return ""
}

# CELLS
set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -glob -- $type {
    BLOCK { lappend macros $inst }
    PAD* - COVER { lappend pads $inst }
    CORE_SPACER - CORE_ANTENNACELL {}
    default { lappend cells $inst }
  }
}

foreach inst $cells {
  set id [$inst getId]
  set name [$inst getName]
  set unit_name [unit_of $name]
  if {$unit_name ne ""} {
    set unit($id) $unit_name
    set class($id) $unit_name
  } elseif {[regexp {^(clock_|clkbuf_)} $name]} {
    set class($id) clock
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set class($id) inferred
  } else {
    set class($id) repair
  }
}

# NEIGHBOURS
# Synthesis keeps the hierarchical names of registers and named wires only. Every other cell
# takes the unit that most of its neighbours on nets of small fanout belong to, assigned in rounds
# outward from the named registers. Repair buffers take a unit too, so that a unit is found
# across a buffer chain, but they keep the neutral colour.
set fanout_limit 16
set scan_pins {SCD SCE}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > $fanout_limit} continue
  set net_id [$net getId]
  set net_unit($net_id) [unit_of [$net getName]]
  set members($net_id) {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] in $scan_pins} continue
    set id [[$iterm getInst] getId]
    if {![info exists class($id)]} continue
    lappend members($net_id) $id
    lappend nets_of($id) $net_id
  }
}

set pending {}
foreach inst $cells {
  set id [$inst getId]
  if {![info exists unit($id)] && [info exists nets_of($id)]} { lappend pending $id }
}
set rounds 0
while {[llength $pending] > 0} {
  set found {}
  set left {}
  foreach id $pending {
    set votes [dict create]
    foreach net_id $nets_of($id) {
      if {$net_unit($net_id) ne ""} { dict incr votes $net_unit($net_id) }
      foreach other $members($net_id) {
        if {$other != $id && [info exists unit($other)]} { dict incr votes $unit($other) }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $id
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found $id $best
  }
  if {[llength $found] == 0} break
  foreach {id best} $found { set unit($id) $best }
  set pending $left
  incr rounds
}
puts "picture: units found in $rounds rounds, [llength $pending] cells left without a unit"

foreach inst $cells {
  set id [$inst getId]
  set draw $class($id)
  set known [expr {[info exists unit($id)] ? $unit($id) : "-"}]
  if {$draw eq "inferred"} { set draw [expr {$known eq "-" ? "repair" : $known}] }
  puts $scene "cell $draw $known [microns [$inst getBBox]] [$inst getName]"
}

# MACROS
# The macro name is the wrapper's instance name, such as point_ram0.
foreach inst $macros {
  set name [lindex [split [$inst getName] .] end-1]
  puts $scene "macro $name [microns [$inst getBBox]]"
}

# PADS
# A signal pad takes the unit of most of the cells on its core-side net.
foreach inst $pads {
  set type [[$inst getMaster] getType]
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "pad"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in $scan_pins} continue
      set id [[$other getInst] getId]
      if {[info exists unit($id)]} { dict incr votes $unit($id) }
    }
  }
  set pad_unit [expr {[dict size $votes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] : "-"}]
  puts $scene "pad $type $pad_unit [$inst getName] [microns [$inst getBBox]]"
}

# BANDS
# The logic bands lie between the macro rows and their halos, with the labels of the
# specification's floorplan, south to north.
if {$view eq "units"} {
  foreach inst $macros {
    set outline [$inst getBBox]
    set bottom [$outline yMin]
    if {![info exists row_top($bottom)] || [$outline yMax] > $row_top($bottom)} { set row_top($bottom) [$outline yMax] }
  }
  set bottoms [lsort -integer [array names row_top]]
  if {[llength $bottoms] != 3} { error "expected three macro rows, found [llength $bottoms]" }
  set halo [ord::microns_to_dbu $macro_halo]
  set core [$block getCoreArea]
  set band_edges [list \
    [$core yMin] [expr {[lindex $bottoms 0] - $halo}] \
    [expr {$row_top([lindex $bottoms 0]) + $halo}] [expr {[lindex $bottoms 1] - $halo}] \
    [expr {$row_top([lindex $bottoms 2]) + $halo}] [$core yMax]]
  set band_labels {{capture, lane, PWM} {interpolator, point buffer, BIST} {host link, decoder, configuration, planner}}
  foreach {low high} $band_edges label $band_labels {
    puts $scene "band [box [$core xMin] $low [$core xMax] $high] $label"
  }
}

# CLOCK WIRES
# The routed view draws the wires of the clock nets, the trunks built by the clock tree stage
# apart from the nets below them.
if {$view eq "routed"} {
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set kind [expr {[regexp {^clock_(trunk|root|gates)} [$net getName]] ? "trunk" : "leaf"}]
    $decoder begin [$net getWire]
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set last {}
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          puts $scene "wire $kind [box [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]"
        }
        set last $point
      }
    }
  }
}
close $scene

exec klayout -zz -r flow/picture.py \
  -rd view=$view \
  -rd scene_file=$scene_file \
  -rd image_file=$image_file
