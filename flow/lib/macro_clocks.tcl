# SRAM clock pins on the register tree

# SRAM clock pins leave their nets before the tree is built, since the builder would put them on a macro
# tree of their own, clocked well before the flops. Returns {pin net} pairs for attach_macro_clocks.
proc detach_macro_clocks {block masters pins} {
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in $pins && $net ne "NULL"} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "macro clocks: [llength $detached] pins detached"
  return $detached
}

# Buffers of the built tree below a net that drive flops. A buffer that drives only clock gates arrives
# about 170 ps before the flops, and an SRAM twinned to one was clocked that much early.
proc clock_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set driver [$current getFirstOutput]
      set sinks 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        } elseif {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks && $driver ne "NULL" && $current ne $net} {
        lappend leaves [$driver getInst]
      }
    }
    set nets $next
  }
  return $leaves
}

# Each SRAM's clock pins get a buffer of their own beside the pin, a twin of the nearest leaf buffer and
# driven from the same net, so that the SRAM sees the registers' arrival.
proc attach_macro_clocks {block detached halo} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach entry $detached {
    lassign $entry iterm net_name
    dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    lassign $key inst_name net_name
    set net [$block findNet $net_name]
    set macro [$block findInst $inst_name]
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest NULL
    set best 0
    foreach leaf [clock_leaf_buffers $net] {
      lassign [center_of $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq "NULL"} {
      foreach iterm $iterms {
        $iterm connect $net
      }
      puts "macro clocks: $inst_name back on $net_name, which has no tree below it"
      continue
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
    set leaf_net [odb::dbNet_create $block "clknet_macro_$index"]
    $leaf_net setSigType CLOCK
    foreach pin [$nearest getITerms] {
      if {[$pin isInputSignal]} {
        [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      } elseif {[$pin isOutputSignal]} {
        [$buffer findITerm [[$pin getMTerm] getName]] connect $leaf_net
      }
    }
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }

    # Just outside the halo on the pin edge; detailed placement makes it legal.
    set box [$macro getBBox]
    set gap [expr {round(($halo + 0.5) * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "macro clocks: %s on clkbuf_macro_%d beside it, twin of %s at %.1f um" \
      $inst_name $index [$nearest getName] [expr {double($best) / $dbu}]]
    incr index
  }
}

# Each hardened block's clock pin gets a buffer of its own, on the tree net whose arrival at the slow
# corner is nearest the registers' mean arrival less the block's insertion delay from its Liberty. Left on
# the net, the blocks went on the builder's macro tree with the clock gates, and in one trial the top's
# gated flops then came up to 127 ps before its other flops at FF.
proc attach_block_clocks {block detached master liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "block clocks: no max_clock_tree_path in $liberty"
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / max(1, $count) - $insertion}]

  # Candidate taps: the tree's source net and every net that a clock buffer drives
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach entry $detached {
    lassign $entry iterm net_name
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach inst [$block getInsts] {
      if {![regexp {^clkbuf_(?!macro_|block_)} [$inst getName]] || ![regexp {^BUFx} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [center_of $inst] x y
      # About 0.3 ps a micron for the new buffer's wire to the pin
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      set error [expr {abs($arrival + 0.3 * $distance - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $inst $arrival]
      }
    }
    if {$best eq ""} {
      error "block clocks: no clock buffer to tap for [[$iterm getInst] getName]"
    }
    lassign $best error tap arrival
    set tap_net [[$tap findITerm Y] getNet]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_block_$index"]
    set block_net [odb::dbNet_create $block "clknet_block_$index"]
    $block_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $block_net
    $iterm connect $block_net
    lassign [center_of $tap] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "block clocks: %s on clkbuf_block_%d from %s, tap %.1f ps at SS against %.1f (mean %.1f less %.1f)" \
      [[$iterm getInst] getName] $index [$tap_net getName] $arrival $target [expr {$target + $insertion}] $insertion]
    incr index
  }
}

# True when a macro stands between the two points across the rows that both lie in. The tree is routed on
# M4 and M5, and the SRAMs block M4, so such a wire can only cross east to west beyond the macro's end.
proc macro_between {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$right > min($x1, $x2) && $left < max($x1, $x2) &&
        $bottom < min($y1, $y2) && $top > max($y1, $y2)} {
      return 1
    }
  }
  return 0
}

# The net above a chain of clock buffers: the clock gate's output or the clock itself
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Leaf buffers that the builder legalized beside a macro, across it from some of their flops. In the last
# routed slice every clock pin over the slew limit sat on such a net, whose routed wire ran round the macro
# (up to 20 fF on a net of eight flops). Each flop beyond the macro moves to the nearest leaf of the same
# tree that it can reach without one. A twin of the leaf beside the flops, driven from the net above, is
# the last resort: it puts the detour on that net, which then drives every leaf below it late.
proc split_leaves_at_macros {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Leaves by tree
  set leaves {}
  set trees [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    set trunk 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]] && ![regexp {^clkload} [$inst getName]]} {
        set trunk 1
      }
    }
    if {!$trunk} {
      lappend leaves $net
      dict lappend trees [[clock_source_net $net] getName] $net
    }
  }

  set index 0
  set reassigned 0
  foreach net $leaves {
    set leaf [[$net getFirstOutput] getInst]
    lassign [center_of $leaf] leaf_x leaf_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^clkload} [[$iterm getInst] getName]]} continue
      lassign [center_of [$iterm getInst]] x y
      if {[macro_between $boxes $leaf_x $leaf_y $x $y]} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue

    set stranded {}
    foreach iterm $far {
      lassign [center_of [$iterm getInst]] x y
      set nearest NULL
      set best 0
      foreach other [dict get $trees [[clock_source_net $net] getName]] {
        if {$other eq $net} continue
        lassign [center_of [[$other getFirstOutput] getInst]] other_x other_y
        if {[macro_between $boxes $other_x $other_y $x $y]} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
          set nearest $other
          set best $distance
        }
      }
      # Only a leaf within 30 um, so that the flop's own wire stays short
      if {$nearest ne "NULL" && $best < 30 * $dbu} {
        $iterm disconnect
        $iterm connect $nearest
        incr reassigned
      } else {
        lappend stranded $iterm
      }
    }
    if {![llength $stranded]} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $stranded {
      lassign [center_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set twin [odb::dbInst_create $block [$leaf getMaster] "clkbuf_split_$index"]
    set twin_net [odb::dbNet_create $block "clknet_split_$index"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $stranded {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $stranded]}] [expr {$sum_y / [llength $stranded]}]
    $twin setPlacementStatus PLACED
    puts [format "leaf split: %d of %s's sinks beyond a macro go to clkbuf_split_%d" \
      [llength $stranded] [$leaf getName] $index]
    incr index
  }
  puts "leaf split: $reassigned sinks moved to other leaves, $index twins"
}
