# Kit views for one corner or several: LVT first, SLVT beside it, the SRAMs by their typical view

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# Extra views of hardened blocks, set by the level's setup
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}

# With several corners each gets its own Liberty. The SRAMs have a typical view only, which serves every
# corner, and a block's Liberty names its corner where the path says CORNER.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach scene $corners {
  set scene_arg [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene_arg [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_2*.lib.gz]
    }
    read_liberty {*}$scene_arg $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty {*}$scene_arg $platform/lib/NLDM/$macro.lib
  }
  foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
    read_liberty {*}$scene_arg [string map [list CORNER $scene] $lib]
  }
}
