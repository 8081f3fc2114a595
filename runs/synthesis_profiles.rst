Profile count
=============

The slice synthesized to 29,825 cells with ``PROFILE_COUNT`` at the planned 16, against the estimate of
24,000. The specification accepts 8 to 32 profiles after trial synthesis, so we synthesized the slice at
five values with the project's synthesis script (``flow/lib/synth.tcl``, delay mapping, 1119.8 ps) on
the RTL of commit 9aab88e, changing only the parameter. Cells are counted before scan insertion and
leave out the SRAMs.

=============  ======  =========
profiles       cells   area um2
=============  ======  =========
8              28,954  3,778
12             29,390  3,853
16             29,825  3,929
24             30,807  4,086
32             31,333  4,205
=============  ======  =========

Each profile costs about 110 cells, its flops and its share of the read multiplexers on the arrival and
visitor sides. Eight profiles bring the slice nearest the estimate, so ``PROFILE_COUNT`` is now 8
(commit 6bd7dbf). The estimate itself was low by about a fifth for other reasons (scan flops, the
hand-over sums of the charge stage and the delay mapping's buffers), and the specification's planned size
now follows the measured count.

The profile multiplexers were also the named cause of the slice's last slew misses in its whole sign-off
run (AO221x1 selects with 7 to 10 loads). Their select nets now drive half as many inputs. Whether any of
those pins is still over the limit is read from the next routed run, not from this one.
