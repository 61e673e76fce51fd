# PAD REGISTERS
# A register whose D or Q pin sits on a signal pad's core-side net is moved into the core row
# facing its pad and fixed there for global placement, so that the logic behind it is drawn to
# that edge. A pad net with more than two such registers is a broadcast and is left alone.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

set guide_fixed {}
foreach pad [$block getInsts] {
  if {![string match PAD_* [[$pad getMaster] getType]]} continue
  set outline [$pad getBBox]
  set pad_x [expr {([$outline xMin] + [$outline xMax]) / 2}]
  set pad_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  if {[$outline xMax] <= [$core xMin]} {
    set side west
  } elseif {[$outline xMin] >= [$core xMax]} {
    set side east
  } elseif {[$outline yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }

  set registers {}
  set net NULL
  foreach iterm [$pad getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "pad"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isSequential] && [[$other getMTerm] getName] in {D Q}} { lappend registers $inst }
    }
  }

  # An input that reaches its register through one gate, such as the shift enable mux of a
  # serial receiver, takes the gate along.
  if {[llength $registers] == 0 && $net ne "NULL" && [llength [$net getITerms]] == 2} {
    foreach other [$net getITerms] {
      set gate [$other getInst]
      if {$gate eq $pad || [[$gate getMaster] isSequential]} continue
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set sinks [[$output getNet] getITerms]
        if {[llength $sinks] != 2} continue
        foreach sink $sinks {
          set inst [$sink getInst]
          if {[[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} { set registers [list $gate $inst] }
        }
      }
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > 2} continue

  set step 0
  foreach inst $registers {
    set width [[$inst getMaster] getWidth]
    switch $side {
      west {
        set x [$core xMin]
        set y [expr {$pad_y + $step * $row_height}]
      }
      east {
        set x [expr {[$core xMax] - $width}]
        set y [expr {$pad_y + $step * $row_height}]
      }
      south {
        set x [expr {$pad_x + $step * ($width + 2 * $site_width)}]
        set y [$core yMin]
      }
      north {
        set x [expr {$pad_x + $step * ($width + 2 * $site_width)}]
        set y [expr {[$core yMax] - $row_height}]
      }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend guide_fixed $inst
    incr step
  }
}
puts "place guide: [llength $guide_fixed] pad registers fixed at their pads"

# RELEASE
# The registers are freed again after global placement, so that repair may size them and the
# detailed placer may shift them by a site or two.
proc release_place_guide {} {
  foreach inst $::guide_fixed { $inst setPlacementStatus PLACED }
}
