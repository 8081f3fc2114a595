# Yosys synthesis of one level: yosys -c flow/lib/synth.tcl, settings from the environment
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $seq_lib

set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, and the x1p/xp cells are barred by the kit for routability.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L SDF* ICG* DFFASRHQNx1_ASAP7_75t_L}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Sources
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach name $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $design

# Generic synthesis, flat inside the level
synth -flatten -top $design -run :fine
opt -full

# Parallel-prefix carries: the stock map gives Brent-Kung, whose depth sets the bucket arithmetic paths
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top $design -run fine:check -noabc
opt_clean -purge

# Clock gates from shared enables. A synchronous reset is folded into the enable first, because clockgate
# leaves flops with a reset alone.
# SE is tied low here and joined to scan_en by the scan step.
dfflegalize -cell {$_SDFFCE_PP0P_} 01 -cell {$_DFFE_PP_} 01
dffunmap -srst-only
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflegalize -cell {$_DFF_P_} 01

# Flops take the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# Delay mapping. The default script leaves every gate at its smallest size and unbuffered, and its delay
# target changes nothing, so we restructure for depth (&synch2, &if -g) and let ABC buffer and size against
# the Liberty tables. ABC sees no wires, so placement still repairs the long nets.
set abc_constr $out/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.0"
close $file

set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;upsize,-c;dnsize,-c;stime,-p"
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
# The top's paths are mostly wire, between the strips, the spine and the slices. ABC's buffer trees, sized
# without any wire, made them worse there (-652 ps before placement repair against -237 with the stock
# script, and -334 against -31 after it), so the top keeps the stock mapping.
if {$::env(ABC_MAPPING) eq "delay"} {
  abc -script $abc_script -constr $abc_constr {*}$abc_libs {*}$dont_use_args
} elseif {$::env(ABC_MAPPING) eq "stock"} {
  abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_libs {*}$dont_use_args
} else {
  error "synthesis: ABC_MAPPING must be delay or stock, not $::env(ABC_MAPPING)"
}
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$abc_libs

write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v

# Hardened blocks are instantiated with their defaults, and the place-and-route reader takes no parameters
# on a cell, so the defaults that the frontend wrote out are dropped.
if {[llength $::env(BLACK_BOXES)]} {
  set file [open $out/1_synth.v]
  set text [read $file]
  close $file
  foreach name $::env(BLACK_BOXES) {
    regsub -all "\n  $name #\\(.*?\n  \\) " $text "\n  $name " text
  }
  set file [open $out/1_synth.v w]
  puts -nonewline $file $text
  close $file
}
