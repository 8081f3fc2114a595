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

# The register file macro draws its M4 pins as 0.024 um squares at its edge, starts its M4 obstruction 0.1 um
# in and its VDD and VSS bars 0.048 um in, so the first M5 track inside the edge lands a via in that gap,
# where a jog on M4 meets a bar or the obstruction. Every route marker of the slice since run 53 lay in such a
# gap (state bank 3 in runs 62, 76 and 78, net968 shorted to a VSS bar there). M5 is closed over the gap,
# from 0.048 to 0.2 um in from the pin edge, which keeps the M5 track over the pins themselves open.
# Returns the closed rectangles, each as {xMin yMin xMax yMax} in database units; an obstruction already in
# the database is not made twice.
proc block_pin_gaps {block} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(0.048 * $dbu)}]
  set far [expr {round(0.2 * $dbu)}]
  set have {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m5} {
      lappend have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rects {}
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    # The pins are on the edge at the master's x = 0, which R0 and MX keep on the west side.
    if {[$inst getOrient] in {MY R180}} {
      set rect [list [expr {[$box xMax] - $far}] [$box yMin] [expr {[$box xMax] - $near}] [$box yMax]]
    } else {
      set rect [list [expr {[$box xMin] + $near}] [$box yMin] [expr {[$box xMin] + $far}] [$box yMax]]
    }
    lappend rects $rect
    if {$rect ni $have} {
      odb::dbObstruction_create $block $m5 {*}$rect
      incr made
    }
  }
  puts "pin gaps: M5 closed over [llength $rects] register file pin edges, $made new"
  return $rects
}

# Signal nets whose routed M5 wires or M4-M5 vias reach into one of rects (database units) within the
# layer's spacing, so that they lose their wires when an obstruction goes in over a routed database
proc nets_in_rects {block rects} {
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(0.012 * $dbu)}]
  set space [expr {round(0.024 * $dbu)}]
  set hits {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set boxes {}
    set layer ""
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
          set layer [[$decoder getLayer] getName]
          set last {}
        } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          if {$layer eq "M5" && [llength $last]} {
            lassign $last xa ya
            lassign $point xb yb
            lappend boxes [list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
              [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
          }
          set last $point
        } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
          set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          if {"M5" in [list $bottom $top] && [llength $last]} {
            lassign $last x y
            lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          }
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    $decoder -delete
    set hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x1 > $rx0 - $space && $x0 < $rx1 + $space && $y1 > $ry0 - $space && $y0 < $ry1 + $space} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend hits $net
    }
  }
  return $hits
}
