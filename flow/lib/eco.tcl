# ECO on the routed database: repair against the extracted wires, then route only the nets the repair changed.
# ECO_FROM names the routed stage it starts from (5_route unless set) and ECO_STAGE the stage it writes
# (5_eco unless set). ECO_REPAIRS lists the repairs, of design, setup and hold (all three unless set), and
# ECO_SLEW_MARGIN, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN set their margins (30%, 10 ps and 6 ps unless set).
# Setup is repaired by threshold voltage alone. ECO_UNBUFFER_MARGIN, where
# set, takes out spare hold buffers on paths within that many ps of missing setup, and ECO_HOLD_ROUNDS (1 unless
# set) repeats the hold repair on the extracted wires of the nets it left unchanged.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set from [env_or ECO_FROM 5_route]
set stage [env_or ECO_STAGE 5_eco]
set repairs [env_or ECO_REPAIRS {design setup hold}]
source flow/lib/util.tcl
source flow/lib/extract.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/$from.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/lib/rc.tcl
set_placement_padding -global -left $cell_padding -right $cell_padding
set block [ord::get_db_block]

# The global route's layers and adjustments, which the routed database does not keep
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05

# Parasitics of the routed wires, extracted in a session of its own. Extraction re-encodes every wire it
# reads and drops the router's patches (61,192 of them on the slice), so the wires this session keeps
# must never pass through it. Kept after an in-session extraction, they gave the router 592,359
# violations in its first pass.
exec openroad -no_init -exit /dev/stdin >@ stdout 2>@ stderr << "
  source flow/lib/extract.tcl
  read_db $build/$from.odb
  extract_routed $platform
  write_spef $build/${stage}_routed.spef
"
foreach scene $corners {
  read_spef -corner $scene $build/${stage}_routed.spef
}

# The constraints are read again over the extracted wires, since the port budgets' reference register is
# chosen when they are read. Chosen on the unextracted database, the slice's reference stood a few ps off
# the routed mean, and run 105's hold repair met arr_data[53] to head_data[53] by 2.8 ps at FF where sign-off
# found -0.2 ps. A level with budgets for its blocks (the top) then sets them for repair.
read_sdc constraints/${design}_func.sdc
if {[file exists flow/$design/budgets.tcl]} {
  source flow/$design/budgets.tcl
}

