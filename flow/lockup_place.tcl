# ============================================================================
# lockup_place.tcl  Lockup latches beside their launching flops
# ============================================================================

# A lockup latch is clocked by the tree of the flop ahead of it, but the
# placer drew it towards the next flop of its chain, often in another unit,
# and the tree of that clock had to reach 300 to 560 um out for one latch
# (the fit tree took 0.25 ns more for it). Each latch and its tie cell go
# back to the launching flop, and detailed placement makes them legal. The
# long wire is then the chain's data, which has the whole shift cycle.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {sg13g2_dllrq*} [[$inst getMaster] getName]]} {
    continue
  }
  set launch NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set launch [$iterm getInst]
    }
  }
  if {$launch eq "NULL"} {
    error "lockup latch [$inst getName] has no driver"
  }
  lassign [$launch getLocation] x y
  $inst setLocation $x $y
  set tie [$block findInst "[$inst getName]_tie"]
  if {$tie ne "NULL"} {
    $tie setLocation $x $y
  }
  incr moved
}
puts "lockup place: $moved latches moved to their launching flops"
