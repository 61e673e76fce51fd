source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/pads.tcl
set_thread_count $threads
file mkdir $build/floorplan

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $liberty(slow) { read_liberty $lib }
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# DIE AND ROWS
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site CoreSite

# Every routing layer gets 0.48 um tracks across and 0.42 um along the rows, on the cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_ring_offset

# Signal pads on the west and east rows pack from the south corner at a 90 um pitch, so
# that each sits next to the unit it serves. North and south rows spread at 120 um about
# the middle, which puts clk beside the centre line under the clock root.
set row_start [expr {$pad_ring_offset + $pad_depth}]
set middle [expr {$die_width / 2}]
foreach side {west east north south} row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set count [llength $pad_order($side)]
  switch $side {
    west - east { set pitch 90.0; set location [expr {$row_start + 50.0}] }
    north - south { set pitch 120.0; set location [expr {$middle - (($count - 1) * $pitch + 80.0) / 2}] }
  }
  foreach pad $pad_order($side) {
    if {[$block findInst $pad] eq "NULL"} { error "pad $pad is not in the netlist" }
    place_pad -row $row -location $location $pad
    set location [expr {$location + $pitch}]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isFixed]} {
    error "pad [$inst getName] has no place in the pad order"
  }
}

place_corners sg13g2_Corner
# Fillers go between every pair of pads because some supply pads break the kit's rules where they abut.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
# The bond pad carries each port's only pin, because the router refuses a port with two.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
# place_bondpad puts each port pin on TopMetal2. The bond pad carries the same 70 um square on
# Metal2 to Metal5 as well, so a signal pin is moved to Metal5 and no signal net has a shape
# above it. Supply pins stay on TopMetal2, where the drop analysis feeds the grid.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbBox_destroy $box
    }
  }
}
remove_io_rows

# MACROS
foreach {name x y orient} $macro_plan {
  set matches [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $matches] != 1} { error "macro $name matches [llength $matches] instances" }
  set inst [lindex $matches 0]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$core_margin_x + $x}]] [ord::microns_to_dbu [expr {$core_margin_y + $y}]]
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { error "macro [$inst getName] has no place in the plan" }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The middle channel carries buses and the clock trunk, so logic is kept out of it but
# buffers may still be legalized there.
set west_edge {}
set east_edge {}
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [ord::microns_to_dbu $middle]} { lappend west_edge [$box xMax] } else { lappend east_edge [$box xMin] }
  lappend bottom [$box yMin]
  lappend top [$box yMax]
}
set channel [odb::dbBlockage_create $block [tcl::mathfunc::max {*}$west_edge] [tcl::mathfunc::min {*}$bottom] \
  [tcl::mathfunc::min {*}$east_edge] [tcl::mathfunc::max {*}$top]]
$channel setSoft

# CLEAN-UP
remove_buffers
report_design_area
write_db $build/floorplan/$design.odb
