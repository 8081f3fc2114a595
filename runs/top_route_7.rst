Top tree aligned on its clock gates, and port hold at the ECO
=============================================================

Run 54 left the top open on two groups that both came from its clock tree, and on its port hold. The
intake's 64 write-data registers, which are port registers of ``desc_in_data``, sat 80 to 133 ps before
the mean arrival against the 56 ps window, and the worst setup paths were set by skew between the tenant
stage's gated subtrees. Sign-off also read hold at the ports 19.6 ps worse than the flow did. Runs 55 and
55b rebuilt the top from its floorplan on run 53's slice views with three changes to the flow.

Clock gates that the legalizer moves
------------------------------------

We first added a step to the tree script that finds the port registers (the ends of every path from an
input and the starts of every path to an output, 1,294 of them), puts delay buffers in front of a clock
gate whose port registers come early, and moves late port registers onto a buffer of their own one level
further up their branch. Its first run found 7 port registers instead of 1,294, because the database
escapes the brackets in instance names that timing names leave bare. Its second run reported the intake's
group 9.0 ps from the mean after one delay buffer, while the finished tree stage had it at -96.7 ps.

The difference came from the legalizer. CTS places its buffers where the tree wants them, over the cells
already placed, and the legalization that follows moved clock gates out from under them, up to 48 um in
the spine::

    moved _26915_ 47.954 um
    moved _26897_ 26.886 um
    moved _26912_ 28.095 um
    icg CLK 257.7 GCLK 325.2   (before legalization)
    icg CLK 237.1 GCLK 264.3   (after)

A gate moved next to its subtree's root drives a short wire, and its 64 flops came 86 ps earlier than
measured. The tree is now legalized before anything is measured, every step is legalized with the clock
gates held in place before it is judged, and the alignment runs again after the tree stage's repair,
which resizes clock gates on their enable paths, followed by a second hold repair.

Gated subtrees
--------------

With the measurement right, the tree stage of run 55 showed how far CTS leaves its gated subtrees apart.
Each gate's flops against the mean of all registers, at SS on the placement estimate:

=================================  =========  =========
group                              flops      mean (ps)
=================================  =========  =========
``_26915_`` (intake write data)    64         -96.7
``_26897_``                        64         -77.0
``_26912_``                        64         -44.8
``_26901_``, ``_26898_``           64 each    -41
ungated (register tree)            331        +42.4
``_26905_``                        76         +80.6
=================================  =========  =========

Run 55 aligned the port registers only. Run 55b, from the same placement, first brought every gate whose
flops came more than 20 ps early to within about 10 ps of the mean (8 gates and 14 delay buffers in the
first pass, 8 gates and 8 buffers in the second), then aligned the port registers. After the second pass 6
port registers were more than 40 ps from the mean on the placement estimate, the worst at -44.6 ps:

==========================  ===============  ===============  ===============
item                        run 54           run 55           run 55b
==========================  ===============  ===============  ===============
setup after the tree (SS)   -57.6 ps         -55.0 ps         -29.4 ps
hold buffers at the tree    5,934            5,407 + 401      5,248 + 501
global route overflow       6                5                1
setup at global route (SS)  -67.5 ps         -81.1 ps         -78.6 ps
hold at global route (FF)   -25.1 ps         -45.4 ps         -17.8 ps
==========================  ===============  ===============  ===============

Run 55b went on to detailed routing and run 55 stopped at its global route. The late groups (``_26905_``
and the register tree's far leaves) are not moved, since a gate cannot be made earlier by a buffer.

Port hold at the ECO
--------------------

The flow's finish report put the worst hold of run 54 at -4.0 ps on ``scan_in[7]``, and sign-off at
-23.6 ps on the same path with the same parasitics. The port budgets take as their reference pin the
register nearest the mean arrival, chosen when the SDC is read. The ECO and the finish stage read the SDC
before the extracted parasitics, so they chose a register that is 19.6 ps later at FF with wires::

    reference u_dispatch.g_slice[2].u_buffer.spare_data[10]/CLK  257.8 ps  (SDC before SPEF)  slack -4.0 ps
    reference merge_data[18]/CLK                                  238.2 ps  (SDC after SPEF)   slack -23.6 ps

Both stages now read the SDC after the parasitics. The via resistances that sign-off sets on the cut
layers make no difference to the extraction, which takes them from the rules file (the slice's SPEF was
the same byte for byte with and without them).

Hold repair in run 54's ECO had also stopped at the first west station flop of the passing bus for 2,900
iterations, since the bus's west pieces are don't-touch, and so repaired nothing behind it. The ECO now
opens those pieces for hold repair alone and moves each delay cell that it puts on one to the flop that
it feeds. In run 55b the ECO's hold repair reached its 12 ps margin (354 hold buffers).

Where run 55b stopped
---------------------

Run 55b routed with no violations and went on into its ECO, whose repair reached these figures on the
extracted wires at SS and FF before its route from the guides::

    before repair   setup -129.6 ps (TNS -3,717 ps)   hold -50.7 ps at SS, -36.1 ps at FF
    after repair    setup -18.7 ps (estimate)         hold +12.0 ps (354 hold buffers)

The machine that ran it was replaced while the ECO's detailed route was in its second pass, and its
build folder was lost with it, so run 55b has no routed ECO database, no sign-off run and no flat run.
Its figures after repair are the repair's own estimate on the pre-route wires, not a routed result.
The ECO's log also reported 576 delay cells on the passing bus's west pieces, a count that we did not
trace before the run was lost. Run 57 rebuilds both levels from an empty build folder on the flow of
this record, with the ECO reading its SDC after the parasitics.
