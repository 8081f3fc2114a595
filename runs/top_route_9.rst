Top of run 62: the west station's clock, the supply mesh, and two ECO trials
=============================================================================

Run 62 is ``make signoff`` at commit 1406d04 from an empty build folder at 8 threads, end to end: both
levels to GDS through their ECO stages, the whole ``signoff`` run of each, and the project's checks. The
top's flow differs from run 61's in two places.

* The tree stage no longer puts delay buffers in front of the west passing-bus station's clock gate. In
  run 61 the port-register alignment gave that gate two, which put the station's 576 data flip-flops 38 ps
  after the reference register at SS. A path from an input port gets no pessimism credit for the tree that
  it shares with the reference register, so at SS the hold check on ``pass_in_data`` also pays the 5% OCV
  on both clock paths, about 45 ps, and every bit needed a delay cell at the far end of its west piece.
* The M8 and M9 mesh has the M6 and M7 straps' pitch, 10.8 um instead of 21.6 um. In run 61 the largest
  currents of the VDD grid ran in M8 beside the M9 vias (3.75 mA), and the drop at the slices' supply pins
  was 2.73% on VDD and 2.94% on VSS.

The top was built first on the slice views in the checkout (run 57's), and again on run 62's own slice
views once they were found to differ (62b, ``runs/slice_route_11.rst``).

The west station
----------------

The ECO's hold repair starts from the extracted wires of the detailed route. The west station's flops
no longer lead its list::

    run 61:  0 | ... | -49.742 | -21668.406 | pass_mid_data[36]$_DFF_P_/D
    run 62:  0 | ... | -47.257 |   -615.967 | u_intake.g_bank[0].u_storage.write_data[46]$_DFF_P_/D

==============================  ==============  ==============  ==============
item, finish stage              run 61          run 62          run 62b
==============================  ==============  ==============  ==============
slice views                     run 57's        run 57's        run 62's
setup at SS after the tree      -35.6 ps        -39.8 ps        -40.6 ps
global route overflow           6               7               16
setup at SS                     -51.2 ps        -34.9 ps        -62.7 ps
hold at SS                      -39.6 ps        -15.4 ps        -1.5 ps
hold at FF                      -27.2 ps        -14.0 ps        -8.8 ps
slew pins over 320 ps           13              14              6
detailed route violations       0               0               0
==============================  ==============  ==============  ==============

Hold at SS is now within a few ps, and the worst hold paths at FF are the intake's ``desc_in_data``
registers and, in the first build, ``scan_in[7]`` into the first flop of its chain. The worst setup
paths are still the tenant stage's refill sums (``u_tenant.refill_floor[32]`` to ``_26958_``), and the
spread between the two builds shows how much the ECO's new route of every net moves them. In run 62b the
worst slew pin is ``pass_mid_data[294]/D`` at 453.4 ps, at the end of a west piece whose wire came out
of the ECO's route at 33.8 fF against a median of 20.7 fF over the 576 pieces, driven by its pin buffer
alone.

Two ECO trials
--------------

A side branch (commit 8e8e26b) changed the ECO's repair in two ways, each for a cause found in run 61's
ECO. A register that setup repair resizes loses the extracted parasitics of its nets to the placement
estimate, which put 31.5 fF on ``scan_in[7]``'s wire against 21.0 fF extracted, so hold repair saw
+13.8 ps where the routed top had -38.9 ps. And hold repair with the west pieces open put its delay cell
at the driver's end of a piece, where it drove the 180 um wire, and once moved beside its flop the cell
lost that delay (-43.7 ps at SS on ``pass_in_data[0]`` in the database the ECO wrote, where its repair
had reported +12 ps). The branch kept the 655 registers fed from input ports out of setup repair and put
a buffer beside each west station flop short of hold with ``insert_buffer``, leaving the pieces closed.

Run 63 took run 62's first routed top through that ECO, and run 64 took run 62b's:

=============================  ==========  ==========  ==========  ==========
item, finish stage             run 62      run 63      run 62b     run 64
=============================  ==========  ==========  ==========  ==========
ECO                            1406d04     8e8e26b     1406d04     8e8e26b
setup at SS                    -34.9 ps    -54.9 ps    -62.7 ps    -75.1 ps
hold at SS                     -15.4 ps    -6.0 ps     -1.5 ps     -2.5 ps
hold at FF                     -14.0 ps    -7.3 ps     -8.8 ps     -12.0 ps
slew pins over 320 ps          14          15          6           11
=============================  ==========  ==========  ==========  ==========

The branch fixed ``scan_in[7]``, but on run 62b's route it gained nothing, and the buffers beside the
flops have the slew of the whole piece at their inputs (498.8 ps at ``pass_hold_1698011/A``). Setup
repair ended with the same figures in both versions, so the setup differences come from the new routes.
The branch was not taken in.

Sign-off, flat run and checks of run 62
---------------------------------------

``make signoff`` ran ``signoff`` on run 62's slice and on run 62b's top with the slice's GDS merged::

    SIGNOFF FAIL qrl_slice (not signed off): 21 passed; failed: routing, slack, record; open: bench,
    coverage, mutants, gatesim, electrical
    SIGNOFF FAIL qrl_top (not signed off): 21 passed; failed: ir, record; open: bench, coverage,
    mutants, gatesim, slack, electrical, levels

The top's ir group failed only because its pending row had nothing left to cover. The static drop is
2.03% on VDD and 2.10% on VSS against the 2.2% share, still worst at ``u_slice1``'s supply pins (14.2 mV
on VDD), over the 34 M9 stripes of each rail. The record groups failed on figures that had moved since
the last record (the top's hold slack, and a bench figure that the slice's record lacked); ``signoff run
--only slack --record`` on the top and ``--only bench --record`` on the slice renewed them in
``runs/signoff.csv``. Clocks pass on both levels: the port registers lie within 47.4 ps of their mean in
the slice and 38.2 ps in the top, and the clock pins' slew is 30.4 and 47.5 ps.

