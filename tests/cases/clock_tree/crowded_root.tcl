# Crowded root gate

# Deliberate bad input for flow/clock_tree.tcl: moves the leaf gates of the
# multiplier's root gate under the hash unit's root gate on a placed database, so
# that the hash root has 88 leaf gates (11 groups) and the tree stage must build a
# second level of group buffers there.
set database $::env(DAU_DB)
puts "crowded_root: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the two root gates
set hash [[[$block findInst u_clkrst/u_hash_icg/u_cell] findITerm GCLK] getNet]
set mont [[[$block findInst u_clkrst/u_mont_icg/u_cell] findITerm GCLK] getNet]

# Move every gate on the multiplier's root to the hash root
set moved 0
foreach iterm [$mont getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
    $iterm disconnect
    $iterm connect $hash
    incr moved
  }
}
set gates 0
foreach iterm [$hash getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
    incr gates
  }
}
puts "crowded_root: $moved gates moved, [$hash getName] clocks $gates gates"

write_db $::env(DAU_OUT)
puts "crowded_root: wrote $::env(DAU_OUT)"
