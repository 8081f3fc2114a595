# Layout targets that signoff does not measure, on the databases that make names. CASE may name a script that
# changes each database first (a known-bad input), sourced with level set to slice_placed, slice or top.

set failures {}
set notes {}

proc fail {what} {
  lappend ::failures $what
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc load {level variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail "$level: database $variable is missing ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    uplevel #0 [list set level $level]
    uplevel #0 [list set block $block]
    uplevel #0 [list source $::env(CASE)]
  }
  return $block
}

# Slice start utilization: cells and macros over the core, placed and stitched, before any repair
set start_utilization 52.0
set block [load slice_placed SLICE_PLACED]
if {$block ne "NULL"} {
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  set measured [expr {100.0 * $used / $core_area}]
  lappend notes [format "slice start utilization %.1f%% (%.0f of %.0f um2), target %.0f%%" \
    $measured $used $core_area $start_utilization]
  if {abs($measured - $start_utilization) > 1.0} {
    fail [format "slice start utilization %.1f%% is more than a point from %.0f%%" $measured $start_utilization]
  }
}

# SLVT share of the logic cells; fillers, taps and macros don't count.
proc vt_share {level block} {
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
  set share [expr {100.0 * $fast / max(1, $cells)}]
  lappend ::notes [format "%s: %d SLVT of %d cells (%.1f%%)" $level $fast $cells $share]
  if {$cells == 0} {
    fail "$level: no logic cells"
  } elseif {$share > 25.0} {
    fail [format "%s: SLVT is %.1f%% of the cells, over 25%%" $level $share]
  }
}

# Layers of every signal wire and via, and of every supply wire
proc layer_levels {level block top_signal top_supply} {
  set tech [[$block getDataBase] getTech]
  set signal_limit [[$tech findLayer $top_signal] getRoutingLevel]
  set supply_limit [[$tech findLayer $top_supply] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set highest {}
  set over 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    set supply [expr {$type in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_limit : $signal_limit}]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        lappend layers [$decoder getLayer]
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend layers [$via getTopLayer]
        } else {
          lappend layers [$box getTechLayer]
        }
      }
    }
    set worst 0
    set worst_name ""
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $worst} {
        set worst [$layer getRoutingLevel]
        set worst_name [$layer getName]
      }
    }
    set kind [expr {$supply ? "supply" : "signal"}]
    if {$worst_name ne "" && (![dict exists $highest $kind] || $worst > [lindex [dict get $highest $kind] 0])} {
      dict set highest $kind [list $worst $worst_name]
    }
    if {$worst > $limit} {
      if {$over < 10} {
        fail "$level: $kind net [$net getName] reaches $worst_name, above [expr {$supply ? $top_supply : $top_signal}]"
      }
      incr over
    }
  }
  if {$over > 10} {
    fail "$level: [expr {$over - 10}] more nets above their top layer"
  }
  dict for {kind entry} $highest {
    lappend ::notes "$level: $kind wires reach [lindex $entry 1]"
  }
  if {![dict exists $highest signal]} {
    fail "$level: no signal wire, so the database is not routed"
  }
}

# The die edge that a port's first pin touches
proc pin_side {block bterm} {
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return none
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc check_pin_sides {level block sides} {
  set wrong 0
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      fail "$level: port $name has no side in this check"
      continue
    }
    set side [pin_side $block $bterm]
    incr counted
    if {$side ne $expected} {
      if {$wrong < 10} {
        fail "$level: port $name is on the $side side, not $expected"
      }
      incr wrong
    }
  }
  lappend ::notes "$level: $counted signal ports on their sides, $wrong not"
}

# Slice, final
set block [load slice SLICE_FINAL]
if {$block ne "NULL"} {
  vt_share qrl_slice $block
  layer_levels qrl_slice $block M5 M5
  check_pin_sides qrl_slice $block {* east}
}

# Top, final
set block [load top TOP_FINAL]
if {$block ne "NULL"} {
  vt_share qrl_top $block
  layer_levels qrl_top $block M7 M9
  check_pin_sides qrl_top $block {desc_in_* west pass_in_* west desc_out_* east pass_out_* east clk south rst_n south scan_* south}

  # Outline: 1.6 : 1 with the long side east to west, within half a percent
  set aspect 1.6
  set die [$block getDieArea]
  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  set ratio [expr {$width / $height}]
  lappend notes [format "qrl_top: die %.2f x %.2f um, %.4f : 1" $width $height $ratio]
  if {abs($ratio / $aspect - 1.0) > 0.005} {
    fail [format "qrl_top: the die of %.2f x %.2f um is %.4f : 1, more than 0.5%% from %.1f : 1" \
      $width $height $ratio $aspect]
  }

  # Slices: one a quadrant, facing the spine with the pin edge (east at R0)
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qrl_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    fail "qrl_top: [llength $slices] slices, not 4"
  }
  set orientations {north_west R0 south_west MX north_east MY south_east R180}
  set quadrants {}
  foreach inst $slices {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $middle_x ? "east" : "west"}]
    if {[dict exists $quadrants $quadrant]} {
      fail "qrl_top: [$inst getName] and [dict get $quadrants $quadrant] are both in the $quadrant quadrant"
    }
    dict set quadrants $quadrant [$inst getName]
    set expected [dict get $orientations $quadrant]
    lappend notes "qrl_top: [$inst getName] in the $quadrant quadrant at [$inst getOrient]"
    if {[$inst getOrient] ne $expected} {
      fail "qrl_top: [$inst getName] in the $quadrant quadrant is at [$inst getOrient], not $expected"
    }
  }

  # Plain channels: every slice edge but the pin edge lies at most 12 um from the die edge or the next slice.
  foreach inst $slices {
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] in {R0 MX} ? "east" : "west"}]
    foreach side {west east south north} {
      if {$side eq $pin_edge} continue
      switch $side {
        west { set gap [expr {[$box xMin] - [$die xMin]}] }
        east { set gap [expr {[$die xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$die yMin]}] }
        north { set gap [expr {[$die yMax] - [$box yMax]}] }
      }
      foreach other $slices {
        if {$other eq $inst} continue
        set o [$other getBBox]
        set overlap_x [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
        set overlap_y [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
        if {$side eq "west" && $overlap_y && [$o xMax] <= [$box xMin]} {
          set gap [expr {min($gap, [$box xMin] - [$o xMax])}]
        } elseif {$side eq "east" && $overlap_y && [$o xMin] >= [$box xMax]} {
          set gap [expr {min($gap, [$o xMin] - [$box xMax])}]
        } elseif {$side eq "south" && $overlap_x && [$o yMax] <= [$box yMin]} {
          set gap [expr {min($gap, [$box yMin] - [$o yMax])}]
        } elseif {$side eq "north" && $overlap_x && [$o yMin] >= [$box yMax]} {
          set gap [expr {min($gap, [$o yMin] - [$box yMax])}]
        }
      }
      lappend notes [format "qrl_top: %s %s channel %.2f um" [$inst getName] $side [um $block $gap]]
      if {[um $block $gap] > 12.0} {
        fail [format "qrl_top: the channel %s of %s is %.2f um wide, over 12 um" $side [$inst getName] [um $block $gap]]
      }
    }
  }
}

foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "fail: $failure"
}
if {[llength $failures]} {
  puts "TARGETS FAIL: [llength $failures] items in the layouts"
  exit 1
}
puts "TARGETS PASS: layouts"
