Frozen slice routed
===================

These runs took the slice of the frozen RTL (commit e0e067f) from synthesis to detailed routing with
``make`` at ``THREADS=8`` (the tree stage at 6), in a build of its own, at commit 3aac974. The netlist is
the same as that of runs 26 to 28 (29,825 cells after synthesis), and placement and the tree gave the
same figures to within a picosecond. Run 28 had stopped in global routing, whose 50 congestion rounds
had not converged in 45 minutes.

Global route overflow
---------------------

A scratch global route of run 27's tree database (10 congestion rounds, the congestion allowed, the
stage's layers and adjustments) showed where the overflow lay::

    M2              221548        108497           48.97%             4 /  0 / 599
    M3              449414        192355           42.80%             0 /  6 / 28
    M4              423979        133899           31.58%             2 /  0 / 161
    M5              403398         65076           16.13%             1 /  2 / 30
    Total          1498339        499827           33.36%             7 /  8 / 818

Of the 818, 751 were in gcells with no horizontal capacity at all, at x = 90 to 110 um and y = 70 to
110 um, which is on top of the north-east state bank (x 94.7 to 103.0 um, y 73.7 to 107.3 um). The
nets there join cells on both sides of that bank, mostly the profile read muxes (``AO221x1`` with ten
loads between x = 83 and 131 um)::

    _20096_  OA211x2 at (91.2, 92.1)  to  AND3x1 at (106.8, 92.6)
    _06845_  AO221x1 from x = 85.6 to 127.5 um, y = 87.2 to 102.6 um

The SRAMs block M1 to M4 and the slice has only M5 above them, which runs north-south. Both state banks
of a column stood flush with the core's north and south edges, so the only way east or west past the
column was the 39 um between its two banks, south of these nets by about 25 um. The router took the
overflow on the bank rather than that detour. Lowering the adjustments to 0.4 on M2 and 0.15 on M3 left
288 in the same rounds, 237 of them still over the bank, so the adjustments were not the cause.

The floorplan now stands each state bank 6 um off the core edge (``bank_edge_gap`` in
``flow/qrl_slice/setup.tcl``), which leaves about 4 um of free M2 and M4 at each end of the column
beside the halo. On the new tree database the same scratch route left 15, and the stage's route
converged::

    M2              221847        111449           50.24%             0 /  0 / 0
    M3              449594        187068           41.61%             0 /  0 / 0
    M4              424099        136380           32.16%             0 /  0 / 0
    M5              403533         64147           15.90%             0 /  0 / 0
    Total          1499073        499044           33.29%             0 /  0 / 0

Repair at global route
----------------------

On the converged global routes, timing read much worse than on the placement estimate of the tree
stage::

    corner SS: setup WNS -147.5 TNS -4642.5, hold WNS -25.3
    corner FF: setup WNS 204.5 TNS 0.0, hold WNS -42.2

The global-route stage now repairs on those wires before routing every net again: ``repair_design``,
``repair_timing -setup`` (legacy phases, 20 moves an endpoint) and ``repair_timing -hold`` with an 8 ps
margin, then legalization without locked cells. *Slice clock slew and routing loss, third round* had
found that an incremental route after such a repair ended in GRT-0232, and that legalizing with the
unchanged cells locked failed on padding (DPL-0011), so the second route starts from nothing. It took
5 minutes 50 seconds::

    [INFO RSZ-0038] Inserted 190 buffers in 113 nets.
    [INFO RSZ-0051] Resized 382 instances: 15 up, 0 up match, 0 down, 367 VT
    [INFO RSZ-0046] Found 1292 endpoints with hold violations.
    M2              221655        113746           51.32%             0 /  0 / 0
    Total          1498881        515785           34.41%             0 /  0 / 0
    corner SS: setup WNS -4.3 TNS -9.6, hold WNS 10.8
    corner FF: setup WNS 213.8 TNS 0.0, hold WNS -2.7

Setup was mended mostly by moving 367 cells to SLVT, which is 1.0% of the cells.

