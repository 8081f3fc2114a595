# The RTL of qrl_top elaborated by Yosys and written as plain Verilog for Icarus, which can't read some of its
# SystemVerilog (arrays of structs). Processes become registers and multiplexers, and nothing is optimized.
# yosys -c scripts/rtl_to_verilog.tcl, with RTL_FILES and OUT set.

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
read_slang --top qrl_top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top qrl_top
yosys proc
opt_clean

# Bit-wise multiplexers have no Verilog form in the writer.
bwmuxmap
write_verilog -noattr $::env(OUT)
