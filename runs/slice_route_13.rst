Slice of runs 72 and 76: the root buffer taken out again, and a last-fix stage on the routed slice
==================================================================================================

Run 72 took run 62's placed slice (``3_place.odb``) through the flow of commit 038587f, with the root
buffer at the clock port and the ECO's hold margin back at 12 ps, at 8 threads: the same slice as run 67
but for the margin.

================================  ================  ================  ================
item                              run 62            run 67            run 72
================================  ================  ================  ================
tree-stage hold buffers           1,185             1,067             1,067
setup at SS after the tree        +18.6 ps          +18.6 ps          +18.6 ps
setup at SS, global route         -33.7 ps          -24.8 ps          -43.0 ps
TNS, global route                 -282 ps           -106 ps           -47 ps
hold at FF before the ECO         -28.5 ps          -31.3 ps          -32.0 ps
ECO buffers (slew), hold buffers  167, 494          n/a, 2,481        175, 511
nets routed again by the ECO      1,039             n/a               901
ECO route                         2 markers left    244 after 22      168 after 16
================================  ================  ================  ================

Run 72's global route differs from run 67's although the tree stage matches it to the last figure. Run 67
ran at 7 threads and run 72 at 8, and the global route's repair does not repeat across thread counts.
Run 72's ECO made about as many changes as run 62's, yet its route stood at 171 violations from the 11th
pass to the 15th and at 168 after the 16th, where run 62's had come down to 19 after 10 passes. It was
stopped there. Both slices with the root buffer failed to finish the ECO's route, and the one without it
finished, so the slice's tree stage is again built without the root buffer (commit 6e46318). Its flow is
then the one that made run 62's slice up to its slew stage (``5_vt``). The markers of run 72 were not
written, since the router writes its report at its end, so where they lay is not known.

Run 76
------

Run 76 is to take run 62's routed slice after its slew stage through the last-fix stage (``5_fix``, see
*Top of runs 73 to 75*). Its figures are added below once the run ends.
