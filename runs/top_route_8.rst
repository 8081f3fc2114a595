Top rebuilt from an empty build folder, and the ECO's route
===========================================================

Run 57 is ``make signoff`` at commit 53b29d1 from an empty build folder at 8 threads
(``runs/slice_route_10.rst`` has the slice). It built the top on the slice views in the checkout, which
were run 53's, while the slice was rebuilt beside it. The top's flow is that of run 55b, with the ECO
reading its SDC after the parasitics.

The tree stage and global route gave run 55b's figures to the tenth of a picosecond (setup -29.4 ps at the
tree, overflow 1 and setup -78.6 ps at the global route, hold -17.8 ps at FF), and the detailed route
ended with no violations. The ECO's repair also matched run 55b's: -129.6 ps of setup and -36.1 ps of
hold at FF on the extracted wires before it, and 354 hold buffers. The finish stage then read::

    corner SS: setup WNS -340.9 TNS -11023.0, hold WNS -16.2
    corner FF: setup WNS -226.5 TNS -868.2, hold WNS -12.5

Setup missed at FF is a wire, not a path. The worst path ran from ``pass_in_data[195]`` through its pin
buffer to the hold buffer in front of the west station flop::

     1  119.6   36.9   33.4 1018.9 v pass_in_buffer_195/Y (BUFx6f_ASAP7_75t_L)
              1782.9  597.3 1616.2 v hold7178/A (BUFx2_ASAP7_75t_L)

