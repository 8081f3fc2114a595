# Scan replacement by odb: every flop to its scan twin, every clock gate's test enable to scan_en

set block [ord::get_db_block]
set db [ord::get_db]

# The kit's scan flops have only QN, like the flops that synthesis maps to, so D, CLK and QN carry over.
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net in [$block getName]"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set twin [$db findMaster [dict get $twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused]} {
  error "scan swap: flops without a scan twin: [lrange $refused 0 9]"
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
      $pin disconnect
      $pin connect $scan_enable
    }
    incr gates
  }
}

# Tie cells left without a load by the rewiring
remove_idle_ties $block

puts "scan swap: $swapped flops to scan flops, $gates clock gates on scan_en"
