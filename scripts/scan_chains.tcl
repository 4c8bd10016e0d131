# Scan chains from the netlist

set platform $::env(DAU_PLATFORM_DIR)
set netlist $::env(DAU_NETLIST)
set plusargs_file $::env(DAU_SCAN_PLUSARGS)
set expected_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}

source [file join [file dirname [info script]] netlist_common.tcl]
set block [load_netlist $platform $netlist]
puts "chains: [llength [$block getInsts]] instances in $netlist"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set port [input_port $net]
      return [expr {$port eq "" ? "undriven" : $port}]
    }
    set inst [$driver getInst]
    switch [master_kind [$inst getMaster]] {
      gate {
        set iterm [$inst findITerm CLK]
      }
      buffer -
      inverter {
        set iterm [input_iterm $inst]
      }
      default {
        return "[[$inst getMaster] getName] [$inst getName]"
      }
    }
  }
  return "too deep"
}

# Walk back from scan_out to scan_in over Q and SCD
proc trace_chain {k} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} {
    return [list error "no port scan_out\[$k\]"]
  }
  set net [$port getNet]
  set flops {}
  set invert 0
  set clocks {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list error "open net after [llength $flops] flops"]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set source [input_port $net]
      if {$source ne "scan_in\[$k\]"} {
        return [list error "reaches '$source' instead of scan_in\[$k\] after [llength $flops] flops"]
      }
      break
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list error "loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    set kind [master_kind $master]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      if {$kind eq "inverter"} {
        set invert [expr {!$invert}]
      }
      set net [[input_iterm $inst] getNet]
      continue
    }
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      return [list error "reaches [$inst getName] ([$master getName]), not a scan flop, after [llength $flops] flops"]
    }
    if {[[$driver getMTerm] getName] eq "Q_N"} {
      set invert [expr {!$invert}]
    }
    lappend flops [$inst getName]
    set clock [clock_root [$inst findITerm [clock_pin_name $master]]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [$scan_data getNet]
  }
  return [list ok [lreverse $flops] $invert $clocks]
}

# Trace every chain
set plusargs {}
set problems 0
set total 0
for {set k 0} {$k < 9} {incr k} {
  set result [trace_chain $k]
  if {[lindex $result 0] ne "ok"} {
    puts "FAIL trace chain $k: [lindex $result 1]"
    incr problems
    continue
  }
  lassign $result status flops invert clocks
  set length [llength $flops]
  incr total $length
  puts [format "chains: chain %d, %d flops, %s, clock %s, from %s to %s" $k $length \
    [expr {$invert ? "inverting" : "not inverting"}] [join $clocks ,] [lindex $flops 0] [lindex $flops end]]
  if {$length == 0} {
    puts "FAIL trace chain $k: no flops between scan_in and scan_out"
    incr problems
  } elseif {$clocks ne [list [lindex $expected_clocks $k]]} {
    puts "FAIL trace chain $k: clocked by [join $clocks ,], expected [lindex $expected_clocks $k]"
    incr problems
  } else {
    puts "PASS trace chain $k"
  }
  lappend plusargs "+length$k=$length" "+invert$k=$invert"
}

# Compare with every scan flop in the design
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "chains: $total flops on chains, $scan_flops scan flops in the netlist"
if {$total != $scan_flops} {
  puts "FAIL trace scan flops: [expr {$scan_flops - $total}] scan flops are on no chain"
  incr problems
} else {
  puts "PASS trace scan flops"
}

set out [open $plusargs_file w]
puts $out [join $plusargs " "]
close $out
exit [expr {$problems ? 1 : 0}]