The flat run (``make check-flat``)::

    FLAT TIMING FAIL: 9 items at SS
    FLAT TIMING FAIL: 180 items at FF

At SS the items are the top's own -62.7 ps and the eight ``scan_out`` setup budgets, missed by 31.0 to
59.4 ps outside the slice with 198 to 312 ps to spare inside it. At FF they are hold budgets at the
slices' ``rel_data`` and ``rel_valid`` outputs (up to 29.7 ps short outside the slice, made up inside
it), three ``desc_in_data`` bits by up to 9.0 ps and two ``pass_in_data`` bits by up to 1.4 ps against
their budgets of 0, and -11.2 ps inside the flat design. The top's registers now sit 0.9 ps before the
mean of all registers at FF and the slices' within 1.6 ps of it (run 61: 13.1 ps before, and up to 4.0
ps after), since the tree's slice taps took no delay buffer on run 62's views. Budgets at the slices'
inputs now pass. The top's flow times the slice's ports against the slice's own timing views, not
against the budgets, so its repair spends the slice's inside margin on the outputs' hold and on
``scan_out``.

The project's other checks pass: the scan flush through both of the slice's chains and all eight of the
top's, the four-state reset check on the RTL and both netlists, and the targets check, now with the
summed drop at 2.51% on VDD and 2.75% on VSS against 3%. Each check failed its known-bad case, as it
must.

Where the top's setup goes
--------------------------

The worst path of run 62b's sign-off run, ``u_tenant.full_reach[20]`` to ``u_tenant.store_word[47]``,
has about 22 stages of logic and wire buffers, but much of its miss is in the clock. The launching flop
hangs on the tenant stage's gated tree, behind a gate delay buffer, and the capturing flop on the
ungated register tree, behind a chain of eleven delay buffers (``delaybuf_49`` to ``delaybuf_59``) that
lines that tree up with the gated ones. The two clock paths part at the clock port, so the report
credits no reconvergence pessimism::

    ^ u_tenant.full_reach[20]$_DFF_P_/CLK     0.4737   launch, late
    ^ u_tenant.store_word[47]$_DFF_P_/CLK     1.5369   capture, early (0.4171 after the edge)
                                     0.0000   clock reconvergence pessimism

About 0.40 ns of the launch path and 0.37 ns of the capture path lie apart, and the 5% derate on both
costs about 39 ps, with the launch some 12 ps later than the capture besides. A tree in which the gated
and ungated registers share a trunk down to their gates would give that pessimism back on most paths.
We have not tried it.
