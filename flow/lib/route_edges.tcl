# Kept nets that end on one of their own pins at a gcell edge, which the router must route again with the
# open nets (flow/lib/eco.tcl says why)
proc pin_edge_nets {block} {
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
  return $edge_nets
}
