# Scan stitch by location after global placement. Each chain runs from scan_in[i] through a compact piece of
# this level's flops, then through one chain of a hardened block when the level has them, to scan_out[i].

# Reorder after the tree, for a level whose clock script asks for it. A hop between flops on one leaf
# buffer shares the whole clock path, so it keeps the flop's clock to output as hold slack. In the slice
# every hop that failed hold at FF went between two leaves, where the unshared part of the tree costs
# its derate and the leaves' skew. So the flops go leaf by leaf, the leaves in bands of arrival, latest
# band first, and only a hop into a later leaf of the same band can still fail.
proc scan_chain_ends {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next eq ""} {
      error "scan order: no flop behind scan_in\[$chain\]"
    }
    set net $next
  }

  # The tail is the pin that the last flop drives: the port itself or the input of its buffer
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tail $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} break
    if {![regexp {^BUF} $master]} {
      error "scan order: scan_out\[$chain\] is driven by $master"
    }
    # A buffer whose output also feeds logic stays on its flop, and the tail is the scan path's pin on that
    # output. Moving the buffer's input moved its logic loads to the new last flop: on run 101a a wire
    # repeater between the last flop's output and both the port buffer and the state banks' write data bit
    # 35 took u_delay.sum_base[7] in place of sweep_write_data[35].
    if {[llength [$net getITerms]] + [$net getBTermCount] > 2} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  return [list $head $tail]
}

proc order_scan_by_clock_leaves {block band_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set strip_dbu [expr {20 * $dbu}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set leaves [dict create]
  set si_drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend si_drivers [$driver getInst]
    }
  }

  # Leaves by band of arrival at the slow corner, then in a serpentine over 20 um strips
  set keyed {}
  set arrivals [dict create]
  set arrival_sum 0.0
  set flop_count 0
  dict for {name flops} $leaves {
    set driver [[$block findNet $name] getFirstOutput]
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : 0.0}]
    foreach inst $flops {
      dict set arrivals $inst $arrival
    }
    set arrival_sum [expr {$arrival_sum + $arrival * [llength $flops]}]
    incr flop_count [llength $flops]
    lassign [center_of [$driver getInst]] x y
    set strip [expr {$x / $strip_dbu}]
    lappend keyed [list [expr {-int(floor($arrival / $band_ps))}] $strip [expr {$strip % 2 ? -$y : $y}] $name]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Flops of a leaf west to east in 4 um strips
  set order {}
  foreach entry $keyed {
    set flops {}
    foreach inst [dict get $leaves [lindex $entry 3]] {
      lassign [center_of $inst] x y
      set strip [expr {$x / (4 * $dbu)}]
      lappend flops [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
      lappend order [lindex $flop 2]
    }
  }

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  set ends {}
  set logic_before [logic_input_nets $block]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ends [scan_chain_ends $block $chain]
  }

  # A chain's first and last flops are port registers of scan_in and scan_out, and must sit within the
  # skew window of the mean arrival, which the latest and earliest leaves do not. Each chain therefore
  # starts and ends on the flops of its piece whose leaves come nearest the mean, at the cost of one hop
  # out of band at each end for hold repair to mend.
  set mean [expr {$arrival_sum / max(1, $flop_count)}]
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ends $chain] previous tail
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set piece [lrange $order $first $last]
    set ranked [lsort -real -index 0 [lmap inst $piece {list [expr {abs([dict get $arrivals $inst] - $mean)}] $inst}]]
    set head [lindex $ranked 0 1]
    set end [lindex $ranked 1 1]
    set piece [concat [list $head] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $piece $head] $end] \
      [list $end]]
    foreach inst $piece {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
    }
    $tail disconnect
    $tail connect $previous
  }

  # Buffers that drove only scan inputs are left without loads.
  set removed 0
  while {[llength $si_drivers]} {
    set next {}
    foreach inst [lsort -unique $si_drivers] {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([$output getBTermCount] || [llength [$output getITerms]] > 1)} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
        set driver [[$input getFirstOutput] getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
          lappend next $driver
        }
      }
    }
    set si_drivers $next
  }
  puts "scan order: $total flops on [dict size $leaves] clock leaves in $chain_count chains, $removed idle buffers removed"

  # Only the scan path may change: every other input pin keeps its net, and a chain's tail, the one input
  # pin that the reorder moves, leads to its scan_out port through buffers that drive nothing else.
  set tails {}
  foreach end $ends {
    set tail [lindex $end 1]
    if {[string match *dbITerm* $tail]} {
      lappend tails "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
      check_scan_tail $tail
    }
  }
  check_logic_inputs $logic_before [logic_input_nets $block] $tails
}

proc check_scan_tail {tail} {
  set pin "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
  set inst [$tail getInst]
  while {1} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] + [$net getBTermCount] != 2} {
      error "scan order: the chain tail $pin drives logic through [$net getName]"
    }
    if {[$net getBTermCount] == 1} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "scan order: the chain tail $pin reaches [$inst getName] before its port"
    }
  }
}

# The net of every input pin but the flops' scan inputs, by instance and pin
proc logic_input_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $nets
}

# Fails on any pin, other than the given tails, that the reorder moved to another net. Pins of removed
# buffers are gone and not counted.
proc check_logic_inputs {before after tails} {
  set moved {}
  dict for {pin net} $before {
    if {$pin in $tails || ![dict exists $after $pin]} continue
    if {[dict get $after $pin] ne $net} {
      lappend moved "$pin from $net to [dict get $after $pin]"
    }
  }
  if {[llength $moved]} {
    error "scan order: [llength $moved] logic inputs moved to another net: [join [lrange $moved 0 9] {; }]"
  }
  puts "scan order: no logic input moved"
}

# Stitched once, after global placement. A later stage sources this file only for the procedure above.
set block [ord::get_db_block]
set first_scan_in [$block findBTerm "scan_in\[0\]"]
if {$first_scan_in ne "NULL" && [$first_scan_in getNet] ne "NULL"} {
  foreach iterm [[$first_scan_in getNet] getITerms] {
    if {[$iterm isInputSignal]} return
  }
}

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

# A chain that runs through a block ends on one flop of this level, the ungated one nearest the block's
# scan_out pin. Driving the port straight from the block left the wire between them no time at all: the
# block's budget and the port's each give half of the cycle to the outside (up to 59.4 ps short in run
# 62's flat run). The flop drives a port, so it must sit in the skew window, which the gated stations'
# flops do not.
set tail_flops {}
foreach entry $block_chains {
  lassign $entry slice index
  set pin_box [[$slice findITerm "scan_out\[$index\]"] getBBox]
  set nearest ""
  set best 0
  foreach flop $flops {
    set clock_driver [[[[lindex $flop 3] findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} continue
    lassign [center_of [lindex $flop 3]] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [lindex $flop 3]
      set best $distance
    }
  }
  lappend tail_flops $nearest
  set flops [lsearch -all -inline -not -index 3 -exact $flops $nearest]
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
    set tail [lindex $tail_flops $chain]
    set si [$tail findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of $block [$tail findITerm QN] "scan_chain${chain}_[$tail getName]"]
    incr length
    lappend report "chain $chain: [expr {$length - 1}] flops, then [$slice getName] chain $index, then [$tail getName]"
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
