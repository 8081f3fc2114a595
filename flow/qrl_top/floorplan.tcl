# qrl_top floorplan: four slices in the quarters, a plus of top logic between them, SRAMs and stations in the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Outline from the slice abstract: two slices, the channel and the edge gaps down, then the width at the
# aspect. The strips keep their width and the spine takes the rest.
set slices [instances_of $block qrl_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected 4 slices, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_height [snap [expr {2 * $edge_gap + 2 * $slice_height + $channel_height}] $row_height]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
set spine_width [expr {$die_width - 2 * $strip_width - 2 * $slice_width}]
if {$spine_width < 28.0} {
  error [format "floorplan: the spine is %.2f um, too narrow for the register files and the stations" $spine_width]
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um (%.4f : 1, %.0f um2), slice %.3f x %.3f um, spine %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  $slice_width $slice_height $spine_width]

# Slices face the spine with their pin edge (east at R0).
set west_x [snap $strip_width $site_width]
set east_x [snap [expr {$die_width - $strip_width - $slice_width}] $site_width]
set south_y [snap $edge_gap $row_height]
set north_y [snap [expr {$die_height - $edge_gap - $slice_height}] $row_height]
place_macro -macro_name [lindex $slices 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $slices 1] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [lindex $slices 2] -location [list $east_x $north_y] -orientation MY
place_macro -macro_name [lindex $slices 3] -location [list $east_x $south_y] -orientation R180

# Intake and tenant SRAMs in one column on the spine's west side, pins east into the spine logic,
# two above the channel and two below it
set srams [instances_of $block fakeregfile_128x64]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 register files, found [llength $srams]"
}
set spine_x [snap [expr {$west_x + $slice_width + $macro_halo}] $site_width]
set middle [expr {$die_height / 2}]
set gap 4.32
set rows [list \
  [snap [expr {$middle + $channel_height / 2 + $gap}] $row_height] \
  [snap [expr {$middle + $channel_height / 2 + 2 * $gap + 33.6}] $row_height] \
  [snap [expr {$middle - $channel_height / 2 - $gap - 33.6}] $row_height] \
  [snap [expr {$middle - $channel_height / 2 - 2 * $gap - 2 * 33.6}] $row_height]]
foreach name $srams y $rows {
  place_macro -macro_name $name -location [list $spine_x $y] -orientation MY
}

set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $slices $srams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins by interface: descriptors and the passing bus west and east on M4 and M6 in turn, spread over the
# edge; clock, reset and scan on the south edge beside the spine
proc bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $pattern} {
      lappend bits [list $index $name]
    } elseif {$name eq $pattern} {
      lappend bits [list 0 $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# No pin faces the channel. A bit whose pin sat there ran along the channel to the spine, in the one band
# that every other east-west net of the top has to share.
proc place_edge {names x die_height skip_low skip_high} {
  set count [llength $names]
  set pitch [expr {floor(($die_height - 4.0 - ($skip_high - $skip_low)) / $count / 0.064) * 0.064}]
  set y [expr {$die_height - 2.0}]
  set index 0
  foreach name $names {
    if {$y < $skip_high && $y > $skip_low} {
      set y [expr {$y - ceil(($y - $skip_low) / $pitch) * $pitch}]
    }
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.032} -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr index
  }
  return $pitch
}

set west_pins {}
foreach bus {desc_in_valid desc_in_data desc_in_ready pass_in_valid pass_in_data} {
  set west_pins [concat $west_pins [bus_bits $block $bus]]
}
set east_pins {}
foreach bus {desc_out_valid desc_out_data desc_out_ready pass_out_valid pass_out_data} {
  set east_pins [concat $east_pins [bus_bits $block $bus]]
}

# Interleave the descriptor pins into the passing bus, so both spread over the whole edge.
proc interleave {names} {
  set descriptor [lsearch -all -inline -not -glob $names pass_*]
  set passing [lsearch -all -inline -glob $names pass_*]
  set step [expr {max(1, [llength $passing] / max(1, [llength $descriptor]))}]
  set merged {}
  set index 0
  foreach name $passing {
    if {$index % $step == 0 && [llength $descriptor]} {
      lappend merged [lindex $descriptor 0]
      set descriptor [lrange $descriptor 1 end]
    }
    lappend merged $name
    incr index
  }
  return [concat $merged $descriptor]
}
set skip_low [expr {$middle - $channel_height / 2 - 0.6}]
set skip_high [expr {$middle + $channel_height / 2 + 0.6}]
set west_pitch [place_edge [interleave $west_pins] 0 $die_height $skip_low $skip_high]
set east_pitch [place_edge [interleave $east_pins] $die_width $die_height $skip_low $skip_high]

set south_pins [concat [bus_bits $block scan_in] clk rst_n scan_en [bus_bits $block scan_out]]
set x [snap [expr {$die_width / 2 - [llength $south_pins] * 0.48 / 2}] 0.048]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + 0.48}]
}
puts "pins: [llength $west_pins] west at $west_pitch um, [llength $east_pins] east at $east_pitch um, [llength $south_pins] south"

