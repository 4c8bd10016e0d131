# Netlist reading and tracing helpers

# Load a Verilog netlist or an ORFS database with the kit's views
proc load_netlist {platform netlist} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  if {[string match *.odb $netlist]} {
    read_db $netlist
  } else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_verilog $netlist
    link_design dau_top
  }
  return [ord::get_db_block]
}

# Classify a master as gate, buffer, inverter or other, once per name
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![info exists master_kinds($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {$name in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set master_kinds($name) gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      set master_kinds($name) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set master_kinds($name) inverter
    } else {
      set master_kinds($name) other
    }
  }
  return $master_kinds($name)
}

# Name of the register clock pin of a master, empty for none
proc clock_pin_name {master} {
  global clock_pins
  set name [$master getName]
  if {![info exists clock_pins($name)]} {
    set clock_pins($name) ""
    foreach pin [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$name]] {
      if {[get_property $pin is_register_clock]} {
        set clock_pins($name) [get_property $pin name]
      }
    }
  }
  return $clock_pins($name)
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}
