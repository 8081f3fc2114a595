# Pins of a final database by die edge, for the hand-off: one file an edge, north and south west to east, east
# and west north to south, each pin with its layer and its place along the edge in um.
# openroad -exit scripts/pin_edges.tcl, with DESIGN, ODB and OUT_DIR set. With ORDER (a pin-order file, one port
# or bus a line), the pins on the level's pin edge (ORDER_EDGE, by default pin_edge of flow/$DESIGN/setup.tcl)
# must follow the file and every other edge must be empty, and that edge's file is the pin-order file itself.

set design $::env(DESIGN)
set odb_path $::env(ODB)
set out_dir $::env(OUT_DIR)
set order_path [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : ""}]
set order_edge [expr {[info exists ::env(ORDER_EDGE)] ? $::env(ORDER_EDGE) : ""}]
if {$order_path ne "" && $order_edge eq "" && [file isfile flow/$design/setup.tcl]} {
  source flow/$design/setup.tcl
  set order_edge [expr {[info exists pin_edge] ? $pin_edge : ""}]
}
set edges {north south east west}
set failures {}

proc fail {what} {
  lappend ::failures $what
}

proc finish {} {
  foreach failure $::failures {
    puts "fail: $failure"
  }
  if {[llength $::failures]} {
    puts "PIN EDGES FAIL: [llength $::failures] items"
    exit 1
  }
  puts "PIN EDGES PASS"
  exit 0
}

if {$order_path ne "" && $order_edge ni $edges} {
  fail "ORDER_EDGE '$order_edge' is not one of $edges"
  finish
}
foreach path [concat [list $odb_path] [expr {$order_path ne "" ? [list $order_path] : {}}]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path is missing or empty"
  }
}
if {[llength $failures]} {
  finish
}

read_db $odb_path
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$odb_path holds [$block getName], not $design"
  finish
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Each signal port's edge from the box around its pins, which must touch exactly one edge
set on_edge [dict create north {} south {} east {} west {}]
set power 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr power
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "port $name has no pin shape"
    continue
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set touched {}
  if {$y1 == [$die yMax]} { lappend touched north }
  if {$y0 == [$die yMin]} { lappend touched south }
  if {$x1 == [$die xMax]} { lappend touched east }
  if {$x0 == [$die xMin]} { lappend touched west }
  if {[llength $touched] != 1} {
    fail [format "port %s at (%.3f %.3f) (%.3f %.3f) touches %s" $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
      [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {[llength $touched] ? "the [join $touched { and }] edges" : "no edge"}]]
    continue
  }
  set edge [lindex $touched 0]
  set along [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 / $dbu : ($y0 + $y1) / 2.0 / $dbu}]
  dict lappend on_edge $edge [list $name [join $layers ,] $along]
}
if {[llength $failures]} {
  finish
}

# North and south west to east, east and west north to south
dict for {edge pins} $on_edge {
  if {$edge in {north south}} {
    dict set on_edge $edge [lsort -real -increasing -index 2 $pins]
  } else {
    dict set on_edge $edge [lsort -real -decreasing -index 2 $pins]
  }
}

# The pin-order file against the edge: its lines are the ports and buses in turn, each bus from its highest bit
set order_lines {}
set order_text ""
if {$order_path ne ""} {
  set file [open $order_path]
  set order_text [read $file]
  close $file
  foreach line [split $order_text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend order_lines $line
    }
  }
  set found {}
  set last_index {}
  foreach pin [dict get $on_edge $order_edge] {
    set name [lindex $pin 0]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      if {[llength $found] && [lindex $found end] eq $base && $last_index ne "" && $index >= $last_index} {
        fail "$name follows bit $last_index on the $order_edge edge, so its bus does not run from its highest bit"
      }
      set last_index $index
    } else {
      set base $name
      set last_index {}
    }
    if {![llength $found] || [lindex $found end] ne $base} {
      lappend found $base
    }
  }
  if {$found ne $order_lines} {
    fail "the $order_edge edge holds, north to south or west to east: $found; $order_path gives: $order_lines"
  }
  foreach edge $edges {
    if {$edge ne $order_edge && [llength [dict get $on_edge $edge]]} {
      fail "[llength [dict get $on_edge $edge]] pins on the $edge edge, which $order_path does not cover"
    }
  }
}
if {[llength $failures]} {
  finish
}

# One file an edge
file mkdir $out_dir
set counts {}
foreach edge $edges {
  set pins [dict get $on_edge $edge]
  set path [file join $out_dir ${design}_pins_$edge.txt]
  set file [open $path w]
  if {$order_path ne "" && $edge eq $order_edge} {
    puts $file "# $design pins on the $edge edge: $order_path, copied by scripts/pin_edges.tcl after it found\
      the pins of $odb_path in this order"
    puts -nonewline $file $order_text
  } elseif {![llength $pins]} {
    puts $file "# $design pins on the $edge edge, written by scripts/pin_edges.tcl from $odb_path"
    puts $file "no pins on the $edge edge"
  } else {
    set direction [expr {$edge in {north south} ? "west to east, x" : "north to south, y"}]
    puts $file "# $design pins on the $edge edge, $direction of the pin's middle in um, written by\
      scripts/pin_edges.tcl from $odb_path"
    foreach pin $pins {
      lassign $pin name layers along
      puts $file [format "%-24s %-4s %10.3f" $name $layers $along]
    }
  }
  close $file
  lappend counts "[llength $pins] $edge"
}
puts "pins of $design by edge: [join $counts {, }]; $power supply ports left out"
finish
