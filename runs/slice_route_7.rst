Slice grid and scan ends
========================

Run 48 took the slice of RTL fc9faf8 from its floorplan to sign-off at 8 threads, with three changes
to the flow of run 46: two more strap pairs in the state channel, each scan chain starting and ending
near the mean clock arrival, and an ECO stage that repairs with margins. Synthesis was the same as run
43's (30,014 cells in the netlist that sign-off reads).

Static drop
-----------

Run 46's drop of 0.823% on VDD (5.76 mV against the slice's 0.8% share) sat at ``clkbuf_macro_5``, the
clock buffer of the north-west state bank, at (83.4, 101.3) um. The bank's east edge is at 80.61 um and
its halo ends at 82.61 um, while the regular M5 strap nearest it lies at 82.51 to 82.63 um, inside the
halo, where no row runs. The rows that start beside the bank's pins, where its clock buffer stands, were
therefore fed over 5.3 um of M1 and M2 rail from the next strap at 87.9 um. The same holds at the east
bank column's pin side (strap at 93.31 um in the halo ending at 92.61 um).

We regridded run 46's routed database with the project's IR script, which feeds the block at its M5 pins,
sets the kit's layer resistances and takes the workload's power for the logic and the specification's
figures for the SRAMs (the same method as the sign-off check, whose 0.823% it repeats):

======================================================  ===========
grid                                                    VDD drop
======================================================  ===========
run 46 (5.4 um strap pitch)                             0.82%
strap pitch 4.32 um everywhere                          0.28%
one strap pair beyond the halo on each bank's pin side  0.51%
======================================================  ===========

Straps at every macro column's row ends had given 0.24% on run 37 but blocked the global route at the
east column's gap, so only the two pairs in the state channel went in (``flow/qrl_slice/pdn.tcl``). The
global route of run 48 has no overflow with them.

Port register outside the window
--------------------------------

The one port register outside the 56 ps skew window in run 46, ``queued_qp[12]`` at 120.7 ps after the
mean, is not a data port's register. It was the head of scan chain 0, so it is the register of
``scan_in[0]``. The scan stitch after the tree orders the flops by leaf, latest band first, so chain 0
began on the latest leaf (a clock gate's branch, two buffer levels below a leaf) and chain 1 ended on
one of the earliest. Each chain now starts and ends on the two flops of its piece whose leaves come
nearest the mean arrival (``flow/lib/scan_stitch.tcl``), which costs one hop out of band at each end for
hold repair. On run 48's tree every flop that meets a port lies within -11.7 and +45.5 ps of their mean
on the placement estimate.

A first attempt moved the clock gate above such a register up the tree. It found nothing to move,
because the late register is not behind a data port, and it was taken out again.

Global route
------------

===================================  ===============  ===============
item                                 run 45           run 48
===================================  ===============  ===============
setup / hold after the tree          +18.6 / +2.4 ps  +18.6 / +2.4 ps
hold buffers of the tree             1,188            1,192
hold buffers of the route's repair   406              254
second route overflow                0                0
setup / hold after repair (SS / FF)  -21.0 / -0.8 ps  -4.3 / -4.1 ps
===================================  ===============  ===============

Detailed route and ECO
----------------------

The detailed route took 1 h 11 min at 8 threads and ended with one violation after its last
iteration. On the extracted wires setup was -30.6 ps at SS (TNS -75.3 ps) and hold -4.1 ps at FF. The
ECO stage then repaired with its new margins and routed every signal net again from the guides::

    [INFO RSZ-0034] Found 206 slew violations.
    [INFO RSZ-0038] Inserted 208 buffers in 187 nets.
    [INFO RSZ-0094] Found 92 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 88 hold buffers.

Its route took 1 h 15 min and also ended with one violation, an M4 short at state bank 0's pin edge
between ``read_data[25]`` and the bank's obstruction (80.475, 14.652 um), which the router did not clear
in its remaining iterations. The DRC deck does not see it, because the kit's SRAMs have no GDS, but the
routing check does.

Whole sign-off
--------------

=============================================  ========================  ========================
item                                           run 46, no ECO            run 48, ECO with margins
=============================================  ========================  ========================
setup at SS                                    -30.1 ps, 19 endpoints    +29.4 ps
hold at FF                                     -6.4 ps, 14 endpoints     -2.8 ps, 2 endpoints
pins over the slew limit at SS                 543 (worst 504.6 ps)      40 (worst 676.2 ps)
port registers outside the skew window         1 (120.7 ps)              0 (worst 50.4 ps)
static drop on VDD                             0.823%                    0.648%
router violations                              0                         1
die                                            17,323 um2                17,323 um2
=============================================  ========================  ========================

The whole ``signoff`` run (``--record``, so ``runs/signoff.csv`` now holds its figures) passed 19 groups,
among them DRC, LVS, equivalence, the RTL comparison, crossings, grid, macros, power, corners, parasitics
and the outline goal. IR, clocks and record passed, and failed only because their pending rows were
still in place; the rows are removed. Routing failed on the short above, and slack and electrical stay
open on the hold and slew figures in the table. Bench, gate-level simulation, coverage and mutants stay
open on the ``debt`` run's drain check.

The 40 slew pins sit on a few nets that a wire buffer of the repair drives across the state-bank
columns: ``wire2254``, a BUFx2 at x 127 um, drives loads at x 85 and 51 um, 76 um of wire. The repair
has no limit on wire length, and the ECO's route that followed was not timed before the finish stage.
A wire length limit in the repair and a short final repair on the routed wires are the next steps, and
neither has been run.
