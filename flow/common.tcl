# Loading and saving shared by the layout stages

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::dont_use]} {
    set_dont_use $::dont_use
  }
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_libraries
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Plain flops and their scan twins. A flop with a true output (DFFHQx4) has a
# twin with QN only, so its swap needs an inverter.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN?(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

proc has_true_output {master_name} {
  regexp {^DFF[HL]Qx\d+_} $master_name
}

proc inverter_for {master_name} {
  regexp {_(ASAP7_75t_\w+)$} $master_name -> suffix
  return INVx2_$suffix
}
