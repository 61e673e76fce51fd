# LEGALIZATION
# Cells the repair left alone are locked, so only new and resized cells move.
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

proc legalize_new_cells {block masters_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] new or resized cells legalized"
}

# CHANGED NETS
# Each net's pins, and each cell's master and place, are kept before the repair, so that the
# nets to reroute are exactly those whose pins or cells changed. A net that the repair touched
# and left as it was can still have lost its wire, because an insertion that is undone
# reconnects the pins but not the wire: such nets are routed again too.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] { dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] }
  return $places
}

proc changed_nets {block places_before pins_before} {
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set names [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names
                       || ([$net getWire] eq "NULL" && [llength $names] > 1)}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
      }
    }
    if {$touched} { lappend changed $net }
  }
  return $changed
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# INCREMENTAL DETAILED ROUTE
# The router can stop on a pin of an untouched net that it finds without an access point
# (DRT-1231). That net's wires are removed too and the route starts again.
proc route_changed {block route_args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "eco: detailed routing failed: $message" }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: wires of [$net getName] removed after DRT-1231 at $pin"
      destroy_wire $net
    }
  }
  error "eco: detailed routing still stops after [incr attempt -1] attempts"
}
