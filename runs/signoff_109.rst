Run 109: ``make signoff`` from an empty build folder
====================================================

Run 109 is ``make signoff`` at commit ddbc88f from an empty build folder: the slice at 8 threads and,
beside it, the top at 7 on the slice views in ``views/`` (those of run 107's slice, commit a134b3e), so
that the two chains take the machine's 15 cores. It started at 01:35. The figures below are those of
the stages that had ended when they were written; the run was still going (see the end).

Stages
------

=====================================  ===========================  ===========================
stage                                  slice                        top
=====================================  ===========================  ===========================
tree, setup at SS / hold at FF         +11.4 / +3.7 ps              -6.8 / +5.7 ps
global route, setup / hold             -44.4 / -56.9 ps             -35.1 / -37.8 ps
global route overflow                  0                            7
detailed route markers, time           0, 1 h 53 min                0, 1 h 41 min
ECO stage's global route overflow      0                            68
ECO stage's detailed route, time       0 markers, 1 h 59 min        0 markers, 1 h 48 min
threshold-voltage stage                40 drivers to SLVT           5 drivers to SLVT
slew stage, setup at SS / hold at FF   -45.1 / -2.4 ps              -14.5 / -23.7 ps
slew stage, pins over the limit        103                          3
area after the slew stage              9,256 um2                    74,809 um2
=====================================  ===========================  ===========================

The slew stage's figures are those that the last-fix stage reads at its start, on the extracted wires.
Every slice figure to its slew stage equals run 107's, and the slice's last-fix stage began as run
107's did, with 14 threshold-voltage swaps (setup +10.0 ps at SS after them). The top's figures to its global route equal run
108's, which ran at 8 threads, and its slew stage starts 23.8 ps nearer in setup than run 107's
(-38.3 ps), which was built on run 106's slice views.

The top's last-fix stage, before its route, removed one spare hold buffer (``hold11086``, on the
tenant stage's bank write word), swapped 42 cells to SLVT, put 3 buffers on passing-bus wires over the
slew limit and 121 delay cells on the passing bus's west pieces in its first hold round and 29 in
its second (with the 119 nets ahead of passing-bus pin buffers held don't-touch), and went on to route
885 nets, 13 of them kept nets that end on a pin at a gcell edge. Its timing after each hold round
(setup -14.5 ps at SS, hold -43.5 ps at FF) times the changed nets without wires, since the top's stage
makes no placement estimate, so it is not the routed figure.

Where the run stood
-------------------

When these figures were written (06:15 onwards) both chains were in their last-fix stage: the slice in
its route and the top in its hold rounds or route. Neither level had its GDS, so ``make signoff`` had
not reached its views, ``signoff`` runs or ``make checks``. Each route has taken from 1 h 41 min to
2 h here, and each level has three (detailed, ECO stage and last fixes) after a pre-route part of about
20 minutes, so ``make signoff`` from an empty build folder takes longer than the eight hours in which
it was run here.
