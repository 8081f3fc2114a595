# qrl_top floorplan: four slices in the quarters, a plus of top logic between them, SRAMs down the spine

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

# Outline from the slice abstract: strips, two slices and the spine across, two slices and the channel down
set slices [instances_of $block qrl_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected 4 slices, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_width [snap [expr {2 * $strip_width + 2 * $slice_width + $spine_width}] $site_width]
set die_height [snap [expr {2 * $edge_gap + 2 * $slice_height + $channel_height}] $row_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "outline: die %.2f x %.2f um, slice %.2f x %.2f um" $die_width $die_height $slice_width $slice_height]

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
# Left to placement, the wire between the stations was repeated from the nearest rows, mostly in the
# channel, and ran along it. Placed here, each half of it is one straight M6 run over a slice.
set core_edge 1.08
set endcap_width 0.108
set west_flop_x [expr {$core_edge + $endcap_width}]
set east_flop_end [expr {$die_width - $core_edge - $endcap_width}]
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set spine_inverter_x [expr {$spine_x + $sram_width + $macro_halo + 1.0}]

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

# Room for the widest scan flop beside each station flop, since repair may still upsize a FIRM cell in place.
set flop_width [expr {[[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth] / double($dbu)}]
set inverter_master [[ord::get_db] findMaster INVx6_ASAP7_75t_L]
set bits 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pass_in_data\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set y [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
  set west [sink_of [$bterm getNet] D SDF*]
  set west_net [[$west findITerm QN] getNet]
  set inverter [sink_of $west_net A INV*]
  set east [sink_of [[$inverter findITerm Y] getNet] D SDF*]

  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$west_net getName] -buffer_name pass_drive
  set drive [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  $drive rename pass_drive_$bit
  $inverter swapMaster $inverter_master

  place_station_cell $west $west_flop_x $y
  place_station_cell $drive [expr {$west_flop_x + $flop_width}] $y
  place_station_cell $inverter [expr {$spine_inverter_x + ($bit % 10) * 1.08}] $y
  place_station_cell $east [expr {$east_flop_end - $flop_width}] $y

  # Repair must not repeat the two halves again. The flops and the driver stay touchable, since the scan
  # stitch connects to them and repair stops (RSZ-3006) at a don't-touch load.
  foreach object [list $inverter [[$inverter findITerm A] getNet] [[$inverter findITerm Y] getNet]] {
    $object setDoNotTouch 1
  }
  incr bits
}
puts [format "stations: %d bits, west flops from x %.3f um, inverters from x %.3f um in the spine" $bits $west_flop_x $spine_inverter_x]
