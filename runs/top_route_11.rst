Top of runs 73 to 79: a last-fix stage on the routed top that keeps the unchanged wires
=======================================================================================

Run 71 left the top short of hold by 9.7 ps at SS and 13.6 ps at FF, and the flat run short at FF on 26
items, 22 of them slice port hold budgets. The ECO's repair had met those paths on its own estimate, but
the ECO then routes every signal net again, clock nets included, and the new route moved them (the
intake's register-file write data went from met to -13.6 ps). A second repair that routes every net again
would move them once more. What the last misses need is an ECO that changes a few nets and keeps every
other wire, so that what the repair measured is what the route delivers.

The shared ECO script (``flow/lib/eco.tcl``, ``runs/eco_1.rst``) does that: it extracts the routed wires
in a session of its own, repairs between ``global_route -start_incremental`` and ``-end_incremental``,
destroys only the wires of the nets the repair changed (and of kept nets that end on a pin at a gcell
edge), and runs the detailed router on the database with the other wires in place. On the slice in runs
of its first form it had stopped in the router with 656 nets to route. It now also runs as a stage of its
own after the slew stage, ``5_fix``, for both levels: ``ECO_FROM``, ``ECO_STAGE`` and ``ECO_REPAIRS``
set where it starts, what it writes and which repairs it makes, and the stage repairs design rules (5%
slew margin) and hold (4 ps margin) at every loaded corner. The top's finish stage now starts from
``5_fix``; the slice's stays at its slew stage (run 76, ``runs/slice_route_13.rst``).

Runs 73 and 74 on run 71's routed top
-------------------------------------

Both took run 71's ``5_vt.odb`` (the routed top after its ECO and slew stage, on run 62's slice views)
through the new stage at 7 threads. Run 73 held the slice ports to their budgets by run 71's derate of the
slices' early arcs; run 74 by assigned arcs at FF (each slice output's earliest clock to output at the
slice's mean flop latency, each input's hold check at the early mean less the hold uncertainty), the
form of run 69, chosen by ``SLICE_BUDGETS=arcs``. Run 69 had set the arcs from the tree stage on, where
they cost the tree 378 hold buffers and the global route 15 more overflows. In the last-fix stage only
the paths that still miss are touched.

