Run 107: ``make signoff``'s two chains on the current flow, from an empty build folder
======================================================================================

Run 107 builds both levels from an empty build folder at 8 threads each, side by side, as ``make
signoff`` does: the slice through its marker round (``make build/qrl_slice/5_vt.odb`` first, then the
rest of the chain) and the top on the slice views in ``views/`` (``SLICE_VIEWS_FROM=committed``). It
starts at commit 5fd714e; the stages from the last fixes on run on the flow of commit cef1bd7 and later,
which changes only the last-fix stage (``flow/lib/eco.tcl``) and the marker round
(``flow/lib/eco_markers.tcl``), so the stages before them are those of 5fd714e and of every later commit.

Stages to the slew stage
------------------------

=====================================  ===========================  ===========================
stage                                  slice                        top
=====================================  ===========================  ===========================
tree, setup at SS / hold at FF         +11.4 / +3.7 ps              -6.6 / +5.7 ps
global route, setup / hold             -44.4 / -56.9 ps             -48.3 / -28.2 ps
global route overflow                  0                            7
detailed route markers                 0                            0
ECO stage's global route overflow      0                            121
ECO stage's detailed route markers     0                            0
slew stage, setup at SS / hold at FF   -45.1 / -2.4 ps              -38.3 / -20.6 ps
slew stage, pins over the limit        103                          11
=====================================  ===========================  ===========================

The slew stage's figures are those that the last-fix stage reads at its start, on the extracted wires.
The top's figures to its detailed route are run 106's; the slice's global route after repair came out
16 ps better in setup and 11.5 ps worse in hold than run 106's, as its routes after repair do not repeat.
The two detailed routes side by side took about two hours each, and each ECO stage's route about as
long (run 106's slice, with the top at 7 threads beside it: about 40 minutes a route).

The marker round's input
------------------------

The router files each route's final markers in the block under the category DRC, and
``write_db`` keeps them. On the slice's routed database the category holds no marker after the route's
last pass, and the per-pass categories (``DRC - iter 15``, ``DRC - iter 20``) one each. The marker round
now writes the input database's DRC category out (``5_fix3.input.drc.rpt``) and takes its nets from
there, so a last-fix round that routes nothing, and writes no report of its own, passes on its input's
markers. Tried on copies of the slice's routed database at 2 threads: with no marker the round routes
nothing and copies the empty report; with ``DRC - iter 15`` renamed to DRC it names ``_01907_`` and the
333 kept nets that end on a pin at a gcell edge, and starts the route (stopped there); with the category
removed it stops with "holds no markers of a detailed route".

The top's last fixes on its routed database
-------------------------------------------

The last-fix stage with the top's settings (setup, slew and two hold rounds, spare hold buffers within
20 ps of setup taken out, no placement estimate) was run at 2 threads on a copy of run 107's routed top
(``5_route.odb``, before the top's ECO stage) to try the stage before the top's chain reaches it:

* With the last-fix stage of commit 5fd714e, after 274 threshold-voltage swaps, the slew
  repair stopped with RSZ-0074 (no tree from the global routes for ``u_tenant.store_enable_next``).
  ``repair_timing`` sets the parasitics source to the routed wires, and the resizer then works from the
  session's global routes, which come from the routed database's guides.
* With the source set back to placement after the setup repair, the first hold round ran (-60.9 ps at
  the end, on this database before the ECO stage), and the second stopped with RSZ-3009 on
  ``hold8380/Y``, a delay cell that the first round had moved ahead of a passing-bus pin buffer.
* With those cells' nets held don't-touch for the repair (592 nets in the second round), both rounds
  ran and the stage went on to its route (4,592 nets); it was stopped there.

These runs judge only that the stage runs through; their figures are not the top's, since the database
had not been through the ECO and slew stages.

The slice's last fixes in run 107
---------------------------------

The slice's last-fix stage (commit 9ff166e, 8 threads, beside the top's) made 14 threshold-voltage swaps,
35 slew buffers with 17 drivers sized up and 19 hold buffers, and routed 510 nets, 335 of them kept nets
that end on a pin at a gcell edge, with no marker in 96 minutes (482 of 33,911 kept wires changed). On its
own timing after the route: setup +15.0 ps at SS, hold +1.5 ps at FF, no pin over the slew limit. The
second round on slew alone then had nothing to repair and routed nothing, so it wrote no marker report;
the marker round read 0 markers from its database and routed nothing, and the finish stage and GDS ran.
This is the case in which the marker round had stopped on a missing ``5_fix2.drc.rpt``.

=====================================  ===========================
slice, run 107                         after the last fixes
=====================================  ===========================
setup at SS (stage's own timing)       +15.0 ps
hold at FF (stage's own timing)        +1.5 ps
pins over the slew limit               0
router markers                         0
area                                   9,265 um2
=====================================  ===========================

The slice's whole ``signoff`` run on it (``make signoff-slice``, which wrote its views first) ended::

    SIGNOFF FAIL qrl_slice (not signed off): 24 passed; failed: record; open: bench, coverage, mutants,
      gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.0 ps and hold +1.5 ps; record fails on power (45.5 mW against 39.0 mW) and wire length
(3.01e5 um against 2.80e5 um), since no ``--record`` run was made. Its views were not committed: the
top of run 107 is built on run 106's.

The top's last-fix stage in run 107
-----------------------------------

On run 107's slew-stage top (8 threads), the stage of commit cef1bd7 stopped again with GRT-0703, in the
removal of a spare hold buffer: after the setup repair the incremental global route had started, and a
removal merges the global routes of the buffer's two nets. Commit 9ff166e takes the spare buffers out
before the incremental route starts. With it the stage removed three (``hold9727``, ``hold9589`` and
``hold3811``, on the tenant stage's bank write word and write enable), swapped 44 cells to SLVT, and
measured on its own timing:

=====================================  ===========================
top last-fix stage, before its route   run 107
=====================================  ===========================
setup at SS, start / after swaps       -38.3 / -38.3 ps (TNS -268.3 / -197.9 ps)
hold at FF, start                      -20.6 ps
slew repair                            11 pins over the limit, 1 + 11 buffers
hold round 1 / 2, delay cells          on 154 / 28 passing-bus pieces
hold at SS / FF after round 2          -50.6 / -38.5 ps
nets to route                          1,306
=====================================  ===========================

The hold figures after each round time the changed nets without wires (the top's stage makes no
placement estimate), so they are not the routed figures. The route of 1,306 nets (12 of them kept nets
that end on a pin at a gcell edge) ended with no marker after 107 minutes, with 133 of 31,123 kept wires
changed. On the stage's own timing after it:

=====================================  ===========================
top, run 107                           after the last fixes
=====================================  ===========================
setup at SS (stage's own timing)       -40.1 ps (TNS -219.3 ps)
hold at FF (stage's own timing)        -3.3 ps, ``pass_in_data[575]`` to ``pass_mid_data[575]``
hold at SS                             +1.9 ps
pins over the slew limit               0
router markers                         0
area                                   74,871 um2
=====================================  ===========================

The finish stage ran after it (setup -40.1 ps at SS, hold -3.0 ps at FF), but on mixed slice views: the
slice's ``signoff`` run in the same checkout had by then rewritten ``views/qrl_slice_SS.lib`` and its
latency file from run 107's slice, while every stage before the finish had read run 106's views. Run
107's top was taken no further, and it has no GDS, ``signoff`` run, flat run or ``make checks``. Run 108
(``signoff_108.rst``) builds the top again on run 107's slice views.
