Slice of runs 72, 76 and 78: the root buffer taken out again, and a last-fix stage on the routed slice
======================================================================================================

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

Run 76 took run 62's routed slice after its slew stage (``5_vt.odb``) through the last-fix stage
(``5_fix``, *Top of runs 73 to 79*) at commit 7d9420e, at 6 threads: design repair with a 5% slew margin
and hold repair with a 4 ps margin on the extracted wires, with every unchanged wire kept.

================================  ================  ================
item                              run 62            run 76
================================  ================  ================
hold at FF                        -3.1 ps (2)       +5.9 ps
hold at SS                        +19.4 ps          +19.0 ps
setup at SS                       +13.1 ps          +12.4 ps
slew pins over 320 ps at SS       8 (331.7 ps)      6 (334.3 ps)
far loads moved to a nearer copy  n/a               2
hold buffers added                n/a               5
nets routed (kept nets at edges)  n/a               347 (336)
kept wires the router changed     n/a               388 of 33,830
route markers at its end          2                 3 (one a short)
``signoff`` slack                 open              passed
``signoff`` lvs                   passed            FAIL, net968 shorted to VSS
================================  ================  ================

The stage met hold on the two scan hops that run 62 missed, and the whole ``signoff`` run found every
slack item passed. Its route, however, ended at its 16th pass with three markers at state bank 3's pin
edge on M4, one of them a short of ``net968`` to a VSS strap (94.656, 73.296 um), which the ``lvs``
group fails. Run 62's two markers were at the same bank's pin edge. The six slew pins left are loads of
one net, ``_07572_``, a BUFx3 (already SLVT) driving ten loads 45 um away; ``repair_design`` with the
stage's 5% margin does not count it, and no other buffer of the same signal stands nearer. The slice
therefore stays at run 62 (its finish stage takes ``5_vt``), and its views in ``views/`` stay run 62's.

Run 78 took the same slice through the stage at 8 threads with one addition (commit f89436c): the signal
nets named by the route's last markers lost their wires and were routed once more, in up to two rounds.
Its repair and first route repeated run 76's to the marker (3). The first round, on ``net968`` and
``g_state_bank[3].u_state.write_data[61]``, left 4 markers and the second 6, with the short to VSS still
in, all at the same pin edge. The addition was taken out again (commit 3d4b9bc). The cause at that pin
edge, the router's access to state bank 3's M4 pins beside the grid's straps, has not been found.
