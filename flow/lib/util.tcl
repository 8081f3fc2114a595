# Small helpers shared by the stage scripts

proc remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stage_done {name} {
  puts "stage $name done"
}

# Setup and hold at each loaded corner, in ps
proc report_corner_slack {} {
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "corner %s: setup WNS %s TNS %s, hold WNS %s" $name \
      [sta::format_time $setup 1] [sta::format_time $tns 1] [sta::format_time $hold 1]]
  }
}

# SLVT share of the standard cells, against the limit of a quarter
proc report_vt_share {block} {
  set cells 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  puts [format "vt: %d SLVT of %d cells (%.1f%%)" $fast $cells [expr {100.0 * $fast / max(1, $cells)}]]
}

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

# Buffers of the built tree below a net whose outputs reach registers or gates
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
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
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

# Each signal net's pins with their cell, place and orientation, to find the nets that an ECO touched
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of the nets whose pins changed since the signatures were taken, destroyed so that the router makes
# them afresh
proc destroy_changed_wires {block before} {
  set destroyed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed changed nets destroyed"
}

# Whether the technology LEF gives antenna rules; this kit's gives none.
proc has_antenna_rules {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      return 1
    }
  }
  return 0
}
