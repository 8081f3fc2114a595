# Flat timing of qrl_top and its four slices at one corner (CORNER SS for setup, FF for hold), with the
# inputs named by make; CASE may name a script that changes the design after the constraints (a known-bad input).

set failures {}
set notes {}

proc fail {what} {
  lappend ::failures $what
}

proc finish {} {
  set out [open $::env(REPORT) a]
  foreach line [concat [lmap note $::notes {string cat "note: " $note}] [lmap failure $::failures {string cat "fail: " $failure}]] {
    puts $line
    puts $out $line
  }
  if {[llength $::failures]} {
    set verdict "FLAT TIMING FAIL: [llength $::failures] items at $::env(CORNER)"
  } else {
    set verdict "FLAT TIMING PASS at $::env(CORNER)"
  }
  puts $verdict
  puts $out $verdict
  close $out
  exit [expr {[llength $::failures] > 0}]
}

# Inputs
set corner $::env(CORNER)
switch $corner {
  SS { set side max }
  FF { set side min }
  default { fail "corner $corner is neither SS (setup) nor FF (hold)"; finish }
}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF TOP_BUDGETS SLICE_BUDGETS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "input $name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
set report [open $::env(REPORT) w]
if {[llength $failures]} {
  close $report
  finish
}

# Cells at this corner: LVT and SLVT, and the SRAMs' typical views
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Both netlists, linked as one design
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {[catch {link_design qrl_top} message]} {
  fail "link: $message"
  close $report
  finish
}
set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == qrl_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  fail "[llength $slices] instances of qrl_slice, not 4"
}

# Parasitics: the top's, then the slice's once for each copy. A warning from the reader means a name in the
# SPEF that the netlist does not have, so it fails the run.
proc read_parasitics {owner args} {
  sta::redirect_string_begin
  set code [catch {read_spef {*}$args} message]
  set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  if {$code} {
    fail "$owner parasitics: $message"
  }
  if {[llength $warnings]} {
    fail "$owner parasitics: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    puts $::report [join [lrange $warnings 0 99] \n]
  }
}

read_parasitics top $::env(TOP_SPEF)
foreach slice $slices {
  read_parasitics $slice -path $slice $::env(SLICE_SPEF)
}

# Constraints of the top in functional mode. The slice's SRAMs that the top does not have carry the slice's
# doubled derate, since their views are typical only.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/qrl_top_func.sdc} message]} {
  fail "constraints: $message"
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
if {[llength $failures]} {
  close $report
  finish
}

# Every driver with a load annotated. The extraction writes nothing for a driver that reaches no other pin
# (the clock tree's dummy loads, unused macro outputs), so those are counted by kind and listed, not failed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set found {}
set drivers {unannotated {} partial {}}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    fail "annotation report, line not understood: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section]} {
    fail "annotation report has no count of $section drivers"
  } elseif {[dict get $found $section] != [llength [dict get $drivers $section]]} {
    fail "annotation report counts [dict get $found $section] $section drivers but lists [llength [dict get $drivers $section]]"
  }
}

proc reaches_other_pin {pin} {
  set pins [$pin connected_pin_iterator]
  set reached 0
  while {[$pins has_next]} {
    if {[$pins next] ne $pin} {
      set reached 1
      break
    }
  }
  $pins finish
  return $reached
}

# Unannotated drivers by what they reach. A top port is taken as loaded.
set loaded {}
set idle {}
set idle_lines {}
foreach name [dict get $drivers unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      lappend loaded $name
    } else {
      fail "unannotated driver $name not found in the netlist"
    }
    continue
  }
  if {[reaches_other_pin $pin]} {
    lappend loaded $name
    continue
  }
  set level top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level slices
    }
  }
  set kind [expr {[$pin net] eq "NULL" ? "with no net" : "on a net without load"}]
  dict incr idle "$kind in the $level"
  lappend idle_lines [format "%-64s %-28s %s" $name [get_property [$pin instance] ref_name] $kind]
}
if {[llength $idle_lines]} {
  lappend notes "[llength $idle_lines] drivers without parasitics reach no other pin:\
    [join [lmap {kind count} $idle {string cat $count " " $kind}] {, }]"
  puts $report "Drivers without parasitics that reach no other pin"
  puts $report [join $idle_lines \n]
  puts $report ""
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, the first: [lindex $loaded 0]"
  puts $report "Drivers with loads and no parasitics"
  puts $report [join $loaded \n]
  puts $report ""
}
set partial [dict get $drivers partial]
if {[llength $partial]} {
  fail "[llength $partial] drivers have loads outside their parasitics, the first: [lindex $partial 0]"
  puts $report $annotation
}

