# qrl_slice floorplan: pool pair at the far (west) edge, state-bank pair and wheel toward the pins on the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Outline fixed at RTL freeze, the core snapped inside it to sites and rows. The start utilization that
# this gives on the current netlist is printed, and the targets check holds it to 52% within a point.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {floor(([lindex $outline 0] - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(([lindex $outline 1] - 2 * $core_margin) / $row_height) * $row_height}]
set tap_area [expr {($core_height / $row_height) * ($core_width / 12.5 + 2) * 0.108 * $row_height}]
puts [format "start utilization %.1f%% with taps" [expr {100.0 * ($cell_area + $tap_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "outline: cells and macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# Macro columns, west to east. MY puts a macro's pin edge east, R0 west.
set pool [macros_of $block fakeram_256x64]
set banks [macros_of $block fakeregfile_128x64]
set wheel [macros_of $block fakeram7_256x32]
if {[llength $pool] != 4 || [llength $banks] != 4 || [llength $wheel] != 1} {
  error "floorplan: expected 4 pool, 4 bank and 1 wheel macros, found [llength $pool], [llength $banks], [llength $wheel]"
}
set pool_width 16.72
set bank_width 8.36
set wheel_width 8.36
set bottom $core_margin
set top [expr {$core_margin + $core_height}]

# Logic between the pairs and beside the pins shares what is left, 40 and 60 percent.
set fixed [expr {2 * $pool_width + $pool_channel + 2 * $bank_width + $state_channel + $wheel_channel + $wheel_width}]
set spare [expr {$core_width - $fixed}]
if {$spare < 20} {
  error "floorplan: core of $core_width um leaves $spare um beside the macro columns"
}

set pool_west $core_margin
set pool_east [snap [expr {$pool_west + $pool_width + $pool_channel}] $site_width]
# A register file's M4 pins are 0.024 um squares on its edge, its obstruction starts 0.1 um in and M5 is
# closed from 0.048 um in (block_pin_gaps), so a pin's only way up is the M5 track through its square. Each
# bank column therefore takes the site, within four of the planned one, that puts an M5 track (0.012 um
# plus a multiple of 0.048 um) nearest the pins' centre line. With the track 0.006 um off the squares' west
# side, detailed routing stopped at shorts on the pins of the north-east bank (run 97).
proc pin_track_site {x orientation width} {
  set best $x
  set best_off 1.0
  foreach k {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {$x + $k * 0.054}]
    set centre [expr {$orientation eq "MY" ? $candidate + $width - 0.012 : $candidate + 0.012}]
    set phase [expr {fmod($centre - 0.012 + 1000 * 0.048, 0.048)}]
    set off [expr {min($phase, 0.048 - $phase)}]
    if {$off < $best_off - 1e-6} {
      set best $candidate
      set best_off $off
    }
  }
  puts [format "pin tracks: %s column at %.3f um, pin centres %.3f um off an M5 track" $orientation $best $best_off]
  return [expr {round($best * 1000) / 1000.0}]
}

set bank_west [pin_track_site [snap [expr {$pool_east + $pool_width + 0.4 * $spare}] $site_width] MY $bank_width]
set bank_east [pin_track_site [snap [expr {$bank_west + $bank_width + $state_channel}] $site_width] R0 $bank_width]
set wheel_x [snap [expr {$bank_east + $bank_width + $wheel_channel}] $site_width]

proc stack {names x orientation bottom top height} {
  set low [snap $bottom 0.27]
  set high [snap [expr {$top - $height}] 0.27]
  if {$high > $top - $height} {
    set high [expr {$high - 0.27}]
  }
  place_macro -macro_name [lindex $names 0] -location [list $x $low] -orientation $orientation
  place_macro -macro_name [lindex $names 1] -location [list $x $high] -orientation $orientation
}

# Pool pair, pins facing the pool channel
stack [lrange $pool 0 1] $pool_west MY $bottom $top 42.0
stack [lrange $pool 2 3] $pool_east R0 $bottom $top 42.0

# State-bank pair around the arrival pipeline. The banks stand off the core's north and south edges: the
# logic on either side of a column, mostly the profile read muxes, is wired across it, and with the banks
# flush to the edges the only east-west way past a column was the gap between its two banks.
set bank_bottom [expr {$bottom + $bank_edge_gap}]
set bank_top [expr {$top - $bank_edge_gap}]
stack [lrange $banks 0 1] $bank_west MY $bank_bottom $bank_top 33.6
stack [lrange $banks 2 3] $bank_east R0 $bank_bottom $bank_top 33.6

# Wheel beside the banks, pins toward the state channel's east neighbour
set wheel_y [snap [expr {$bottom + ($core_height - 42.0) / 2}] $row_height]
place_macro -macro_name [lindex $wheel 0] -location [list $wheel_x $wheel_y] -orientation R0

# Halos as hard blockages, so that global placement keeps out as well as the cut rows
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $pool $banks $wheel] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
block_pin_gaps $block

# Pins on the spine edge in the order of the pin-order file, spread over the edge
set ports {}
set order_file [open [file join [file dirname [info script]] pin_order.txt]]
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $line} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $line} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pin order: $line matches no port"
  }
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
}
close $order_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $ports} {
    error "pin order: port [$bterm getName] is missing from pin_order.txt"
  }
}

set track_pitch 0.048
set pitch [expr {floor(($core_height - 2.0) / [llength $ports] / $track_pitch) * $track_pitch}]
set pin_y [expr {$core_margin + $core_height - 1.0 - 0.012}]
set pin_y [expr {floor($pin_y / $track_pitch) * $track_pitch + 0.012}]
foreach name $ports {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width $pin_y] -pin_size {0.2 0.024} -force_to_die_boundary
  set pin_y [expr {$pin_y - $pitch}]
}
puts "pins: [llength $ports] on $pin_layer, east edge, pitch $pitch um"

# Routing keep-outs over the core margin on the north, south and west edges. The top routes its channels
# and the spine along those edges, and without them the routed slice left wires up to 0.04 um from its
# outline, so its final abstract blocked 1 um of every channel on M2 to M5 (run 51). The east margin
# carries the pins and stays open. The keep-outs end 0.03 um short of the edge rows' rails.
set keep_out [expr {round(($core_margin - 0.05) * $dbu)}]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach layer_name {M2 M3 M4 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 0 [$core_box xMax] $keep_out
  odb::dbObstruction_create $block $layer 0 [expr {[$die_box yMax] - $keep_out}] [$core_box xMax] [$die_box yMax]
  odb::dbObstruction_create $block $layer 0 $keep_out $keep_out [expr {[$die_box yMax] - $keep_out}]
}