# Timing and limits at SS and FF, before and after
proc report_eco {build stage when} {
  report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {input_pin slew cap fanout} -digits 1 > $build/${stage}_$when.setup.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $build/${stage}_$when.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_$when.electrical.txt
  report_corner_slack
  puts [format "eco %s: %d slew, %d capacitance, %d fanout violations" $when [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_eco $build $stage before

# A load over the slew limit on a buffered net moves to the copy of the same signal whose buffer is nearest,
# where that buffer is less than half as far as its own. repair_design passed over such a load: run 73's
# cloned clock gate at the west edge took its scan enable from a buffer in the spine, 177 um away (333.8 ps),
# while other buffers of the same scan-enable tree drove flops beside it.
proc tree_root {net} {
  set seen 0
  while {[incr seen] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Worst slew at a net's loads on the wires read so far
proc worst_load_slew {net} {
  set timed [get_nets -quiet [$net getName]]
  if {$timed eq ""} {
    error "eco: no net [$net getName] in the timer"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $timed -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A load over the slew limit on a buffer moves to another buffer of the same signal that stands at less than
# half the distance. The other buffer must have slew to spare at its own loads on the routed wires (at most
# 80% of the limit): in run 103 three loads moved onto _07685_, a BUFx2 already driving 39 fF to loads 38 um
# west, and after the route four of its loads had 536 ps at SS.
proc move_far_loads {block limit} {
  set roots [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    dict lappend roots [[tree_root $net] getName] $net
  }
  set far {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    lappend far [list $pin $iterm $net [[tree_root $net] getName]]
  }
  set moved 0
  foreach entry $far {
    lassign $entry pin iterm net root
    lassign [center_of [$iterm getInst]] x y
    lassign [center_of [[$net getFirstOutput] getInst]] dx dy
    set own [expr {abs($x - $dx) + abs($y - $dy)}]
    set best ""
    set distance $own
    foreach other [dict get $roots $root] {
      if {$other eq $net || [worst_load_slew $other] > 0.8 * $limit} continue
      lassign [center_of [[$other getFirstOutput] getInst]] ox oy
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$d < $distance} {
        set best $other
        set distance $d
      }
    }
    if {$best ne "" && $distance < $own / 2} {
      set target [get_nets -quiet [$best getName]]
      if {$target eq ""} {
        error "eco: no net [$best getName] in the timer"
      }
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $target $pin
      puts [format "eco: %s/%s moved from %s to %s, its buffer %.1f um away instead of %.1f um" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$net getName] [$best getName] [expr {$distance / 1000.0}] [expr {$own / 1000.0}]]
      incr moved
    }
  }
  puts "eco: $moved far loads moved to a nearer copy of their signal"
}

# A don't-touch net with a load over the slew limit loses its wire, so that the router makes it again. Repair
# may not buffer it, and its wire is what sets its slew: in run 73 the top's west passing-bus piece of bit 293
# ran 183 um on M1 to M5 alone (41 fF, 353.2 ps at its far end), where the other pieces use M6 and M7.
proc reroute_slow_kept_nets {block limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $nets] don't-touch nets over the slew limit to be routed again"
}

# Loads over the slew limit less the margin that repair_design left, on nets whose wire sets their slew, get
# buffers of their own. repair_design places buffers on its own Steiner estimate of the wire and passes over
# such nets: in run 76 it counted three nets of the slice and changed none, leaving six loads of _07572_ at up
# to 334 ps (a BUFx3 driving ten loads across state bank 3's column, six of them 45 um west).
#
# The slow loads are grouped by distance, and a group of several loads gets its buffer at its own centre,
# where the buffer's wires stay short. In run 104 one buffer halfway between the driver and the centre of all
# slow loads of _07676_ sat between the two north state banks and drove loads on both sides of them: the
# router took its new net 303 um round through the bank channel, and its far loads came to 672 ps at SS (the
# driver's BUFx2 had reached them at 356 ps on the old net's branches). The wire that still crosses a
# column is then the driver's, so a small driving buffer is sized up. A single far load gets its buffer
# halfway to the driver, as a repeater on its wire. A don't-touch net is opened for the insertion and both
# halves are don't-touch again: the top's west passing-bus piece of bit 293 ran 183 um at 40.8 fF to 353 ps
# at its far end in runs 73 and 75, where the strongest driver gave 324.9 ps.
proc load_groups {entries reach} {
  set groups {}
  foreach entry $entries {
    lassign [center_of [[lindex $entry 0] getInst]] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [center_of [[lindex $member 0] getInst]] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [lappend rest [lappend joined $entry]]
  }
  return $groups
}

proc buffer_slow_loads {block limit buffer} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend groups [$net getName] [list $iterm $pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set sized 0
  dict for {name entries} $groups {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    # A tie cell's net is a constant, and a net with many slow loads is a drive problem, not a wire's: on
    # the top, a TIEHI drives 256 write-mask pins of the intake's register files.
    if {[string match TIE* [[$driver getMaster] getName]] || [llength $entries] > 16} {
      puts "eco: $name left as it is, [llength $entries] slow loads driven by [[$driver getMaster] getName]"
      continue
    }
    lassign [center_of $driver] dx dy
    set kept [$net isDoNotTouch]
    set target [get_nets -quiet $name]
    if {$target eq ""} {
      error "eco: no net $name in the timer"
    }
    foreach iterms [load_groups $entries [expr {15 * $dbu}]] {
      set sx 0
      set sy 0
      set pins {}
      foreach entry $iterms {
        lassign $entry iterm pin
        lassign [center_of [$iterm getInst]] x y
        incr sx $x
        incr sy $y
        lappend pins $pin
      }
      set n [llength $iterms]
      set x [expr {$sx / $n}]
      set y [expr {$sy / $n}]
      if {$n == 1} {
        set x [expr {($dx + $x) / 2}]
        set y [expr {($dy + $y) / 2}]
      }
      $net setDoNotTouch 0
      set loads_net [[[lindex $iterms 0 0] getNet] getName]
      # A don't-touch load, such as a passing-bus pin buffer, is opened for the insertion as well: the
      # resizer refuses to buffer ahead of it (RSZ-3017 on the top's pass_out_buffer_514 in run 103).
      set kept_loads {}
      foreach entry $iterms {
        set load [[lindex $entry 0] getInst]
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend kept_loads $load
        }
      }
      insert_buffer -buffer_cell $buffer -net $target -load_pins $pins -buffer_name slew_buffer_$added
      foreach load $kept_loads {
        $load setDoNotTouch 1
      }
      set new_net [[lindex $iterms 0 0] getNet]
      set inst NULL
      if {$new_net ne "NULL" && [$new_net getName] ne $loads_net && [$new_net getFirstOutput] ne "NULL"} {
        set inst [[$new_net getFirstOutput] getInst]
      }
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $buffer} {
        error "eco: no buffer inserted on $name"
      }
      puts "eco: [$inst getName] inserted on $name"
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$kept} {
        $net setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
      }
      puts [format "eco: %s gets a buffer at (%.1f, %.1f) um for %d loads over the slew limit" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n]
      incr added
    }

    set master [[$driver getMaster] getName]
    if {![$driver isDoNotTouch] && [regsub {^BUFx[234]f?_} $master {BUFx6f_} stronger]} {
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      puts "eco: [$driver getName] on $name from $master to $stronger"
      incr sized
    }
  }
  puts "eco: $added buffers for loads over the slew limit, $sized drivers sized up"
}

# Hold buffers on a path that comes within the margin of missing setup come out where the hold slack through
# them, at every corner, exceeds their own delay at the fast corner by the hold margin. Earlier hold repairs put
# them at a register's pin or at a driver, where they delay every path through it: in run 87b the tenant
# stage's bank write enable missed setup by 5.3 ps at SS behind four of them, with 41.3 ps of hold slack left
# through them at FF.
proc remove_spare_hold_buffers {block setup_margin hold_margin} {
  set refused [dict create]
  set removed 0
  while {$removed < 500} {
    # Pin names first: a query that times hold frees the path objects.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $setup_margin] {
      lappend paths [list [get_full_name [$path_end pin]] [$path_end slack] \
        [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    }
    set found ""
    foreach path $paths {
      lassign $path endpoint slack pins
      foreach pin $pins {
        if {![regexp {^(hold[0-9]+)/A$} $pin -> name] || [dict exists $refused $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUFx* [[$inst getMaster] getName]]} continue
        set spare [get_property [get_pins $name/Y] slack_min]
        if {![string is double -strict $spare]} continue
        set delay 0.0
        foreach edge {rise fall} {
          set input [get_property [get_pins $name/A] arrival_min_$edge]
          set output [get_property [get_pins $name/Y] arrival_min_$edge]
          if {[string is double -strict $input] && [string is double -strict $output]} {
            set delay [expr {max($delay, $output - $input)}]
          }
        }
        if {$spare - $delay < $hold_margin} {
          dict set refused $name 1
          continue
        }
        set found [list $name $spare $delay $endpoint $slack]
        break
      }
      if {$found ne ""} break
    }
    if {$found eq ""} break

    lassign $found name spare delay endpoint slack
    set count [llength [$block getInsts]]
    remove_buffers $name
    set left [llength [$block getInsts]]
    if {$left < $count - 1} {
      error "eco: removing $name took [expr {$count - $left}] cells"
    }
    if {$left == $count} {
      puts "eco: $name kept, the resizer would not remove it"
      dict set refused $name 1
      continue
    }
    # remove_buffers leaves required times stale on the merged net's fanout (-1,426 ps of setup slack at
    # a register that meets by 124.6 ps), and the repairs below go by them, so timing is updated in full.
    sta::find_timing_cmd 1
    puts [format "eco: %s removed from the path to %s (setup %s), %.1f ps of hold slack through it, %.1f ps its delay" \
      $name $endpoint [sta::format_time $slack 1] $spare $delay]
    incr removed
  }
  puts "eco: $removed hold buffers removed from paths within $setup_margin ps of missing setup"
}

# Hold repair puts its delay cells for a passing-bus piece at the head of the piece, which changes the
# piece's 180 um net, and the incremental route then left six such pieces at up to 557 ps of slew in run 93.
# The new cells go ahead of the piece's pin buffer at the west edge instead, where they delay the same path,
# so that the piece keeps its pins and its wire, and only the short net from the port is routed again.
proc keep_pass_piece_wires {block masters} {
  set pieces 0
  foreach net [$block getNets] {
    if {![string match pass_in_wire_* [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    set added {}
    set end ""
    set current $net
    while {1} {
      set loads {}
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      if {[dict exists $masters [$inst getName]] || ![regexp {^hold[0-9]+$} [$inst getName]]} {
        set end $iterm
        break
      }
      lappend added $inst
      set current [[$inst findITerm Y] getNet]
    }
    if {$end eq "" || ![llength $added]} continue

    # The piece, its pin buffer and the port's net are don't-touch against other repairs.
    set input [$driver findITerm A]
    set port [$input getNet]
    set nets [list $net $port]
    foreach inst $added {
      lappend nets [[$inst findITerm Y] getNet]
    }
    set kept [lmap item $nets {$item isDoNotTouch}]
    set kept_driver [$driver isDoNotTouch]
    foreach item $nets {
      $item setDoNotTouch 0
    }
    $driver setDoNotTouch 0

    foreach inst $added {
      [$inst findITerm A] disconnect
    }
    $input disconnect
    $end disconnect
    set previous $port
    lassign [center_of $driver] x y
    foreach inst $added {
      [$inst findITerm A] connect $previous
      set previous [[$inst findITerm Y] getNet]
      $inst setLocation $x $y
    }
    $input connect $previous
    $end connect $net

    foreach item $nets flag $kept {
      $item setDoNotTouch $flag
    }
    $driver setDoNotTouch $kept_driver
    incr pieces
  }
  puts "eco: $pieces passing-bus pieces keep their wire, with the new delay cells ahead of their pin buffers"
}

# Delay cells that stand ahead of a passing-bus pin buffer drive only that don't-touch buffer. Hold repair
# that picks such a cell's output finds no load that it may buffer and stops: on the top's routed database a
# second hold round ended with RSZ-3009 on hold8380/Y, a cell that the first round had moved there. Their
# nets are held don't-touch for the repair, which then delays the path at the piece's head, and the new
# cells are moved ahead of the pin buffer as in the first round.
proc hold_pin_buffer_inputs {block} {
  set held {}
  foreach net [$block getNets] {
    if {![string match pass_in_wire_* [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    if {![$driver isDoNotTouch]} continue
    set current [[$driver findITerm A] getNet]
    while {$current ne "NULL"} {
      set source [$current getFirstOutput]
      if {$source eq "NULL" || ![regexp {^hold[0-9]+$} [[$source getInst] getName]]} break
      if {![$current isDoNotTouch]} {
        $current setDoNotTouch 1
        lappend held $current
      }
      set current [[[$source getInst] findITerm A] getNet]
    }
  }
  puts "eco: [llength $held] nets from delay cells ahead of passing-bus pin buffers held for hold repair"
  return $held
}

# Cells that changed only their threshold-voltage flavor are taken as unchanged, with their nets, so that
# those nets keep their wires and the cells stay in place.
proc flavor_free {text} {
  regsub -all {_ASAP7_75t_SL\M} $text {_ASAP7_75t_L}
}

proc keep_flavor_swaps {block before_name masters_name} {
  upvar $before_name before $masters_name masters
  set nets [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq $master ||
        [flavor_free [dict get $masters $name]] ne [flavor_free $master]} continue
    dict set masters $name $master
    incr swapped
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set kept 0
  dict for {name net} $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    set pins [lsort $pins]
    if {[dict exists $before $name] && [flavor_free [dict get $before $name]] eq [flavor_free $pins]} {
      dict set before $name $pins
      incr kept
    }
  }
  puts "eco: $swapped cells took a faster flavor, $kept of their nets keep their wires"
}

# Extracted parasitics again on every net that the repairs left as it was, with placement estimates on the
# others where the session estimates. The resizer drops the parasitics of each net that it tries a buffer on
# and leaves them changed when it takes the buffer back.
proc restore_extracted_parasitics {block before spef corners estimate} {
  set changed {}
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set list [file rootname $spef].changed
  set channel [open $list w]
  puts $channel [join $changed "\n"]
  close $channel
  set kept [file rootname $spef]_kept.spef
  puts [exec python3 scripts/spef_drop_nets.py $spef $list $kept]
  if {$estimate} {
    estimate_parasitics -placement
  }

  # Coupling to the wires of removed or changed nets is left out.
  suppress_message STA 1648
  suppress_message STA 1650
  foreach scene $corners {
    read_spef -corner $scene $kept
  }
  unsuppress_message STA 1648
  unsuppress_message STA 1650
  puts "eco: extracted parasitics read again on all but [llength $changed] changed nets"
}

# On the slice, M5 is closed over the register files' pin gaps, and nets routed into a gap lose their
# wires with the changed ones (the obstruction is made at the slice's floorplan; a database routed before
# it gets it here).
set gap_nets {}
if {$design eq "qrl_slice"} {
  set gap_nets [nets_in_rects $block [block_pin_gaps $block]]
  puts "eco: [llength $gap_nets] nets routed into a register file pin gap"
}

# Cell choice for the repairs: SLVT beside LVT. Registers and clock gates keep their cells. A resized flop
# takes its clock, scan-enable and scan-in nets with it, and those nets then come back from the global router
# without their rule.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not $dont_use *_SL]
set_dont_use [get_lib_cells {DFF* SDF* ASYNC_DFF* DHL* DLL* ICG*}]

# Repair, with the routes held open for the changed nets
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Far loads move before the estimate is made: moved after it, they left its state inconsistent (EST-0104).
# The extracted wires read again below still give both changed nets their old parasitics, until the route.
if {"design" in $repairs} {
  move_far_loads $block 320.0
}
# Spare hold buffers come out before the incremental route starts: once it has, removing a buffer merges
# the global routes of its two nets, and those come from the routed database's guides and need not end at
# the buffer's pins (GRT-0703 on the top's slew-stage database). Each removal leaves 10 ps of hold slack,
# since the route moves these paths by a few ps.
if {[env_or ECO_UNBUFFER_MARGIN ""] ne ""} {
  remove_spare_hold_buffers $block [env_or ECO_UNBUFFER_MARGIN ""] 10.0
}
global_route -start_incremental

# Setup repair by threshold voltage alone, on the extracted wires. A cell's SLVT flavor has its LVT
# footprint and pins, so its nets keep their wires and their timing here is the routed one. In run 104 the
# repair's other moves were timed on placement estimates of the nets they touched: it reported +14.4 ps at
# SS, and after the route the same path missed by 44.5 ps. The repair runs after the incremental route has
# started, since a swap with the router's callback but no routes made it crash in GlobalRouter::addDirtyNet.
if {"setup" in $repairs} {
  repair_timing -setup -sequence vt_swap -phases LEGACY -setup_margin [env_or ECO_SETUP_MARGIN 10] \
    -max_iterations $::env(SETUP_ITERATIONS) -verbose
  keep_flavor_swaps $block before masters
  report_corner_slack

  # repair_timing makes the routed wires its parasitics source, and the resizer then builds its trees from
  # this session's global routes, which come from the routed database's guides and need not reach every
  # pin: the top's slew repair stopped with RSZ-0074 on u_tenant.store_enable_next. The repairs below estimate the nets they change from
  # placement, as they did before the setup repair came first; every other net keeps its extracted wires.
  est::set_parasitics_src placement
}

# New nets are timed on placement estimates, with the extracted wires read again over every other net, unless
# ECO_ESTIMATE is 0. The resizer then works on the estimates alone: on the top they timed the slices' output
# nets slower than extracted, so that hold repair counted 399 failing endpoints fixed with 24 buffers, where
# on the extracted wires it takes 602 (run 87b's database).
set estimate [env_or ECO_ESTIMATE 1]
if {$estimate} {
  estimate_parasitics -placement
}
foreach scene $corners {
  read_spef -corner $scene $build/${stage}_routed.spef
}

# repair_design picks its nets from the extracted slews but places buffers on its own Steiner estimate of
# the wire. Nets that detour round the SRAM columns carry far more wire than that estimate (33.8 fF
# extracted against 14.6 fF estimated on _07032_), so at the bare 320 ps limit it found no buffer to add
# and left their loads at up to 440 ps. With the margin it buffers most of them.

if {"design" in $repairs} {
  repair_design -slew_margin [env_or ECO_SLEW_MARGIN 30]
  buffer_slow_loads $block [expr {320.0 * (1.0 - [env_or ECO_SLEW_MARGIN 30] / 100.0)}] BUFx6f_ASAP7_75t_SL
}
if {"hold" in $repairs} {
  set rounds [env_or ECO_HOLD_ROUNDS 1]
  for {set round 1} {$round <= $rounds} {incr round} {
    set held [hold_pin_buffer_inputs $block]
    repair_hold_with_pieces $block $masters [env_or ECO_HOLD_MARGIN 6]
    foreach net $held {
      $net setDoNotTouch 0
    }
    keep_pass_piece_wires $block $masters
    if {$rounds == 1} break
    restore_extracted_parasitics $block $before $build/${stage}_routed.spef $corners $estimate
    sta::find_timing_cmd 1
    report_corner_slack
    set worst 1.0
    foreach name $corners {
      set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] min])}]
    }
    puts [format "eco: hold round %d ends at %s on the extracted wires" $round [sta::format_time $worst 1]]
    if {$worst >= 0.0} break
  }
}

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that
# their routed nets stay as they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets lose their wires here, and the router makes them afresh from their guides. The
# incremental route is allowed the congestion the routed slice already has: without that it spent 12 to
# 22 minutes there, dropped the clock nets' rule and once ended in GRT-0183.
destroy_changed_wires $block $before
foreach net $gap_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {"design" in $repairs} {
  reroute_slow_kept_nets $block 320.0
}

# A passing-bus west piece that gained a hold buffer is routed again, and its 180 um wire then ends within a
# few ps of the slew limit (run 87b: hold13901/A at 326.2 ps on pass_in_wire_0), so its pin buffer takes the
# SLVT flavor. The swap comes after the changed wires are destroyed, so the buffer's input keeps its wire.
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match pass_in_wire_* $name] || [$net getWire] ne "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} flavor]} continue
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $driver swapMaster [[ord::get_db] findMaster $flavor]
  $driver setDoNotTouch $kept
  puts "eco: [$driver getName] on $name to $flavor"
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/$stage.congestion.rpt

# Guides of the nets to be routed, against their pins' box, to judge the route before it starts
set detours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] < 2} continue
  set guided 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr guided [expr {max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]
  lappend detours [list [$net getName] [expr {$guided / 1000.0}] [expr {$span / 1000.0}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
  puts [format "eco: guides of %s %.1f um over a pin box of %.1f um" {*}$entry]
}

# Kept nets that touch one of their own pins on a gcell edge are routed again as well. In its first pass
# the router takes every point where a kept wire ends on a pin as a connection in the worker on each side
# of that edge, and it stops with DRT-1231 when all of the pin's access points lie in the other worker
# (net549 ends on the M2 bar of _52815_/SE at x = 63840, and the cell's last access point is at 63837).
# The full route leaves such ends where two of its workers met.
set grid [$block getGCellGrid]
lassign [$grid getGridX] origin_x next_x
lassign [$grid getGridY] origin_y next_y
set step_x [expr {$next_x - $origin_x}]
set step_y [expr {$next_y - $origin_y}]
set edge_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # Via centres and the wire ends drawn without extension, as the router reads them
  set ends {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
      } $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0} {
          lappend ends [list $layer $x $y]
        }
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend ends [list $bottom $x $y] [list $top $x $y]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
  }
  $decoder -delete

  set on_edge 0
  foreach end $ends {
    lassign $end layer x y
    if {($x - $origin_x) % $step_x != 0 && ($y - $origin_y) % $step_y != 0} continue
    foreach shape $shapes {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$layer eq $pin_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_edge 1
      }
    }
  }
  if {$on_edge} {
    lappend edge_nets $net
  }
}