# Whole design
sta::find_timing
set worst [sta::worst_slack_cmd $side]
set check [expr {$side eq "max" ? "setup" : "hold"}]
lappend notes [format "worst %s slack %.1f ps over the flat design" $check [expr {$worst * 1e12}]]
if {$worst < 0} {
  fail [format "%s slack %.1f ps inside the flat design" $check [expr {$worst * 1e12}]]
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -digits 1
  puts $report [sta::redirect_string_end]
}

# Budgets, in ps: the first entry that names the port binds.
proc budget {entries direction port} {
  regsub {\[[0-9]+\]$} $port {} base
  foreach entry $entries {
    lassign $entry kind names low high
    if {$kind ne $direction} continue
    foreach name $names {
      if {[string match $name $base]} {
        return [list $low $high]
      }
    }
  }
  return {}
}

source $::env(SLICE_BUDGETS)
set slice_entries $budget_entries
source $::env(TOP_BUDGETS)
set top_entries $budget_entries
set period $budget_period

# Clock arrival of every register, the mean of all, and the mean of each slice copy and of the top's own
lassign [::clock_arrival::measure clk] clock_name register_pins means
if {![dict size $means]} {
  fail "clk reaches no register, so no mean arrival"
  close $report
  finish
}
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set arrival_of {}
set group_times {}
dict for {pin corners} $register_pins {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set name [get_full_name $pin]
  dict set arrival_of [get_full_name [$pin instance]] $time
  set group top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set group $slice
    }
  }
  dict lappend group_times $group $time
}
set group_mean {}
dict for {group times} $group_times {
  dict set group_mean $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend notes [format "clock mean of %s: %.1f ps over %d registers, %+.1f ps from the mean of all" \
    $group [dict get $group_mean $group] [llength $times] [expr {[dict get $group_mean $group] - $mean}]]
}

# Port registers sit within the kit's window of the mean, 5% of the period on ASAP7.
set window [expr {0.05 * $period}]

proc register_offset {pins} {
  set worst 0.0
  foreach pin $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $::arrival_of $inst]} {
      set offset [expr {[dict get $::arrival_of $inst] - $::mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# Registers at the far end of each top port's paths
set port_registers {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 4 -unique_paths_to_endpoint]
foreach end $ends {
  dict lappend port_registers [get_full_name [get_property $end startpoint]] [get_property $end endpoint]
}
set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 4 -unique_paths_to_endpoint]
foreach end $ends {
  dict lappend port_registers [get_full_name [get_property $end endpoint]] [get_property $end startpoint]
}

# Top ports against the top's limits
puts $report "Top ports, $check at $corner, mean clock arrival [format %.1f $mean] ps"
puts $report [format "%-24s %-6s %10s %10s %10s" port dir budget slack register]
set top_rows 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port eq "clk"} continue
  set object [get_ports $port]
  set direction [get_property $object direction]
  set limits [budget $top_entries $direction $port]
  if {![llength $limits]} {
    fail "top port $port has no budget"
    continue
  }
  set slack [get_property $object slack_$side]
  set registers [expr {[dict exists $port_registers $port] ? [dict get $port_registers $port] : {}}]
  set offset [register_offset $registers]
  set limit [expr {$side eq "max" ? [lindex $limits 1] : [lindex $limits 0]}]
  if {$slack eq "INF"} {
    set shown "no path"
  } else {
    set shown [format %.1f $slack]
  }
  puts $report [format "%-24s %-6s %10.1f %10s %+10.1f" $port $direction $limit $shown $offset]
  incr top_rows
  if {$slack ne "INF" && $slack < 0} {
    fail "top port $port: $check slack $shown ps against a budget of $limit ps"
  }
  if {abs($offset) > $window} {
    fail [format "top port %s: its register is clocked %+.1f ps from the mean, outside %.1f ps" $port $offset $window]
  }
}