The global route's wire grew from 357,643 to 371,726 um, and the cell area from 9,349 to 9,515 um2 (57%).
The repair reported 54 hold buffers at its end, although its own count of buffers had wrapped round
several times in 1,340 iterations; the area is the firmer figure.

Detailed route
--------------

Detailed routing took 1 hour 35 minutes at eight threads and ended clean::

    iteration    0       1      2      3    4    5    6    7
    violations   10,847  3,237  2,708  189  25   3    3    0

Finish
------

The finish stage extracts the routed wires once a corner and times the slice with both corners loaded::

    corner SS: setup WNS -49.1 TNS -626.0, hold WNS 16.6
    corner FF: setup WNS 213.1 TNS 0.0, hold WNS -0.1

The worst setup path starts at ``init_done`` and ends at ``u_pipeline.read_payload[33]``, and 261 pins
are over the 320 ps slew limit at SS, the worst 572.6 ps on ``_46225_/A``. These are left for the ECO
stage, which repairs on the extracted wires.

Sign-off of the routed slice
----------------------------

``signoff run signoff/qrl_slice.toml -j 6 --record`` on this finish database, before the ECO, took 25
minutes and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL qrl_slice (not signed off): 22 passed; failed: structure, ir, clocks, record; open: slack, electrical

Structure, clocks and record failed only because their rows in ``signoff/pending`` had nothing left to
cover: the double-driven ``scan_out`` is gone, and the clock-pin slew is within its limit at every corner
since the tree splits leaves at the macros. The remaining misses are:

==============================  ==================================  ===================
check                           figure                              limit
==============================  ==================================  ===================
setup, func, SS                 -49.1 ps, 26 of 10,910 endpoints    0 ps
hold, func and shift, FF        -0.06 ps, one endpoint              0 ps
slew, SS / TT / FF              261 / 51 / 31 pins, worst 572.6 ps  320 ps
capacitance                     23.41 fF on ``_34711_/Y``           23.04 fF
static IR drop, VDD             0.84%, 5.88 mV at clkbuf_macro_5    0.8%
==============================  ==================================  ===================

The drop peaks at a buffer of the SRAM clock twins at (83.5, 99.1 um), in the state channel beside the
north state banks. The grid was not changed.

ECO
---

The ECO stage reads the routed database and repairs on its extracted wires. Its repair went through
this time: ``repair_design`` put 36 buffers on 56 nets, setup repair took the worst path from -49.1 to
+2.2 ps with 22 moves to SLVT, and hold repair placed 66 buffers. Legalization moved 129 cells at most
9 um, and the incremental global route ended without GRT-0232. The router's first pass over the kept
wires and the 168 changed nets then reported 592,359 violations at 30% of the die and 944,282 at 60%,
against 10,847 for the whole slice from its guides, and it was stopped. We did not find out why. The
ECO script now destroys every signal wire after the incremental route and routes the slice again from
the guides, which is the longer way round. The same repair then ran again, and detailed routing took 1
hour 27 minutes at eight threads::

    iteration    0       1      2      3    4    5    6    7
    violations   10,670  3,238  2,582  152  13   8    8    0

The finish stage of the ECO's database (run 37) gave::

    corner SS: setup WNS 3.3 TNS 0.0, hold WNS 21.7
    corner FF: setup WNS 205.9 TNS 0.0, hold WNS 5.4
    vt: 420 SLVT of 37413 cells (1.1%)
    Design area 9522 um^2 57% utilization.

Setup and hold now pass with the flow's own extraction, and 34 pins remain over the slew limit at SS,
the worst 439.8 ps on ``_28785_/B1``. The worst nets are selects of ``AO221x1`` multiplexers with 7 to
10 loads (``_07032_``, ``_07341_``, ``_05986_``). ``repair_design`` in the ECO found 56 violations where
the finish report listed 261, and we have not found out why it left these nets.

The ECO was first run as a target that also finished its database. A later ``make views-slice`` then
finished the routed database again, since the finish stage took ``5_route`` unless told otherwise, and
overwrote the ECO's result. The ECO is now a stage with its own stamp, and the finish stage takes its
database by default.
