Routability-driven placement of the slice
=========================================

Run 101 lays out the repaired RTL of ``rtl_repairs_1.rst`` again, after run 100's slice failed to route
cleanly in its ECO stage (``signoff_96.rst``). Times are those of one machine of 15 cores; every figure
names the thread count that made it.

End of run 100
--------------

Run 100's third ECO stage (commit baba1ed, 182 hold buffers and 144 slew buffers) ended its detailed
route after all 64 passes with 12 markers in 50 min: two nets, ``_02171_`` and ``_06114_``, run on M4
over state banks 1 and 3, shorting the banks' obstructions and VDD bars. Those are the nets that its
global route had sent through tiles of capacity 0 over the banks. The chain went on through the slew
stage to the last-fix stage, whose detailed route of 798 nets (334 of them kept nets that end on a pin
at a gcell edge) went from 3,317 violations after the first pass to 90 after the eighth, 72 of them in
two 5 um bins at the inner ends of the bank channel (x 90 to 95 um, y 35 to 40 and 65 to 70 um); the
session ended there, so run 100 has no final database.

Where the slice is tight
------------------------

A scratch count of cell area and pins in 5 um bins on run 100's routed slice (outside the flow) puts the
densest bins in the gap between the north and south state banks and at the inner ends of the channel
between the bank columns: up to 67% of the bin's area in cells at y 60 to 65 um (x 95 to 110 um), and
776 pins in the bin at x 90 to 95 um, y 60 to 65 um, against 400 to 550 in the rest of the logic. The
global placer spreads cells to its target density of 0.62 without regard to the routes they need, and
every one of run 100's congested tiles and markers lies there or at the north banks' edges, where the
only east-west tracks past a bank column are in the gap and in the 4 um strips beyond the banks.

Run 101: three placements judged at the global route
----------------------------------------------------

Commit a0733e6 gives the global placement stage an option for routability-driven placement (the level
sets ``place_routability`` to the placer's options for it), with the global route's layers and
adjustments set before placement so that the placer's congestion estimate sees the capacity that the
router will. Three copies of the flow at that commit took the slice from the floorplan to the global
route at 5 threads each, from run 100's netlist:

==========================  ==============  ==================  ==============  ===================
global route stage          run 100         101a                101b            101c
==========================  ==============  ==================  ==============  ===================
placement                   density 0.62    0.62, routability   density 0.58    0.62, routability
                                            (RUDY estimate)                     (global router)
first route: rounds, over   33, 0           26, 0               40, 0           stopped in round 11
route after repair          100, 30         37, 0               121, 0 (1)      n/a
setup at SS after repair    -22.7 ps        -26.7 ps            -9.2 ps         n/a
hold at FF after repair     -26.0 ps        -45.8 ps            -55.1 ps        n/a
area after repair           9,209 um2       9,182 um2           9,223 um2       n/a
==========================  ==============  ==================  ==============  ===================

(1) After 70 rounds the router dropped the non-default rule of the clock net ``clknet_0__27004_`` and
went on for 51 more.

The placer of 101a inflated the cells of congested tiles by 6.9% of the cell area over 14 routability
rounds. Run 101c was stopped in its first route's 11th round when 101a's figures came in, to free its cores
for 101a's detailed route, so its placement was not judged. Routability-driven placement gives both of the slice's global routes the fewest
rounds, so commit 73ec9c5 sets it for the slice, and 101a went on.

Run 101a
--------

Run 101a took the slice from its global route at 10 threads (``make views-slice THREADS=10``, then
``make signoff-slice``) at commit 73ec9c5, whose flow files are those of the copy.

=====================================  ========================================
stage                                  result
=====================================  ========================================
tree                                   setup +11.4 ps at SS, hold +3.7 ps at
                                       FF, 9,180 um2
detailed route                         0 markers after 17 passes, 38 min,
                                       411,636 vias
ECO repair                             207 slew buffers, 127 cells resized
                                       (123 to SLVT), 340 hold buffers
ECO global route                       overflow 12 over the report, no tile of
                                       capacity 0 (run 100: 98, 64 of them)
ECO detailed route                     0 markers after 8 passes, 37 min
=====================================  ========================================

The ECO's routes fill the gap and channel no more than the global route stage's did: no net went over a
bank, where run 100's ECO route sent nets over both north banks.
After its last-fix stage (35 hold buffers, 466 nets routed, 0 markers after 7 passes in 30 min) the
slice met setup at SS by 10.7 ps and hold at FF by 3.1 ps, with 230 SLVT cells (0.7%) and 9,248 um2.
Its views were committed (commit fabddd6), and its whole ``signoff`` run at 10 threads ended::

    SIGNOFF FAIL qrl_slice (not signed off): 19 passed; failed: gatesim, equiv, rtl, power, ir,
      electrical, record; open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults

* equiv: the write data bit 35 of all four state banks differed from the synthesized netlist, and
  gatesim's runs ``reset`` and ``hold`` failed on the final netlist (tokens 92,094 where 89,984 were due;
  a release 91 cycles early) while they passed on the synthesized one. The scan reorder after the tree
  (``order_scan_by_clock_leaves``) walks back from each ``scan_out`` port through buffers to the chain's
  last flop and moves the input of the buffer it ends on to the new last flop. On this slice the walk
  passed through ``wire363``, a wire repeater that placement's repair had put between the old last flop
  (``sweep_write_data[35]``) and both the port buffer and the banks' write data logic, so that logic
  took ``u_delay.sum_base[7]``'s output instead. The databases show the move between ``3_place`` and
  ``4_1_cts``. Commit 4b1ab74 stops the walk at a buffer whose output also feeds logic and fails the
  reorder if any other input pin changes its net; commit ecca654 adds that a chain's tail must reach its
  port through buffers that drive nothing else. In scratch runs of the tree stage's clock script on this
  placed slice, the check fails with the walk as it was (``the chain tail wire363/A drives logic through
  net361``) and passes with the mend.
