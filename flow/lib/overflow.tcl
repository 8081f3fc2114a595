# Overflow left by a global route, summed over its congestion report

# The router writes the report only where congestion remains, so a route starts by removing the last one.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set total 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr total $count
    }
  }
  close $channel
  return $total
}

# A small overflow goes on to detailed routing, which judges it. Above the limit the stage stops.
proc check_route_overflow {report limit} {
  set overflow [route_overflow $report]
  puts "global route overflow: $overflow in the tiles of [file tail $report] (limit $limit)"
  if {$overflow > $limit} {
    error "global route overflow $overflow is over the limit of $limit"
  }
}
