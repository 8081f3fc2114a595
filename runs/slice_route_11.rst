Slice of run 62, rebuilt by make signoff
========================================

Run 62 is ``make signoff`` at commit 1406d04 in a new checkout with an empty build folder, at 8 threads.
The slice's RTL, constraints and flow are those of run 57 (commit 53b29d1), and so was the machine. The
slice still came out different. Synthesis, the floorplan, global placement, scan stitching and the
placement repair wrote the same databases byte for byte, and the first difference is in detailed
placement's mirroring::

    run 57:  [INFO DPL-0020] Mirrored 11493 instances
    run 62:  [INFO DPL-0020] Mirrored 11492 instances

Every later stage differs from there on, so the views that the finish stage wrote differ from run 57's
(the mean flop latency at SS is 277.1 ps against 275.9 ps), and ``make signoff`` built the top again on
them (``runs/top_route_9.rst``). Four more runs of the placement stage from run 62's scan-stitched
database found the cause. Two that wrote the database just before ``optimize_mirroring`` wrote the same
file, and both mirrored 11,493 cells, yet the databases after it differed (one of them was run 57's byte
for byte). Two more, with the thread count set to one for that command, mirrored 11,490 and 11,492
cells. The command does not repeat itself from one input, whatever the thread count. It shortens the
wires by 1.5% (HPWL 203,835 um before, 200,856 um after).

=============================  ================  ================
item                           run 57            run 62
=============================  ================  ================
setup at SS after the tree     +18.6 ps          +18.6 ps
hold at FF after the tree      +2.4 ps           +2.4 ps
global route, after repair     -31.0 ps, -55.4   -33.7 ps, -28.1
detailed route violations      2                 0
ECO route violations           0                 2
setup at SS, final             +32.7 ps          +13.1 ps
hold at FF, final              +6.1 ps           -3.1 ps
slew pins over 320 ps          1 (332.1 ps)      8 (331.7 ps)
=============================  ================  ================

Global-route hold is at FF. The tree stage's figures match to the tenth of a picosecond, but the routes
do not. The ECO again destroyed the wires of every changed net (1,039) and routed them from the guides,
and its route ended with two markers on one M4 jog of ``net1001`` into the pin edge of state bank 3
(metal spacing and end-of-line spacing at x 94.7 um, y 78.1 um), the kind of place that runs 53 and 56
had left too.

Sign-off
--------

The whole ``signoff`` run of the slice (``make signoff-slice`` inside ``make signoff``)::

    fail slew/func/SS: 8 pins over; worst _30014_/A 0.3317 ns (at most 0.32)
    fail hold/func/FF: -0.003134 ns (at least 0), _52880_/QN to u_allocator.candidate_index[0]$_DFF_P_/SI;
      2 of 10678 endpoints miss

The eight slew pins lie between 328 and 332 ps, and the two hold misses are scan hops into the
allocator's candidate register, 3.1 and 1.5 ps short. The ECO's repair had judged both against the wires
before its new route, with 12 ps of hold margin, as in run 57, where the new route went the other way.
