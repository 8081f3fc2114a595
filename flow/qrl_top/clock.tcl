# qrl_top clock tree from clk at the south end of the spine: one tree over the top's flops and clock
# gates, SRAMs on the register tree, and each slice on a buffer of its own off the clock port, timed so
# that its registers see the top's mean arrival

# Tree wires from M4 up to the top's last signal layer
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/lib/macro_clocks.tcl
set sram_clocks [detach_macro_clocks $block fakeregfile_128x64 {rclk wclk}]
set slice_clocks [detach_macro_clocks $block qrl_slice clk]

# Small leaf clusters keep the clock-pin slew low, and level balancing keeps the gated flops at the depth
# of the ungated ones.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 24 -balance_levels \
  -repair_clock_nets

attach_macro_clocks $block $sram_clocks $macro_halo
set_propagated_clock [all_clocks]

# Root buffer at the clock port
set clock_port [$block findBTerm clk]
set root_net [buffer_clock_port $block]

# Clock-pin slew
# A leaf whose register clock pins see more than the limit at SS is split in two when its loads lie apart,
# a twin of the buffer taking the half farther from it, and otherwise goes up one size. The ungated flops
# lie all over the die, and their leaves ran 137 ps on wires that no buffer size could drive. The limit
# keeps a margin below 60 ps for the routed wires.
set clock_slew_limit 50.0
set ladders {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

proc centroid {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc split_leaf {block driver index} {
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$middle - 1}]]
  set high [lrange $sorted $middle end]
  lassign [center_of $driver] driver_x driver_y
  lassign [centroid $low] low_x low_y
  lassign [centroid $high] high_x high_y
  set moved $high
  if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
    set moved $low
  }

  set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_$index]
  set twin_net [odb::dbNet_create $block clknet_leaf_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load $moved {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $twin_net
  }
  lassign [centroid $moved] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  return 1
}

set split 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set slow [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      set output [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set driver [$block findInst [get_full_name [get_cells -of_objects $output]]]
      if {$driver ne "NULL"} {
        dict set slow [$driver getName] $driver
      }
    }
  }
  set changed 0
  dict for {name driver} $slow {
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && [split_leaf $block $driver $split]} {
      incr split
      incr changed
      continue
    }
    foreach ladder $ladders {
      set step [lsearch $ladder $master]
      if {$step >= 0 && $step < [llength $ladder] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
        incr changed
      }
    }
  }
  puts "clock slew: round $round, [dict size $slow] drivers over $clock_slew_limit ps, $changed split or resized"
  if {!$changed} break
}

# Legalized before anything is measured on the tree. The legalizer moves clock gates out from under the
# tree's buffers, up to 48 um in the spine, and a gate's flops then came 86 ps earlier than measured.
detailed_placement -max_displacement {2000 400}

# Slice taps
# A slice's registers see the top's mean arrival when its clock pin gets the clock earlier by the mean
# latency of the slice's flops, which its views stage writes beside the Liberty. The Liberty's
# max_clock_tree_path is the latest flop (388 ps against a mean of about 230 ps in run 48's slice). Even
# the root buffer's output came too late for that (144 ps against 82.6 ps), so each slice gets a buffer on
# the clock port's own net, and a chain of buffers in front of the top's tree (or in front of the slices)
# takes up the difference.
set latency_file [file rootname [string map {CORNER SS} $::env(BLOCK_LIBS)]].latency
set file [open $latency_file]
if {![regexp -line {^mean_flop_latency ([-0-9.]+)$} [read $file] -> insertion]} {
  error "slice taps: no mean_flop_latency in $latency_file"
}
close $file

set port_net $root_net
set port_x [[$clock_port getBBox] xCenter]
set port_y [[$clock_port getBBox] yCenter]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# In front of the top's tree a delay buffer drives its roots from beside the port's root buffer. A BUFx4 at
# the first root drove the others back over the same wire, 70 ps a step.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

# Slice buffers beside their pins, fed by one trunk buffer halfway from the port. A buffer beside the port
# drove the 19 fF pin at the end of 120 um of wire at over 250 ps.
set pin_sum_x 0
set pin_sum_y 0
foreach entry $slice_clocks {
  set pin_box [[lindex $entry 0] getBBox]
  incr pin_sum_x [$pin_box xCenter]
  incr pin_sum_y [$pin_box yCenter]
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_slice_trunk]
set trunk_net [odb::dbNet_create $block clknet_slice_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {($port_x + $pin_sum_x / [llength $slice_clocks]) / 2}] \
  [expr {($port_y + $pin_sum_y / [llength $slice_clocks]) / 2}]
$trunk setPlacementStatus PLACED