The buffer sits at the west pin (x 1.2 um) and the hold buffer 3 um from its flop (x 184 um), as the ECO
puts them, but the wire between them ran 699 um, out to y 39 um and y 189 um over the slices. Over all 576
west pieces the routed length had a median of 283 um against a straight 180 um, and 268 of them were over
300 um. Run 54's ECO had left these pieces alone, since they are don't-touch, and they kept the guides of
the global route stage. Since run 55b the ECO opens them for hold repair, so their nets change, and the
ECO's incremental global route made new guides for every changed net. That route runs on FastRoute, which
sees M6 over the slices as nearly full (the reason the top's own global route runs on CUGR), and with
``-allow_congestion`` it sent the west pieces round the congestion that it saw. The intake's
``desc_in_data`` inputs went the same way (``input50`` to ``hold7592``, 94.2 fF).

The ECO now routes the whole top again on CUGR after its repair, as the global route stage does, and the
detailed route follows from those guides. In the repairing session CUGR finished with no overflow and
then stopped on a net that it had left without guides::

    Total wire overflow:   0
    [ERROR GRT-0076] Net _00055_ does not have route guides.

The same route of the unrepaired top in a fresh session finished with the guides in place, so the ECO
writes its repaired, unrouted database and runs both routes in an openroad session of their own.

The top built again
-------------------

The rebuilt slice's views differed from run 53's (``runs/slice_route_10.rst``), so ``make signoff`` built
the top again on them from its placement:

=============================  ==================  ==================
item                           on run 53's views   on run 57's views
=============================  ==================  ==================
setup after the tree (SS)      -29.4 ps            -35.6 ps
hold after the tree (FF)       +5.8 ps             +5.8 ps
global route overflow          1                   6
setup at global route (SS)     -78.6 ps            -65.4 ps
hold at global route (FF)      -17.8 ps            -12.8 ps
detailed route violations      0                   0
=============================  ==================  ==================

Its ECO had started with the old script when we stopped ``make signoff``, since the first build had shown
the fault. Run 59 took this routed top through the new ECO stage.

Run 59
------

Run 59 is that routed top through the ECO stage of commit 2567e57, which routes the whole top again on
CUGR after repair. The repair saw -91.8 ps of setup at SS and -49.7 ps of hold at SS (-30.4 ps at FF) on
the extracted wires of the route, all 576 worst hold endpoints at the west station's flops, and ended
at -16.9 ps of setup on its own estimate and +12.0 ps of hold. Hold repair put one delay cell on every
west piece (576) and 143 hold buffers elsewhere. CUGR's new route had an overflow of 53, and the detailed
route ended with no violations. The finish stage read::

    corner SS: setup WNS -130.2 TNS -3210.5, hold WNS -38.2
    corner FF: setup WNS 237.5 TNS 0.0, hold WNS -26.0

The west pieces now run straight, and the worst paths are the tenant stage's refill sums again
(``u_tenant.full_reach[19]`` to ``u_tenant.store_word[47]``), worse than the -91.8 ps that the earlier
route gave before any repair. CUGR in the ECO's route session had no timing loaded, so it gave no net priority::

    [WARNING GRT-0300] Timing is not available, setting critical nets percentage to 0.

Run 61
------

Run 61 is the same routed top through the ECO stage with the libraries and constraints read in the route
session, so that CUGR routes the critical nets first, as the global route stage does. The repair was the
same as run 59's. CUGR's route had an overflow of 34 against 53, the detailed route ended with no
violations, and the finish stage read::

    corner SS: setup WNS -51.2 TNS -713.3, hold WNS -39.6
    corner FF: setup WNS 259.9 TNS 0.0, hold WNS -27.2

=============================  ==========  ==========  ==========  ==========
item                           run 57      run 59      run 61      run 54
=============================  ==========  ==========  ==========  ==========
ECO global route               FastRoute   CUGR        CUGR,       FastRoute
                               of changed  without     with        of changed
                               nets        timing      timing      nets
setup at SS, final             -340.9 ps   -130.2 ps   -51.2 ps    -8.3 ps
setup TNS at SS                -11,023 ps  -3,211 ps   -713 ps     -8 ps
hold at FF, final              -12.5 ps    -26.0 ps    -27.2 ps    -23.6 ps
=============================  ==========  ==========  ==========  ==========

Run 60 tried a third version beside run 61, from the same route: FastRoute's incremental route as in run
57, with each changed net taking back the guides of the routed top beside its new ones. Its finish stage
read -143.9 ps at SS (TNS -728.3 ps) and -47.3 ps of setup at FF. The worst paths were west pieces again,
``pass_in_buffer_416`` driving 81.3 fF, since with both sets of guides the router was still free to follow
the detour. It was not taken in.

Run 54's figures are from its whole sign-off run, on run 53's slice views and an older tree, and its ECO
left the passing bus's west pieces alone. The worst setup path of run 61 is still in the tenant stage's
refill sums (``u_tenant.full_reach[19]`` to ``_26958_``). The worst hold path at FF is
``scan_in[7]`` into the first flop of its chain, ``u_tenant.refill_carry[19]/SI``, which sign-off reports
in both modes. The ECO repairs hold with the functional constraints only, which hold ``scan_en`` low, and
its repair ended at +12.0 ps on its own estimate. We have not traced why the path is left short.

Sign-off and flat run of run 61
-------------------------------

``signoff run signoff/qrl_top.toml -j 7 --record`` on run 61's top, with run 57's slice GDS merged::

    SIGNOFF FAIL qrl_top (not signed off): 20 passed; failed: ir, clocks, electrical; open: bench,
    coverage, mutants, gatesim, slack, levels

The clocks group failed only because its pending row had nothing left to cover: every one of the 1,294
port registers lies within the 56 ps window at every corner (41.1 ps at SS, on an intake write-data
register), and the clock pins' slew is 51.4 ps against 60 ps. The row is removed. Setup and hold are as
the finish stage read them. The electrical group has 13 slew pins at SS, the worst ``hold7440/A`` at
496.7 ps, a delay cell that hold repair put beside its west station flop at the far end of
``pass_in_wire_294``. The static drop is 2.73% on VDD and 2.94% on VSS against the top's 2.2% share,
worst at ``u_slice1``'s supply pins, where run 54 read 1.91% and 1.78% with the same grid, SRAM powers
and slice power (187 mW for the block in both). We have not traced the difference.

The flat run on run 57's slice and run 61's top (``make check-flat``)::

    FLAT TIMING FAIL: 9 items at SS
    FLAT TIMING FAIL: 193 items at FF

At SS the items are the top's own -51.2 ps and the eight ``scan_out`` setup budgets, missed by 39.0 to
83.0 ps outside the slice with 191 to 313 ps to spare inside it. At FF they are hold budgets at the
slices' inputs (``arr_data``, ``rel_data``, ``arr_release``), four ``pass_in_data`` bits by at most 1.4 ps,
one ``scan_in`` and -16.0 ps inside the flat design. The port budgets themselves are met at SS with
126.4 ps to spare on the descriptor inputs, 77.6 ps on its outputs and 142.2 and 335.2 ps on the passing
bus, and the top's registers arrive 11.0 ps before the mean of all registers.

The project's checks on runs 57 and 61: the scan flush passes through the slice's 2 chains and the top's
8, the four-state reset check passes on the RTL and on both netlists, and every known-bad case fails as
it must. The targets check passes on the layouts (outline, aspect, layers, SLVT share, pin sides,
orientations and channels) and fails on the reports, since the summed static drop is 3.20% on VDD and
3.58% on VSS against 3%.
