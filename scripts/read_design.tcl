source flow/settings.tcl

# a database as it is, or a netlist linked against the kit's lefs
proc read_design {path} {
  global tech_lef cell_lefs macro_lefs top_module
  if {![file exists $path]} {
    error "$path does not exist"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $path
    link_design $top_module
  }
  return [ord::get_db_block]
}

# taps, fill and decap carry no logic and have no liberty view
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# parasitics from a spef when one is given, else extracted from the routing, else estimated from placement
proc load_parasitics {spef scratch} {
  global rc_script rcx_rules
  if {$spef ne ""} {
    read_spef $spef
    return "read from $spef"
  }
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    return "none, since nothing is placed"
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $rc_script
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $scratch
    read_spef $scratch
    return "extracted from the routing"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
