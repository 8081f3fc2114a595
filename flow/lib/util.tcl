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

# Hold repair with the top's passing-bus west pieces opened. The pieces are don't-touch, so that repair never
# repeats them over a slice, and hold repair stopped at the first west station flop for 2,900 iterations
# without touching anything else (run 54). The pieces are opened for hold repair alone, and each delay cell
# it puts on one is moved to the flop that it feeds. masters maps each instance that existed before the
# repair to its master. On the slice no net matches and this is plain hold repair.
proc repair_hold_with_pieces {block masters margin} {
  set pass_wires {}
  foreach net [$block getNets] {
    if {[string match pass_in_wire_* [$net getName]] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend pass_wires $net
    }
  }
  repair_timing -hold -hold_margin $margin -verbose
  set moved 0
  foreach net $pass_wires {
    set chain {}
    set flop ""
    set current $net
    while {1} {
      set next ""
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $masters [$inst getName]]} {
          lappend chain $inst
          set next [[$inst findITerm Y] getNet]
        } elseif {[$iterm isInputSignal]} {
          set flop $inst
        }
      }
      if {$next eq ""} break
      set current $next
    }
    if {[llength $chain] && $flop ne ""} {
      lassign [center_of $flop] x y
      foreach inst $chain {
        $inst setLocation $x $y
        incr moved
      }
    }
    $net setDoNotTouch 1
  }
  puts "eco: $moved delay cells on the passing bus's west pieces, beside their flops"
}
