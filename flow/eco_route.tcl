# CHANGED NETS, WITH LOST WIRES
# A net that the repair touched and left as it was can still have lost its wire, because an
# insertion that is undone reconnects the pins but not the wire. This version of changed_nets
# routes such nets again. The test-mode ECO sources it after eco_cells.tcl.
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