* rtl: 89 registers differ and 840 were left unmatched against the RTL. Registers that read the state
  banks (``u_visitor.tail``, ``open_list``) are among them; whether any difference remains without the
  misconnection is for the next whole run to show.
* power and ir did not run: ``macro_mw`` of 0 for the register files is refused. Commit 13154dc leaves
  the register files without an added figure, since their views alone give 4.80 mW against 3.5 mW.
* electrical: 6 pins over the 320 ps slew limit at SS (worst ``_30347_/B2``, 420.4 ps), 14 at FF.
* record: the bench figures that the repairs changed (``bench_tenant_freeze_credit_ticks`` 2,063 against
  32, the one-slice wheel run's rates) and the wire length differ from ``signoff.csv``, and ``power_mw``
  was not measured.

Run 102
-------

Run 102 is run 101a's build folder taken on at 14 threads from the global placement stage, which the
scan reorder's file feeds (commit 4b1ab74), with the flow of commit d000304 from the global route on.
Its placement and tree repeat 101a's (setup +11.4 ps at SS, hold +3.7 ps at FF). The first try of its
global route stage ended in a segmentation fault in setup repair, in the global router's update
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``, in the swap of critical cells to
SLVT), a fault of this OpenROAD build; commit d000304 leaves that last move out of the stage's setup
repair, and the stage ran again.

Run 102's global routes ended with no overflow (24 rounds after repair), at -60.4 ps setup (TNS -305 ps)
at SS and -45.4 ps hold at FF after repair, which without the last swap to SLVT leaves more setup to the
ECO stage than 101a's -26.7 ps. Its detailed route ended with no marker after 8 passes in 38 min at 14
threads (13,678 violations after the first, then 3,017, 2,403, 117, 19, 6, 6 and 0), 411,339 vias. Its
ECO stage repaired on the extracted wires from -49.5 ps setup at SS and -30.8 ps hold at FF, with 211 slew
buffers and 298 hold buffers. Its global route ended with no overflow, and its detailed route with no marker after 12
passes in 35 min (14,604 violations after the first), 9,239 um2. The slew stage took 44 of 47 drivers
over 304 ps at a load to SLVT.

The project's CI from a clean clone of commit ec957c1 with an empty HOME passed (``ci: 10 passed, 0
failed``), beside run 102's detailed route.

After the ECO stage's route and the slew stage, run 102's slice failed setup at SS at 11 endpoints
(worst -57.3 ps, TNS -407.8 ps; hold -5.4 ps at FF), on paths from ``u_pipeline.arrival_is_config`` into
``u_pipeline.visitor_qp``: 16 cells deep, with about 30 to 40 ps on each of four long wires and the
launching flop's clock 68 ps later than the capturing flop's. The ECO's setup repair had ended at +40.2
ps against its 40 ps margin on the wires of the route before it, and the route of every net after it moved
these paths. The last-fix stage, which keeps the routed wires, repaired only slew and hold, so commit
9d02e31 lets the slice's last-fix stage repair setup as well. At landing, run 102's last-fix stage at the
commit before was in its detailed route (75 violations after the fifth pass), to be followed by the
slice's finish, views and whole ``signoff``, and then by the last-fix stage again at commit 9d02e31 and
the same steps after it (run 102b). None of these results is recorded here.
