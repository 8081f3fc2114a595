# Scan stitch by location after global placement. Each chain runs from scan_in[i] through a compact piece of
# this level's flops, then through one chain of a hardened block when the level has them, to scan_out[i].

set block [ord::get_db_block]
set strip_dbu [expr {int(10.0 * [$block getDbUnitsPerMicron])}]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan stitch: no scan_in ports"
}

# Flops in a serpentine over 10 um strips, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    set strip [expr {$x / $strip_dbu}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]

# Block chains: one per chain of this level, or none
set block_chains {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    set index 0
    while {[$master findMTerm "scan_in\[$index\]"] ne "NULL"} {
      lappend block_chains [list $inst $index]
      incr index
    }
  }
}
if {[llength $block_chains] && [llength $block_chains] != $chain_count} {
  error "scan stitch: [llength $block_chains] block chains for $chain_count ports"
}

set total [llength $flops]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
  }
  set length [expr {$last - $first + 1}]

  if {[llength $block_chains]} {
    lassign [lindex $block_chains $chain] slice index
    set pin [$slice findITerm "scan_in\[$index\]"]
    $pin disconnect
    $pin connect $previous
    set pin [$slice findITerm "scan_out\[$index\]"]
    $pin disconnect
    set previous [odb::dbNet_create $block "scan_chain${chain}_[$slice getName]_out"]
    $pin connect $previous
    lappend report "chain $chain: $length flops, then [$slice getName] chain $index"
  } else {
    lappend report "chain $chain: $length flops"
  }

  # The port takes the chain's last net. Synthesis drove it from a tie through a buffer, which would
  # be left driving a net of the port's name, so the buffer and that net go, and the tie after them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

remove_idle_ties $block
puts "scan stitch: $total flops in $chain_count chains"
puts [join $report \n]