# Arrival and required time at a pin over its paths from clk, in seconds
proc pin_times {pin side} {
  set arrival {}
  set required {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {abs([$path required]) > 1e-6 || abs([$path arrival]) > 1e-6} continue
      lappend arrival [$path arrival]
      lappend required [$path required]
    }
    $paths finish
  }
  if {![llength $arrival]} {
    return {}
  }
  if {$side eq "max"} {
    return [list [tcl::mathfunc::max {*}$arrival] [tcl::mathfunc::min {*}$required]]
  }
  return [list [tcl::mathfunc::min {*}$arrival] [tcl::mathfunc::max {*}$required]]
}

# Slice ports against the slice's budgets. The cycle is split at the budget point: the slice's input delay
# after its own mean clock arrival, or its output delay and uncertainty before the next edge. Times are read
# at the leaf pin inside the slice next to the port (its port buffer), so the stub from pin to buffer counts
# to the top.
puts $report ""
puts $report "Slice ports, $check at $corner, budget point from each copy's mean clock arrival"
puts $report [format "%-28s %-6s %10s %10s %10s %10s %10s" port dir budget arrival outside inside total]
set slice_rows 0
foreach slice $slices {
  set slice_mean [dict get $group_mean $slice]
  foreach pin [lsort -dictionary [lmap object [get_pins $slice/*] {get_full_name $object}]] {
    set port [string range $pin [string length $slice/] end]
    if {$port in {clk scan_en}} continue
    set object [get_pins $pin]
    set direction [get_property $object direction]
    set limits [budget $slice_entries $direction $port]
    if {![llength $limits]} {
      fail "slice port $port has no budget"
      continue
    }
    lassign $limits low high
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [[$object term] net]] {
      if {[get_property $leaf is_hierarchical]} continue
      if {[get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      fail "$pin: no leaf pin inside the slice"
      continue
    }
    set times {}
    foreach leaf $leaves {
      set found [pin_times $leaf $side]
      if {[llength $found]} {
        lappend times $found
      }
    }
    if {![llength $times]} {
      puts $report [format "%-28s %-6s %10s %10s" $pin $direction - "no path"]
      incr slice_rows
      continue
    }
    if {$side eq "max"} {
      set arrival [tcl::mathfunc::max {*}[lmap time $times {lindex $time 0}]]
      set required [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
    } else {
      set arrival [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
      set required [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    }
    set arrival [expr {$arrival * 1e12}]
    set required [expr {$required * 1e12}]
    if {$side eq "max"} {
      if {$direction eq "input"} {
        set limit $high
        set point [expr {$slice_mean + $high}]
        set outside [expr {$point - $arrival}]
        set inside [expr {$required - $point}]
      } else {
        set limit $high
        set point [expr {$slice_mean + $period - $high - $budget_setup_uncertainty}]
        set inside [expr {$point - $arrival}]
        set outside [expr {$required - $point}]
      }
    } else {
      if {$direction eq "input"} {
        set limit $low
        set point [expr {$slice_mean + $low}]
        set outside [expr {$arrival - $point}]
        set inside [expr {$point - $required}]
      } else {
        set limit $low
        set point [expr {$slice_mean - $low + $budget_hold_uncertainty}]
        set inside [expr {$arrival - $point}]
        set outside [expr {$point - $required}]
      }
    }
    set total [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    puts $report [format "%-28s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $pin $direction $limit \
      [expr {$arrival - $slice_mean}] $outside $inside $total]
    incr slice_rows
    if {$outside < 0 || $inside < 0} {
      fail [format "%s: %s budget missed, %.1f ps outside and %.1f ps inside the slice" $pin $check $outside $inside]
    }
  }
}
lappend notes "$top_rows top ports and $slice_rows slice ports reported in $::env(REPORT)"
close $report
finish
