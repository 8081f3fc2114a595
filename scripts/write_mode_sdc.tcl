# The constraints of one mode as the final database sees them, for the hand-off: the mode's SDC, which sources
# the level's common file and the signoff tool's sdc.tcl, read on the final database and written out flat, the way
# flow/lib/finish.tcl writes 6_final.sdc for func. Like the finish stage it reads the SDC before any parasitics,
# so the register that stands for the mean clock arrival is the same, and its func output equals 6_final.sdc.
# openroad -exit scripts/write_mode_sdc.tcl, with DESIGN, BUILD_DIR, MODE, OUT and THREADS set, and CORNERS,
# BLOCK_LEFS and BLOCK_LIBS as the finish stage had them.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set out $::env(OUT)
set_thread_count $::env(THREADS)

set sdc constraints/${design}_$mode.sdc
foreach path [list $build/6_final.odb $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "write_mode_sdc: input $path is missing or empty"
  }
}

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $out.body

# A first line that names the writer and the inputs
set body [open $out.body]
set text [read $body]
close $body
set file [open $out w]
puts $file "# $design, $mode mode: $sdc read on $build/6_final.odb ([join $corners {, }] loaded),\
  written by scripts/write_mode_sdc.tcl"
puts -nonewline $file $text
close $file
file delete $out.body
puts "sdc of $design in $mode mode written to $out"