# Passing-bus stations at each bit's pin height
# Both stations stand in the spine, the west one beside the register files and the east one at the east
# slices' halo. Each bit then runs in three pieces: from a buffer at its west pin over the west slice to
# the west flop, across the spine between the flops, and from a driver beside the east flop over the east
# slice to a buffer at its east pin. Every cell of the long pieces is placed here, so that nothing has to
# stand over a slice.
set core_edge 1.08
set endcap_width 0.108
set strip_start [expr {$core_edge + $endcap_width}]
set strip_end [expr {$die_width - $core_edge - $endcap_width}]
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]

# Rows cut around the macros now, as tapcell would later. Tapcell leaves whole any row that already holds
# a placed cell (ODB-0386).
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc place_station_cell {inst x y} {
  global block dbu core_edge site_width row_height row_orient
  set row [expr {int(floor(($y - $core_edge) / $row_height))}]
  set row_y [expr {round(($core_edge + $row * $row_height) * $dbu)}]
  set sites [expr {round(($x - $core_edge) / $site_width)}]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation [expr {round(($core_edge + $sites * $site_width) * $dbu)}] $row_y
  $inst setPlacementStatus FIRM
}

proc sink_of {net mterm pattern} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $mterm && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "stations: no $mterm sink of [$net getName]"
}

proc master_width {name} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
}

# Room for the widest scan flop at each station flop, since repair may still upsize a FIRM cell in place.
set flop_width [master_width SDFHx4_ASAP7_75t_L]
set west_flop_x [expr {$spine_x + $sram_width + $macro_halo + 0.54}]
set driver_x [expr {$east_x - $macro_halo - 0.54 - [master_width $pass_out_driver]}]
set east_flop_x [expr {$driver_x - $flop_width}]

# Rows for the bits, one bit a row, no bit in a tile under an M6 strap pair and at most two in any other
# tile. Bits keep their pin order, each on the first such row at or below a tile above its pin, so that a
# bit moves off its pin's height only where the straps or its neighbours take the rows.
proc blocked_tiles {} {
  global die_height core_edge strap_pitch m6_strap_width m6_strap_spacing m6_strap_offset routing_tile
  set blocked {}
  set pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  for {set y [expr {$core_edge + $m6_strap_offset - $m6_strap_width / 2}]} {$y < $die_height} \
      {set y [expr {$y + $strap_pitch}]} {
    for {set tile [expr {int(floor($y / $routing_tile))}]} {$tile * $routing_tile < $y + $pair} {incr tile} {
      dict set blocked $tile 1
    }
  }
  return $blocked
}

proc station_rows {pin_ys} {
  global block dbu core_edge row_height routing_tile bits_per_tile skip_low skip_high
  set blocked [blocked_tiles]
  set rows {}
  foreach row [$block getRows] {
    set y [expr {[[$row getBBox] yMin] / double($dbu)}]
    set tile [expr {int(floor(($y + $row_height / 2) / $routing_tile))}]
    if {[dict exists $blocked $tile] || ($y + $row_height > $skip_low && $y < $skip_high)} continue
    lappend rows [list $y $tile]
  }
  set rows [lsort -unique -real -decreasing -index 0 $rows]
  set order [lsort -real -decreasing -indices $pin_ys]
  set taken [dict create]
  set assigned [lrepeat [llength $pin_ys] {}]
  set next 0
  foreach index $order {
    set pin_y [lindex $pin_ys $index]
    while {$next < [llength $rows] && [lindex $rows $next 0] > $pin_y + $routing_tile} {
      incr next
    }
    while {$next < [llength $rows]} {
      lassign [lindex $rows $next] y tile
      incr next
      if {[dict exists $taken $tile] && [dict get $taken $tile] >= $bits_per_tile} continue
      dict incr taken $tile
      lset assigned $index $y
      break
    }
    if {[lindex $assigned $index] eq ""} {
      error "stations: no free row left for the bit at y $pin_y um"
    }
  }
  return $assigned
}

