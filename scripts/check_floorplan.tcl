# Holds a placed slice and its flow settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with DESIGN and ODB set; CASE may name a script that changes the
# design first (a known-bad input).

set design $::env(DESIGN)
source flow/$design/setup.tcl
suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set notes {}

proc fail {what} {
  lappend ::failures $what
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set measured [expr {100.0 * $used / $core_area}]
lappend notes [format "utilization %.1f%% (%.0f um2 over a core of %.0f um2)" $measured $used $core_area]
if {abs($measured - 100.0 * $utilization) > 2.0} {
  fail [format "utilization %.1f%% is more than 2 points from %.0f%%" $measured [expr {100.0 * $utilization}]]
}

# Macros: placed, fixed, inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Pin edge of a macro: every kit SRAM has its signal pins on the west edge at R0.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

# Facing pairs: each macro's pin edge looks into a channel of logic 12 to 15 um wide, or at least 12 um of
# logic before the next macro, and never at the core edge.
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "other"} {
    fail "$name is turned ([$inst getOrient]), so its pins face neither east nor west"
    continue
  }
  set gap 1e9
  set facing ""
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
    set distance [expr {$side eq "east" ? [$o xMin] - [$box xMax] : [$box xMin] - [$o xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing $other
    }
  }
  set edge_gap [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  if {[um $edge_gap] < 11.99} {
    fail "$name has its pins [format %.1f [um $edge_gap]] um from the core edge"
  } elseif {$facing ne "" && [um $gap] < 11.99} {
    fail "$name faces [$facing getName] across [format %.1f [um $gap]] um, under 12 um"
  } elseif {$facing ne "" && [pin_side $facing] ne $side && [um $gap] > 15.01} {
    fail "$name and [$facing getName] face each other across [format %.1f [um $gap]] um, over 15 um"
  }
}

# Pool pair at the west edge, west of the state banks; wheel beside the banks
set kinds {}
foreach inst $macros {
  dict lappend kinds [[$inst getMaster] getName] $inst
}
proc west_of {list} {
  set least 1e12
  foreach inst $list { set least [expr {min($least, [[$inst getBBox] xMin])}] }
  return $least
}
proc east_of {list} {
  set most -1e12
  foreach inst $list { set most [expr {max($most, [[$inst getBBox] xMax])}] }
  return $most
}
if {$design eq "qrl_slice"} {
  foreach {kind count} {fakeram_256x64 4 fakeregfile_128x64 4 fakeram7_256x32 1} {
    if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] != $count} {
      fail "expected $count $kind"
      dict set kinds $kind {}
    }
  }
  set pool [dict get $kinds fakeram_256x64]
  set banks [dict get $kinds fakeregfile_128x64]
  set wheel [dict get $kinds fakeram7_256x32]
  if {[llength $pool] && [west_of $pool] != [$core xMin]} {
    fail "the pool pair does not stand at the west edge of the core"
  }
  if {[llength $pool] && [llength $banks] && [east_of $pool] >= [west_of $banks]} {
    fail "the state banks are not east of the pool pair"
  }
  foreach pair [list $pool $banks] {
    set sides {}
    foreach inst $pair { dict incr sides [pin_side $inst] }
    if {[llength $pair] && (![dict exists $sides east] || ![dict exists $sides west] || [dict get $sides east] != [dict get $sides west])} {
      fail "a macro pair is not two facing columns: [dict get $sides]"
    }
  }
  if {[llength $wheel] && [llength $banks] && abs([west_of $wheel] - [east_of $banks]) > 16.0 * $dbu} {
    fail "the wheel does not stand beside the state banks"
  }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells inside the [format %.1f $macro_halo] um halo of [$inst getName]"
  }
}

# Pins: signal pins on the spine edge, on the pin layer, in the pin-order file's order
set die [$block getDieArea]
set order {}
set file [open flow/$design/pin_order.txt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend order $line }
}
close $file
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    fail "port $name is on $layer, not $pin_layer"
  }
  if {$pin_edge eq "east" && [$box xMax] != [$die xMax]} {
    fail "port $name is not on the east edge"
  }
  regsub {\[[0-9]+\]$} $name {} base
  set group [lsearch -exact $order $base]
  if {$group < 0} {
    fail "port $name is not in the pin-order file"
  }
  lappend pins [list [expr {-([$box yMin] + [$box yMax]) / 2}] $group $name]
}
set previous -1
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin y group name
  if {$group < $previous} {
    fail "port $name breaks the pin order"
  }
  set previous $group
}

# Routing layers: the flow's setting and the supply wires stay at or below the slice's top layer
set top_layer [lindex $routing_layers end]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_layer ne "M5"} {
  fail "routing reaches $top_layer; the slice routes on M1 to M5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        fail "$name pin on [[$box getTechLayer] getName], not on the M5 straps"
        break
      }
    }
  }
}

# Scan: every flop a scan flop, every clock gate on scan_en, chains traced from port to port
set scan_enable [[$block findBTerm scan_en] getNet]

# The net that a buffer tree starts from, found by walking back through the buffers that drive it
proc buffer_tree_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  } elseif {[regexp {^SDF} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match ICG* $master] && [buffer_tree_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
  }
}

# The next scan input or the scan_out port on a net, looking through repair buffers and inverters
proc chain_step {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return NULL
}

set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set next [chain_step $net "scan_out\[$chain\]"]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {$next eq "NULL"} break
    set inst [$next getInst]
    dict incr scan_flops [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (broken after $length flops)"
  }
  lappend lengths $length
  incr chain
}
if {$chain != $chain_count} {
  fail "$chain chains, not $chain_count"
}
set off_chain {}
dict for {name visits} $scan_flops {
  if {$visits != 1} {
    lappend off_chain "$name ($visits)"
  }
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops are not on exactly one chain, such as [lrange $off_chain 0 4]"
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lappend notes "chains: [join $lengths {, }] flops"
  if {$longest > 1.10 * $shortest} {
    fail "chains are unbalanced: $shortest to $longest flops"
  }
}

foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "fail: $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