==================================  ================  ================  ================
item                                run 71            run 73            run 74
==================================  ================  ================  ================
slice budgets in the stage          n/a               derate            assigned arcs
hold endpoints found, both corners  n/a               31                171
hold buffers added                  n/a               6                 107
nets routed (kept nets at edges)    n/a               81 (13)           334 (13)
kept wires the router changed       n/a               111 of 32,515     110 of 32,397
detailed route                      n/a               39 min, 0         35 min, 0
setup at SS                         +6.3 ps           +5.1 ps           +2.7 ps
hold at SS                          -8.6 ps           +3.4 ps           +4.7 ps
hold at FF (stage's own view)       -13.6 ps          -1.3 ps           -9.5 ps
slew pins over 320 ps               4                 2                 2
flat timing at SS                   PASS              PASS              PASS
flat timing at FF                   FAIL, 26 items    FAIL, 23 items    FAIL, 1 item
==================================  ================  ================  ================

Run 74's own hold figure at FF is timed with the assigned arcs, which are stricter than the views; the
whole ``slack`` and ``electrical`` groups of ``signoff`` on run 74 found setup met by 2.7 ps and hold by
3.4 ps at every corner and mode, so that nothing failed under the top's slack row. The one item left in
run 74's flat run lies inside run 62's slice (``u_slice1``'s scan hop into
``u_allocator.candidate_index[0]``, -0.4 ps flat, -3.1 ps in the slice's own sign-off). Both slew pins
have causes that neither design repair nor the stage's hold repair reach:

* ``hold12742/A`` (353.2 ps) is the far end of the west passing-bus piece of bit 293, a don't-touch net
  that ran its 183 um on M1 to M5 alone (40.8 fF of wire), where the other pieces use M6 and M7. Upsizing
  its BUFx6f to a BUFx24 would bring the slew down only to 324.9 ps, so the wire sets it.
* ``clone_1__26915_/SE`` (333.8 ps) is the scan enable of a clock gate that repair cloned into the west
  strip, left on a scan-enable net driven from the spine, 177 um away, while other buffers of the same
  scan-enable tree drive flops beside it. ``repair_design`` does not count this load among its
  violations.

The stage therefore moves a load over the slew limit on a buffered net to the buffer of the same signal
nearest to it, where that buffer is less than half as far as its own (the cloned gate's scan enable then
hangs 33.0 um from its buffer instead of 227.0 um), and routes again any don't-touch net with a load over
the limit. The move is made before the placement estimate, since made after it, it left the estimate
inconsistent (EST-0104).

Run 75, the whole top
---------------------

Run 75 built the top from an empty folder at commit 7d9420e (the flow of run 74 with the two slew steps),
on run 62's slice views, at 7 threads. Up to the ECO it repeats run 71 to the last figure (global route
-28.8 ps, TNS -141.6 ps, FF hold -11.5 ps; -35.7 ps and -27.4 / -24.4 ps before the ECO's repair), which
shows that the top's flow rebuilds the same layout from its committed inputs at a fixed thread count. Its
ECO and slew stage then repeat run 71's as well, and its last-fix stage repeats run 74's repair (171 hold
endpoints, 107 hold buffers) with the two new steps on top:

* the cloned clock gate's scan enable moved to a buffer 33.0 um away instead of 227.0 um;
* the piece of bit 293 was routed again from its global route guide, and came back at 353.0 ps.

337 nets were routed, the router changed 111 of 32,394 kept wires, and the route ended with no marker
after 33 min. ``signoff`` on run 75 with run 62's slice merged:

==================================  ====================  ====================
item                                run 71                run 75
==================================  ====================  ====================
setup at SS                         +6.3 ps               +2.4 ps
hold, every corner and mode         -13.6 ps (FF)         met
slew pins over 320 ps (SS)          4 (353.2 ps)          1 (353.0 ps)
DRC, LVS, routing                   pass                  pass
flat timing at SS                   PASS                  PASS
flat timing at FF                   FAIL, 26 items        FAIL, 1 item
descriptor in / out at SS (spare)   107.6 / 81.3 ps       111.3 / 58.8 ps
passing bus in / out at SS (spare)  166.6 / 310.0 ps      167.1 / 308.6 ps
descriptor / bus hold at FF         -1.6 / -2.6 ps        +10.9 / +5.2 ps
==================================  ====================  ====================

The flat run's one item at FF is the slice's own hold miss (``u_slice1``'s scan hop into
``u_allocator.candidate_index[0]``, -0.4 ps flat). ``signoff`` finds nothing failing under the top's slack
row, which is therefore removed. The slew pin is open: the stage can neither buffer a don't-touch piece
nor choose its layers, and its global route guide keeps it below M6.

Run 77 started the same build on the slice views of run 76 and was stopped when run 76's slice was not
taken (``runs/slice_route_13.rst``).

Run 79, the piece of bit 293
----------------------------

Run 79 took run 75's ``5_vt.odb`` through the last-fix stage with one change in a copy of the script:
the piece's wire was destroyed before the stage's first global route, and that route was told to leave M2
to M5 alone along the piece's middle (``set_global_routing_region_adjustment`` of 1.0 on each of those
layers in a box from 6 um inside each end and 6 um either side). The rest repeated run 75's stage (337
nets routed, no marker, 108 kept wires changed). The piece's new global route guide still lay on M1 to M5
alone, its route with it, and its far end came out at 352.9 ps. The change was not taken into the flow.
Why the global route kept those layers inside the box was not traced.
