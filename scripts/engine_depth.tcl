# SHA-256 engine cells and round depth
# Run: DAU_NETLIST=1_2_yosys.v DAU_LIBS="slow Liberty files" sta -no_init -exit scripts/engine_depth.tcl
# Arrivals are at the slow corner with an ideal clock and no wires.

proc fail {message} {
  puts "engine_depth: FAIL $message"
  exit 1
}

foreach name {DAU_NETLIST DAU_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Read the libraries and the netlist
foreach library $::env(DAU_LIBS) {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  puts "engine_depth: reading $library"
  read_liberty $library
}
if {![file readable $::env(DAU_NETLIST)]} {
  fail "no netlist $::env(DAU_NETLIST)"
}
puts "engine_depth: reading $::env(DAU_NETLIST)"
read_verilog $::env(DAU_NETLIST)
if {[catch {link_design dau_top} message]} {
  fail "link_design: $message"
}

# Find the engine
set engine u_hash/u_sha256
set instance [get_cells -quiet $engine]
if {[llength $instance] != 1} {
  fail "no instance $engine"
}
set master [get_property $instance ref_name]
if {![string match dau_sha256* $master]} {
  fail "$engine is a $master, not dau_sha256"
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[string match $engine/* [get_full_name $cell]] && ![get_property $cell is_hierarchical]} {
    incr leaves
  }
}
if {$leaves == 0} {
  fail "$engine holds no cells"
}
puts [format "engine_depth: %s (%s) %d cells" $engine $master $leaves]

# Collect the engine's own registers
set sources {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match $engine/* $name] && [string first / [string range $name [string length $engine/] end]] < 0} {
    lappend sources $register
  }
}
if {[llength $sources] == 0} {
  fail "no registers in $engine"
}
puts "engine_depth: [llength $sources] registers in $engine"

# design.json's core_clk period, the one place that sets it
package require json
set file [open [file join [file dirname [file dirname [file normalize [info script]]]] design.json]]
set design [json::json2dict [read $file]]
close $file
set period ""
foreach clock [dict get $design clocks] {
  if {[dict get $clock port] eq "core_clk"} {
    set period [dict get $clock period_ns]
  }
}
if {$period eq ""} {
  fail "no core_clk period in design.json"
}
create_clock -name core_clk -period $period [get_ports core_clk]

# Report the deepest path into each round register
set status 0
foreach target {sum_q e a} {
  set pattern [format {^\\?%s\\?\[[0-9]+\\?\]} $target]
  set sinks {}
  foreach register $sources {
    set leaf [string range [get_full_name $register] [string length $engine/] end]
    if {[regexp $pattern $leaf]} {
      lappend sinks $register
    }
  }
  if {[llength $sinks] == 0} {
    puts "engine_depth: FAIL no $target registers in $engine"
    set status 1
    continue
  }
  set ends [find_timing_paths -from $sources -to $sinks -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "engine_depth: FAIL no path into $target"
    set status 1
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set from [get_full_name [get_property [lindex $points 0] pin]]
  set to [get_full_name [get_property [lindex $points end] pin]]
  puts [format "engine_depth: %-5s %d registers, deepest %.3f ns (%s to %s)" $target [llength $sinks] $arrival $from $to]
}
if {$status} {
  exit 1
}
puts "engine_depth: done"
