Run 106: the repaired RTL's slice from an empty build folder, with a second slew round
======================================================================================

The machine that ran run 105 was replaced, and its build folders were lost, so run 106 builds both levels
again from an empty build folder on a new 15-core machine. The slice ran at 8 threads through its slew
stage, beside the top at 7 threads, and repeated run 104 there to the via (411,339 vias, 14,604 violations
after the ECO route's first pass, setup -57.3 ps at SS and hold -5.4 ps at FF before the last fixes).

The port budgets' reference register
------------------------------------

The last-fix stage read its constraints before the extracted wires, and ``at_mean_arrival`` picks its
reference register, the one nearest the mean clock arrival, when the constraints are read. On the slice's
slew-stage database the pick with no wires was ``u_output_queue.storage[0][10]``, and on the extracted
wires it is ``_52892_``. The hold slack from ``arr_data[53]`` at FF was 14.3 ps with the first and 0.3 ps
with the second, so run 105's stage repaired against budgets that were too easy, and sign-off then found
the path 0.2 ps short. Commit ac74ae4 reads the constraints again over the extracted wires on both
levels, as the top's stage already did for its slice budgets.

The slice's last fixes
----------------------

With that change the last-fix stage (commit 39ea011's flow, 8 threads) made the same 13 threshold-voltage
swaps and 40 slew buffers as run 105 and 55 hold buffers (run 105: 44). It routed 600 nets, 332 of them
kept nets that end on a pin at a gcell edge, with no marker after 14 passes in 43 min. The two shorts and
two spacing faults that run 105's route left at the north-west state bank's corner did not come back.

=====================================  ===========================  ===========================
last-fix stage (slice)                 run 105                      run 106
=====================================  ===========================  ===========================
hold buffers                           44                           55
nets routed                            578                          600
detailed route                         4 markers after 16 passes    0 markers after 14 passes
setup at SS, routed                    +11.3 ps                     +15.4 ps
hold at FF, stage's own timing         +2.8 ps                      +2.5 ps
pins over the slew limit               1, 409 ps                    1, 407.4 ps
=====================================  ===========================  ===========================

The one slew pin is again ``slew_buffer_102340/A``, the west group's buffer on ``_07676_`` (a select of
the state banks' read multiplexer) at (58.5, 105.4 um). Its driver ``_29822_`` stands east of the
north-west state bank, and the net between them crosses it. The stage's own buffer is the load, so the
stage cannot see the miss until it has routed its own work. A second round of the same stage on slew
alone (``5_fix2``, from ``5_fix``) now gives that load a repeater halfway to its driver.

The second round put its repeater on ``_07676_`` at (75.5, 101.1 um), and the guides of the two new
nets ran 67.3 um and 38.8 um over pin boxes of 42.3 um and 17.8 um (run 105's driver net: 397 um against
60 um). With the 332 kept nets that end on a pin at a gcell edge it routed 334 nets in 37 min and ended
with no pin over the slew limit, setup +15.3 ps at SS and hold +2.6 ps at FF, but with two markers at the
north-west state bank's south-east corner (80.7, 69.7 um): ``net331`` against the macro on M3 and
against a VSS bar on M4. ``net331`` is not one of the round's changed nets; it runs from ``wire333`` to
five loads on both sides of the bank's east edge, and the corner is the one where run 105's shorts lay.

A marker round (``5_fix3``, ``flow/lib/eco_markers.tcl``, commit 70e1653) takes the nets that the
markers name, with the kept nets that end on a pin at a gcell edge, off their wires and routes them
again with every other wire kept. At 14 threads, with the top paused, it routed them with no marker after
16 passes.

The slice's whole ``signoff`` run on the marker round ended::

    SIGNOFF FAIL qrl_slice (not signed off): 24 passed; failed: record; open: bench, coverage, mutants,
      gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===========================
slice, whole signoff run               run 106, marker round
=====================================  ===========================
setup at SS                            +15.3 ps
hold at FF / TT / SS                   +2.5 / +10.9 / +20.5 ps
electrical (slew, capacitance)         pass, 0 pins over
routing, DRC, LVS                      pass
static drop                            0.635% (4.45 mV), share 0.8%
power                                  45.5 mW
wire length                            302,270 um
=====================================  ===========================

record fails on power (45.5 mW against 39.0 mW) and wire length (3.02e5 um against 2.80e5 um) in
``runs/signoff.csv``, since no ``--record`` run was made. The open groups are the debt run's drain check
(design review M1) and the coverage, mutant and gate-level groups that cannot pass while it fails;
every other gate-level run passes from every start, the cases of the five RTL repairs among them. The
slice's views in ``views/`` are written from this run (LEF unchanged).

The top
-------

The top was laid out on the committed slice views of run 105, at commits ac74ae4 to 0636f17. Its
tree now trims the slice taps by buffer size after each alignment pass, and gives an early leaf of port
registers a delay buffer. On the first tree of this run, before those changes, the slices came 17 ps
after the top's mean and ``pass_mid_data[0]`` 42.1 ps before it; with them the slices stand within
1.0 ps of the top's mean, and after the second pass no port register is more than 43.7 ps from it (67 of
them beyond 40 ps, on the late side). After the tree setup is -6.6 ps at SS and hold +5.7 ps at FF; the
global route ends with an overflow of 7 at setup -48.3 ps at SS and hold -28.2 ps at FF. The top was
paused in the third pass of its detailed route (302 violations) so that the slice could take every core.

What was not done
-----------------

The top's layout was not finished, so its whole ``signoff`` run, the flat run and the project's checks
were not run on run 106, and the top's setup repair in its last-fix stage has not run. No ``--record``
run was made for the slice. The top's grid was not repaired for its static drop. ``flow/lib/route_edges.tcl``
holds the same search for kept nets that end on a pin at a gcell edge as ``flow/lib/eco.tcl``, which was
left unchanged during the run so that its stages were not redone.
