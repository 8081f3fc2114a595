# Functional models of the kit's LVT and SLVT cells for gate-level simulation, from their Liberty.
# yosys -c scripts/cell_models.tcl, with MODELS naming the Verilog file to write.

yosys -import

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files [glob $library/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
  }
  lappend files $library/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty -ignore_miss_func {*}$files
write_verilog -noattr $::env(MODELS)

# read_liberty leaves out the integrated clock gates, whose state is a statetable. Each gets a latch that is
# open while CLK is low, with the test enable ORed into the enable.
set gates {}
foreach file $files {
  set channel [open "|zcat -f $file"]
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} [read $channel]] {
    lappend gates $name
  }
  close $channel
}
if {![llength $gates]} {
  error "cell models: no clock gates found in the Liberty"
}
set out [open $::env(MODELS) a]
foreach name $gates {
  puts $out "
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $out
puts "cell models: [llength $files] Liberty files, [llength $gates] clock gates by hand"