# Signal nets without a wire are the router's work: the changed and new nets, and those found above.
# With none, the router does not run.
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
if {$open > 0} {
  foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
  }
  incr open [llength $edge_nets]
  puts "eco: $open nets to route, [llength $edge_nets] of them kept nets that end on a pin at a gcell edge"
} else {
  puts "eco: no net to route"
}

# Each kept wire as encoded, to count afterwards the ones that the router changed
proc wire_codes {block} {
  set codes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set code {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    dict set codes [$net getName] [join $code]
  }
  return $codes
}

# Detailed route of the open nets, with the full route's settings but ending at the 16th iteration. The
# 17th rips up every net in its workers, and the full route of the slice was clean after its 7th.
if {$open > 0} {
  set kept [wire_codes $block]
  set start [clock seconds]
  detailed_route -output_drc $build/$stage.drc.rpt -output_maze $build/$stage.maze.log \
    -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1
  set routed [wire_codes $block]
  set changed 0
  dict for {name code} $kept {
    if {![dict exists $routed $name] || [dict get $routed $name] ne $code} {
      incr changed
    }
  }
  puts [format "eco: detailed route %d s, %d of %d kept wires changed" [expr {[clock seconds] - $start}] \
    $changed [dict size $kept]]
}
write_db $build/$stage.odb

# Parasitics of the new routes. The database is already written, so this extraction's rewrite of the
# wires goes nowhere.
if {$open > 0} {
  extract_routed $platform
  write_spef $build/$stage.spef
  foreach scene $corners {
    read_spef -corner $scene $build/$stage.spef
  }
} else {
  file copy -force $build/${stage}_routed.spef $build/$stage.spef
}
report_eco $build $stage after

report_vt_share $block
report_design_area
stage_done $stage