set slice_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set slice_pins {}
set index 0
foreach entry $slice_clocks {
  lassign $entry iterm net_name
  set buffer [odb::dbInst_create $block $slice_master clkbuf_slice_$index]
  set net [odb::dbNet_create $block clknet_slice_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  if {[$pin_box xCenter] - [$box xMin] < [$box xMax] - [$pin_box xCenter]} {
    set x [expr {[$box xMin] - $halo - [$slice_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  lappend slice_pins "[[$iterm getInst] getName]/clk"
  incr index
}

# Mean arrival of the top's registers and the slices' pins, at SS
proc clock_offset {slice_pins insertion} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {qrl_slice fakeregfile_128x64}} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / max(1, $count)}]
  set slice_sum 0.0
  foreach pin $slice_pins {
    set slice_sum [expr {$slice_sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set slice_arrival [expr {$slice_sum / [llength $slice_pins]}]
  return [list $mean $slice_arrival [expr {$mean - $insertion - $slice_arrival}]]
}

# Delay chain: one buffer at a time, in front of the root (the slices come too late) or in front of the
# slice buffers (they come too early), while the offset shrinks. The last buffer goes again if it made
# the offset worse.
proc add_delay {block master source_net side index} {
  set buffer [odb::dbInst_create $block $master clkbuf_delay_$index]
  set net [odb::dbNet_create $block clknet_delay_$index]
  $net setSigType CLOCK
  set moved {}
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    if {($side eq "slices") == [string match clkbuf_slice_* [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  lassign [center_of [[lindex $moved 0] getInst]] x y
  if {$side eq "top"} {
    lassign [center_of [[$source_net getFirstOutput] getInst]] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $moved]
}

lassign [clock_offset $slice_pins $insertion] mean slice_arrival offset
puts [format "slice taps: mean %.1f ps, slices at %.1f ps against %.1f (mean less %.1f)" \
  $mean $slice_arrival [expr {$mean - $insertion}] $insertion]
set side [expr {$offset > 0 ? "slices" : "top"}]
set chain_net $port_net
set kept 0
for {set index 0} {$index < 12} {incr index} {
  lassign [add_delay $block [expr {$side eq "top" ? $root_master : $delay_master}] $chain_net $side $index] buffer net moved
  lassign [clock_offset $slice_pins $insertion] mean slice_arrival next
  if {abs($next) >= abs($offset)} {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $chain_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lassign [clock_offset $slice_pins $insertion] mean slice_arrival offset
    break
  }
  set flipped [expr {$offset * $next < 0}]
  set chain_net $net
  set offset $next
  incr kept
  if {$flipped} break
}
puts [format "slice taps: %d delay buffers before the %s, slices at %.1f ps against %.1f (mean %.1f)" \
  $kept $side $slice_arrival [expr {$mean - $insertion}] $mean]

# Slice tap trim
# A whole delay buffer is a coarse step, and repair moves the top's mean afterwards. In run 106 one BUFx4
# took the slices from 21.2 ps early to 11.6 ps late, and after repair they stood 17 ps late. The slices'
# registers are most of the flat design's registers, so the top's port registers then sit that much
# earlier against the flat mean than against the top's own. The delay buffers, and then the slice buffers,
# each take the size that brings the slices nearest the top's mean.
set tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc trim_slice_taps {block pass} {
  foreach pattern {clkbuf_delay_* {clkbuf_slice_[0-9]*}} {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
    if {![llength $members]} continue
    set best ""
    foreach size $::tap_sizes {
      set master [[ord::get_db] findMaster $size]
      foreach inst $members {
        $inst swapMaster $master
      }
      lassign [clock_offset $::slice_pins $::insertion] mean slice_arrival offset
      if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
        set best [list $master $offset]
      }
    }
    foreach inst $members {
      $inst swapMaster [lindex $best 0]
    }
    puts [format "slice taps, pass %d: %d buffers %s to %s, slices %.1f ps from the top's mean" \
      $pass [llength $members] $pattern [[lindex $best 0] getName] [expr {-[lindex $best 1]}]]
  }
}

# Port registers
# Port budgets count from the registers' mean arrival, so every port register must sit within the 56 ps
# window around it. CTS balances each clock gate's subtree on its own, and in run 54 the intake's 64
# write-data registers (all behind one gate) came 80 to 133 ps early while the egress valid registers,
# on a leaf at the end of a long wire, came 78 ps late. An early gate gets delay buffers in front of its
# clock pin until its port registers' mean is near the mean of all registers, and late registers move
# onto a buffer of their own, one level further up their branch of the tree. Every step is measured on a
# legal placement with the clock gates held where they are: the legalizer had moved gates by up to 48 um
# and made their flops 86 ps earlier than measured. cts.tcl runs the alignment again after repair, which
# resizes clock gates on their enable paths.
set port_skew_target 20.0
# With align_all_gates, every clock gate's flops, not only the port registers, are brought near the mean.
set align_all_gates 1

# The west passing-bus station captures pass_in_data, whose minimum input delay is 0. A path from an input
# gets no credit for the tree it shares with the reference register, so at SS its hold check pays the 5%
# OCV on both clock paths, about 45 ps. The station's clock gate therefore gets no delay buffers, and its
# registers stay early in the window. In run 61 two such buffers put them 38 ps after the reference at SS,
# and the ECO then hung a hold cell on every bit at the far end of its west piece (13 slew pins).
set undelayed_gates {u_pass_west.*}

proc undelayed {gate} {
  foreach pattern $::undelayed_gates {
    if {[string match $pattern [$gate getName]]} {
      return 1
    }
  }
  return 0
}

proc register_mean {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {qrl_slice fakeregfile_128x64}} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

proc legalize_tree {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc clock_arrival {inst} {
  return [get_property [dict get $::clock_pins [$inst getName]] arrival_max_rise]
}

proc group_offset {group mean} {
  return [expr {[tcl::mathop::+ {*}[lmap inst $group {clock_arrival $inst}]] / [llength $group] - $mean}]
}

# The clock gate above a register, if its clock net comes from one through buffers only
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Delay buffers in front of a clock gate, one at a time, until its group's mean is near the mean of all
# registers. Returns the buffers kept and the group's offset.
proc delay_gate {block gate group pass} {
  global port_skew_target
  set mean [register_mean]
  set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set offset [group_offset $group $mean]
  set added 0
  while {$offset < -$port_skew_target / 2 && $added < 12} {
    set clock_pin [$gate findITerm CLK]
    set source_net [$clock_pin getNet]
    set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_gate_delay_*]]
    set buffer [odb::dbInst_create $block $gate_master clkbuf_gate_delay_${pass}_$index]
    set net [odb::dbNet_create $block clknet_gate_delay_${pass}_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    lassign [center_of $gate] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    legalize_tree $block
    set mean [register_mean]
    set next [group_offset $group $mean]
    # One buffer too many is taken out again
    if {abs($next) > abs($offset)} {
      $clock_pin disconnect
      $clock_pin connect $source_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr added -1
      set mean [register_mean]
      break
    }
    set offset $next
  }
  return [list $added $offset]
}

# Registers clocked through a buffer, down through the buffers below it
proc registers_below {buffer} {
  set found {}
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::clock_pins [$inst getName]]} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[registers_below $inst]
    }
  }
  return $found
}

proc align_port_registers {block pass} {
  global port_skew_target

  # Clock pins by database name, which escapes the brackets that timing names leave bare
  set ::clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set ::clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }

  set port_pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path startpoint]
  }
  set registers [dict create]
  foreach pin $port_pins {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {![dict exists $::clock_pins [$inst getName]] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    dict set registers [$inst getName] $inst
  }
  set mean [register_mean]
  puts [format "port registers, pass %d: %d, mean arrival of all registers %.1f ps" $pass [dict size $registers] $mean]

  # Every clock gate's flops
  if {$::align_all_gates} {
    set gated [dict create]
    dict for {name pin} $::clock_pins {
      set inst [[ord::get_db_block] findInst $name]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      set gate [gate_above $inst]
      if {$gate ne "NULL"} {
        dict lappend gated [$gate getName] $inst
      }
    }
    dict for {gate_name group} $gated {
      if {[undelayed [$block findInst $gate_name]]} continue
      if {[group_offset $group $mean] < -$port_skew_target} {
        lassign [delay_gate $block [$block findInst $gate_name] $group $pass] added offset
        puts [format "gates, pass %d: gate %s, %d registers, %d delay buffers, mean offset %.1f ps" \
          $pass $gate_name [llength $group] $added $offset]
        set mean [register_mean]
      }
    }
  }

  # Early gates
  set early_gates {}
  dict for {name inst} $registers {
    if {[clock_arrival $inst] < $mean - $port_skew_target} {
      set gate [gate_above $inst]
      if {$gate ne "NULL" && $gate ni $early_gates && ![undelayed $gate]} {
        lappend early_gates $gate
      }
    }
  }
  foreach gate $early_gates {
    set group {}
    dict for {name inst} $registers {
      if {[gate_above $inst] eq $gate} {
        lappend group $inst
      }
    }
    lassign [delay_gate $block $gate $group $pass] added offset
    puts [format "port registers, pass %d: gate %s, %d port registers, %d delay buffers, mean offset %.1f ps" \
      $pass [$gate getName] [llength $group] $added $offset]
  }

  set mean [register_mean]

  # Late registers, grouped by their leaf buffer
  set late_leaves [dict create]
  dict for {name inst} $registers {
    if {[clock_arrival $inst] > $mean + $port_skew_target} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend late_leaves [[$driver getInst] getName] $inst
      }
    }
  }
  set port_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  dict for {leaf_name members} $late_leaves {
    set leaf [$block findInst $leaf_name]
    set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_port_*]]
    set buffer [odb::dbInst_create $block $port_master clkbuf_port_${pass}_$index]
    set net [odb::dbNet_create $block clknet_port_${pass}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    lassign [centroid [lmap inst $members {center_of $inst}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Up the branch through buffers, one level at a time, while the group's latest register stays late.
    # A level that takes the earliest register out of the window on the other side is given back.
    set source [$leaf findITerm A]
    set levels 0
    while {1} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$source getNet]
      incr levels
      set mean [register_mean]
      set latest [tcl::mathfunc::max {*}[lmap inst $members {clock_arrival $inst}]]
      set earliest [tcl::mathfunc::min {*}[lmap inst $members {clock_arrival $inst}]]
      if {$earliest < $mean - $port_skew_target && $levels > 1} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$previous getNet]
        incr levels -1
        break
      }
      if {$latest <= $mean + $port_skew_target / 2} break
      set previous $source
      set upper [[$source getNet] getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]] || $levels >= 4} break
      set source [[$upper getInst] findITerm A]
    }
    legalize_tree $block
    set mean [register_mean]
    set latest [tcl::mathfunc::max {*}[lmap inst $members {clock_arrival $inst}]]
    set earliest [tcl::mathfunc::min {*}[lmap inst $members {clock_arrival $inst}]]
    puts [format "port registers, pass %d: %d late registers of %s on %s, %d levels up, %.1f to %.1f ps from the mean" \
      $pass [llength $members] $leaf_name [$buffer getName] $levels [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  }

  # Early leaves
  # A gate's group can sit near the mean while one of its leaves comes early: run 106's pass_mid_data[0]
  # came 42.1 ps before the mean after the tree, and the routed wires and the slices' offset add to that in
  # the flat run. Such a leaf gets a delay buffer in front of it, kept only where its earliest register
  # gains and the latest register below it stays within twice the target. The west station's leaves are taken
  # too: the hold that this costs pass_in_data is repaired ahead of the pin buffers, where the pieces keep
  # their wires (flow/lib/eco.tcl).
  set mean [register_mean]
  set early_leaves {}
  dict for {name inst} $registers {
    if {[clock_arrival $inst] < $mean - 1.5 * $port_skew_target} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
          [$driver getInst] ni $early_leaves} {
        lappend early_leaves [$driver getInst]
      }
    }
  }
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach leaf $early_leaves {
    set sinks [registers_below $leaf]
    if {![llength $sinks]} continue
    set before [expr {[tcl::mathfunc::min {*}[lmap inst $sinks {clock_arrival $inst}]] - $mean}]

    set input [$leaf findITerm A]
    set source_net [$input getNet]
    if {$source_net eq "NULL"} continue
    set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_leaf_delay_*]]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_delay_${pass}_$index]
    set net [odb::dbNet_create $block clknet_leaf_delay_${pass}_$index]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    lassign [center_of $leaf] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set next_mean [register_mean]
    set earliest [expr {[tcl::mathfunc::min {*}[lmap inst $sinks {clock_arrival $inst}]] - $next_mean}]
    set latest [expr {[tcl::mathfunc::max {*}[lmap inst $sinks {clock_arrival $inst}]] - $next_mean}]
    if {$earliest <= $before || $latest > 2 * $port_skew_target} {
      $input disconnect
      $input connect $source_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      puts [format "port registers, pass %d: leaf %s left early at %.1f ps" $pass [$leaf getName] $before]
    } else {
      set mean $next_mean
      puts [format "port registers, pass %d: leaf %s delayed, its registers %.1f to %.1f ps from the mean (was %.1f)" \
        $pass [$leaf getName] $earliest $latest $before]
    }
  }
  legalize_tree $block

  set mean [register_mean]
  set outside 0
  set worst 0.0
  dict for {name inst} $registers {
    set offset [expr {[clock_arrival $inst] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > 40.0} {
      incr outside
    }
  }
  puts [format "port registers, pass %d: %d more than 40 ps from the mean, worst %.1f ps" $pass $outside $worst]

  # The swaps leave the estimate stale, and the repair that follows pass 2 stops on it (EST-0104).
  trim_slice_taps $block $pass
  legalize_tree $block
  estimate_parasitics -placement
}

align_port_registers $block 1

# The tree's wire buffers can land in a full strip, beyond the default reach of the stage's legalization
# that follows (DPL-0036 on wire3851), so the tree is legalized here with the placement stage's reach.
detailed_placement -max_displacement {2000 400}

# Hold repair needs more than the default budget of buffers, since the passing bus and the ports start
# from a minimum input delay of 0.
set hold_buffer_percent 50
