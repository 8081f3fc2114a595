Run 109: ``make signoff`` from an empty build folder
====================================================

Run 109 is ``make signoff`` at commit ddbc88f from an empty build folder: the slice at 8 threads and,
beside it, the top at 7 on the slice views in ``views/`` (those of run 107's slice, commit a134b3e), so
that the two chains take the machine's 15 cores. It started at 01:35.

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

The last fixes and the finish
-----------------------------

The slice's last-fix stage made 14 threshold-voltage swaps and routed 510 nets, 335 of them kept nets
that end on a pin at a gcell edge, with no marker in 92 minutes (482 of 33,911 kept wires changed), as
in run 107; its second round and marker round routed nothing, and its finish stage and GDS ran at 07:41
(setup +15.0 ps at SS, hold +1.5 ps at FF, 253 SLVT cells of 34,275). The top's route of 885 nets ended
with no marker in 112 minutes (124 of 31,046 kept wires changed), and its finish stage and GDS ran
about the same time.

=====================================  ===========================  ===========================
after the last fixes (finish stage)    slice                        top
=====================================  ===========================  ===========================
setup at SS                            +15.0 ps                     **-14.9 ps** (TNS -49.7 ps)
hold at FF                             +1.5 ps                      **-8.6 ps**
hold at SS                             +21.2 ps                     **-5.9 ps**
router markers                         0                            0
SLVT share                             0.7%                         4.2%
area                                   9,265 um2                    74,835 um2
=====================================  ===========================  ===========================

``make signoff`` then wrote the slice views again; they were the ones the top had been built on
(``views/`` unchanged), so the top was not built again, and ``finish-top`` only checked that it was
current.

Sign-off runs
-------------

``make signoff``'s ``signoff-slice`` ended::

    SIGNOFF OPEN qrl_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every group that can run passed, the record among them, and the static drop was 0.62% and 0.63% on
the two rails (share 0.8%).

While it ran, the top's views (``make THREADS=7 views-top``) and a ``signoff run signoff/qrl_top.toml -j 7
--record`` into a folder of its own were started beside it. That run is void: ``signoff`` counts each
slice at the power of the slice's own run, read from the slice's ``signoff`` folder, which the slice's
run had emptied, so it counted each slice at 0 W and found a static drop of 1.59% (1.0 A drawn against
4.3 A). It was stopped before it wrote a record, and none of its figures stands.

``make signoff``'s ``signoff-top`` (after the slice's run, at 8 threads) found:

* setup at SS: -14.9 ps, ``u_tenant.refill_floor[32]`` to ``_28051_``, 8 of 8,601 endpoints, -49.7 ps
  in all;
* hold: -9.3 ps at SS and -2.6 ps at TT from ``pass_in_data[231]`` to ``pass_mid_data[231]``, and
  -8.6 ps at FF from ``u_intake.g_bank[0].u_storage.write_data[28]`` to the register file's
  ``wdata_in[28]`` (2 endpoints, -9.5 ps in all), the same in the shift mode;
* static drop: 2.468% on VDD and 2.553% on VSS (17.9 mV) over ``u_slice3``, as in run 105, over the
  top's 2.2% share; with the slice's 0.62% and 0.63% the two add to 3.09% and 3.18% against 3%;
* the debt items open as on the slice (bench, coverage, mutants, gatesim).

The run ended::

    SIGNOFF FAIL qrl_top (not signed off): 22 passed; failed: slack, record; open: bench, coverage,
      mutants, gatesim, ir, levels; not applicable: frozen, antenna, rebuilt, faults

with DRC, LVS and routing passed. The record fails on the figures of release 1.2 in
``runs/signoff.csv``: power 212.64 mW against 186.65 mW, 17,270 cells against 16,745 and wire length
4.80e5 um against 4.66e5 um. ``make checks`` (the flat run first) started at about 08:55 and had not ended
when this record was written, nor had a ``signoff run signoff/qrl_top.toml -j 7 --record`` into a
folder of its own, started after the slice's run had ended, to renew the top's record.

Time
----

Each route took from 1 h 31 min to 2 h here, and each level has three (detailed route, ECO stage and
last fixes) after a pre-route part of about 20 minutes: both chains ended at about 07:40, six hours
after the start, and ``make signoff``'s two ``signoff`` runs and checks take about an hour more.
