source [file dirname [info script]]/config.tcl
set_thread_count 2
set views $build/views
file delete -force $views
file mkdir $views
read_db $build/final/$design.odb

proc step {name script} {
  set start [clock seconds]
  uplevel 1 $script
  puts [format "views: %-12s %4d s" $name [expr {[clock seconds] - $start}]]
}

step gds {
  file copy $build/final/$design.gds $views/$design.gds
}

# DIE ABSTRACT
# Every layer is blocked over the pad ring and the core, so only the pad pins are open.
step lef {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# NETLISTS
# Both netlists leave out the core fill and keep the antenna diodes, which the layout and the
# SPEF contain.
step netlists {
  write_verilog -remove_cells $fill_cells $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${design}_power.v
}

# PARASITICS
# Each child session runs the same binary as this one.
set openroad [info nameofexecutable]
step spef {
  set ::env(EXTRACT_DB) $build/final/$design.odb
  set ::env(EXTRACT_DIR) $views
  exec $openroad -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners { file rename $views/$corner.spef $views/${design}_$corner.spef }
}

# CONSTRAINTS BY MODE
foreach mode {func shift capture bist} {
  step "sdc $mode" {
    set ::env(VIEWS_MODE) $mode
    exec $openroad -exit flow/views_timing.tcl >@ stdout 2>@ stderr
  }
}
unset ::env(VIEWS_MODE)

# TIMING MODELS
foreach corner $corners {
  step "lib $corner" {
    set ::env(VIEWS_CORNER) $corner
    exec $openroad -exit flow/views_timing.tcl >@ stdout 2>@ stderr
  }
}
