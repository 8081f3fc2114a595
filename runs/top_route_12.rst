Top of runs 82 and 84: a buffer on the slow west passing-bus pieces, and the slice views of run 81
===================================================================================================

Run 75's top had one pin over the slew limit, ``hold12742/A`` at 353.0 ps, the far end of the west
passing-bus piece of bit 293: a don't-touch net that runs 183 um on M1 to M5 (40.8 fF of wire), where
the strongest driver would have given 324.9 ps. Routing it again from its guide (run 75) and closing M2
to M5 to its global route along its middle (run 79) left it on the same layers. The last-fix stage now
buffers loads over the slew limit less its margin that ``repair_design`` leaves (``buffer_slow_loads`` in
``flow/lib/eco.tcl``, *Slice of runs 81 and 83*): one BUFx6f halfway between the driver and the slow
loads' centre drives those loads alone. A don't-touch net is opened for the insertion, and both halves
are don't-touch again. The passing bus has 500 ps at each edge and 167.1 ps of it was spare at SS in run
75's flat run, so a buffer's delay on one piece is affordable, and at FF it adds to the piece's hold.

The first run of the new stage on the top found a net of 241 slow loads: a TIEHI that drives 256
write-mask pins of the intake's register files, whose slew is that of a constant. It was stopped before
its route, and the stage now leaves alone a tie cell's net and any net with more than 16 slow loads
(commit 99bb312).

Both runs took run 75's routed top after its ECO and slew stage (``5_vt.odb``) through the last-fix stage
at commit 99bb312 and 7 threads: run 82 on run 62's slice views, run 84 on run 81's. Run 84's top is the
one finished, signed off and handed off.

==================================  ================  ================  ================
item                                run 75            run 82            run 84
==================================  ================  ================  ================
slice views                         run 62            run 62            run 81
slow-load buffers                   n/a               2                 2
hold endpoints found, hold buffers  171, 107          171, 107          169, 107
nets routed (kept nets at edges)    337 (13)          340 (13)          340 (13)
kept wires the router changed       111 of 32,394     111 of 32,393     113 of 32,393
detailed route                      33 min, 0         31 min, 0         36 min, 0
setup at SS                         +2.4 ps           +3.4 ps           +1.9 ps
hold at SS                          +4.8 ps           +4.2 ps           +3.3 ps
slew pins over 320 ps               1 (353.0 ps)      0                 0
==================================  ================  ================  ================

The two pieces that got a buffer are those of bits 293 (the buffer at 93.1, 127.0 um) and 169
(93.4, 71.8 um), which stood below the limit but above it less the 5% margin. Run 84's route came down
from 1,100 violations after its first pass to 3 after its fourth and none after its fifth. Its hold at
FF in the stage's own report (-9.0 ps) is timed with the slices' assigned arcs, which are stricter than
the views; the sign-off run below times the views as written.

Run 84's whole sign-off and checks
----------------------------------

The finish stage took ``5_fix``, and KLayout merged run 81's slice GDS into the top's. The whole
``signoff`` run of the top, with run 81's whole slice run in ``build/signoff/qrl_slice``, passed
electrical, slack, routing, DRC, LVS, clocks and IR, and failed the electrical group only because the
pending row of the top's slew pin had nothing left under it (row removed).

::

    SIGNOFF FAIL qrl_top (not signed off): 24 passed; failed: electrical;
      open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

=================================  ===========================================
item                               run 84
=================================  ===========================================
setup at SS, func and shift        +1.9 ps
hold, func and shift               +3.3 ps at SS, +3.5 ps at FF
slew pins over 320 ps              0 (worst 306.3 ps at SS)
DRC / LVS / router markers         0 / clean / 0
static drop                        2.03% VDD, 2.10% VSS
port registers from the mean       32.8 ps at TT, 32.7 ps at SS (56 ps)
clock-pin slew                     44.0 ps
power                              186.6 mW
placed cells, SLVT                 31,781, 4.4%
=================================  ===========================================

The levels group found the slice's own whole run (run 81) SIGNOFF OPEN, not a pass: what it leaves open
is the debt run's drain check and the groups that cannot run while it fails. The open groups of the top
are the same.

The flat run on run 81's slice and run 84's top with their parasitics passed at both corners::

    FLAT TIMING PASS at SS
    FLAT TIMING PASS at FF

so every port budget of the top and of the four slices is met, and the slice's own hold miss of run 62
(the flat run's one item at FF in runs 74 and 75) is gone with run 81.

A second whole run of the top, in a build folder that holds run 81's slice and run 84's top, at the
commit that removed that row, gave::

    SIGNOFF OPEN qrl_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels;
      not applicable: frozen, antenna, rebuilt, faults

and on the same two databases the project's checks passed: the scan flush through both chains of the slice and
all eight of the top (2,911 to 2,913 flops, the lengths of runs 71 and 75), the four-state reset on the
RTL and both netlists, the targets on the layouts and the sign-off reports (static drop summed 2.51% on
VDD and 2.75% on VSS), and each check's known-bad cases, which fail as they must. ``make handoff
HANDOFF_FROM_BUILD=1`` wrote 35 views and reports from the pair; the slice views it wrote again equal the
committed ones byte for byte. ``runs/signoff.csv`` was renewed from runs 81 and 84 (``--only
placement,routing,power,slack --record``).

Runs 85 and 86: the level ECO scripts' shared opening
-----------------------------------------------------

The slice's and the top's ECO scripts opened with the same 33 lines (database, libraries, constraints,
the global route's layers, extraction, and the constraints read again over the extracted wires). Commit
211802d moves them into ``flow/lib/eco_open.tcl``, which the stage's stamp now names. Run 85 took run
83's routed slice (``5_route.odb``) and run 86 run 75's routed top, with run 62's slice views as run 75
had them, through the ECO stage of that commit at 7 threads. Both wrote databases equal byte for byte to
those of runs 83 and 75, so the move changed nothing that the stage makes.