set in_ys {}
set out_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^pass_in_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    dict set in_ys $bit [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
  } elseif {[regexp {^pass_out_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    dict set out_ys $bit [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
  }
}
set bit_list [lsort -integer [dict keys $in_ys]]
set in_rows [dict create]
foreach bit $bit_list y [station_rows [lmap bit $bit_list {dict get $in_ys $bit}]] {
  dict set in_rows $bit $y
}
set out_rows [dict create]
foreach bit $bit_list y [station_rows [lmap bit $bit_list {dict get $out_ys $bit}]] {
  dict set out_rows $bit $y
}
set moved 0
foreach bit $bit_list {
  if {abs([dict get $in_rows $bit] - [dict get $in_ys $bit]) > $routing_tile} {
    incr moved
  }
}
puts "stations: [llength $bit_list] bits on rows of free tiles, $moved west bits more than a tile from their pin"

set in_master [[ord::get_db] findMaster $pass_in_buffer]
set driver_master [[ord::get_db] findMaster $pass_out_driver]
set out_master [[ord::get_db] findMaster $pass_out_buffer]
set bits 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pass_in_data\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set y [expr {[dict get $in_rows $bit] + $row_height / 2}]
  set in_net [$bterm getNet]
  set west [sink_of $in_net D SDF*]
  set inverter [sink_of [[$west findITerm QN] getNet] A INV*]
  set east [sink_of [[$inverter findITerm Y] getNet] D SDF*]
  set driver [sink_of [[$east findITerm QN] getNet] A INV*]
  set out_net [[$driver findITerm Y] getNet]
  if {[$out_net getBTermCount] != 1} {
    error "stations: [$driver getName] does not drive a port"
  }
  regexp {\[([0-9]+)\]$} [[lindex [$out_net getBTerms] 0] getName] -> out_bit
  set out_y [expr {[dict get $out_rows $out_bit] + $row_height / 2}]

  # West piece: port, buffer at the pin, flop
  set buffer [odb::dbInst_create $block $in_master pass_in_buffer_$bit]
  set in_wire [odb::dbNet_create $block pass_in_wire_$bit]
  [$west findITerm D] disconnect
  [$west findITerm D] connect $in_wire
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $in_wire
  place_station_cell $buffer $strip_start $y
  place_station_cell $west $west_flop_x $y

  # East piece: flop, driver beside it, buffer at the pin, port
  $driver swapMaster $driver_master
  $driver rename pass_out_driver_$bit
  set out_buffer [odb::dbInst_create $block $out_master pass_out_buffer_$bit]
  set out_wire [odb::dbNet_create $block pass_out_wire_$bit]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $out_wire
  [$out_buffer findITerm A] connect $out_wire
  [$out_buffer findITerm Y] connect $out_net
  place_station_cell $east $east_flop_x $out_y
  place_station_cell $driver $driver_x $out_y
  place_station_cell $out_buffer [expr {$strip_end - [master_width $pass_out_buffer]}] $out_y

  # Repair must not repeat the long pieces, which would put its buffers over a slice. The flops and the
  # east driver stay touchable, since the scan stitch connects to them and repair stops (RSZ-3006) at a
  # don't-touch load on a net that it buffers.
  foreach object [list $buffer $out_buffer $in_net $in_wire $out_wire $out_net] {
    $object setDoNotTouch 1
  }
  incr bits
}
set west_length [expr {$west_flop_x - $strip_start}]
set east_length [expr {$strip_end - $driver_x}]
puts [format "stations: %d bits, west flops at x %.3f um, east flops at x %.3f um" $bits $west_flop_x $east_flop_x]
puts [format "stations: west piece %.1f um, middle %.1f um, east piece %.1f um" \
  $west_length [expr {$east_flop_x - $west_flop_x}] $east_length]
if {max($west_length, $east_length) > $pass_piece_limit} {
  error "stations: a piece of the passing bus is longer than $pass_piece_limit um"
}
