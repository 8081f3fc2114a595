Flat timing on run 48's slice and run 50's top
==============================================

``make check-flat`` ran on the final netlist and SPEF of the slice after its ECO (run 48) and of the
routed top without its ECO (run 50), at commit 0dd6b31 of the flow, with the paths given on the command
line (``FLAT_TOP_NETLIST`` and the like). Both corners fail::

    FLAT TIMING FAIL: 1239 items at SS
    FLAT TIMING FAIL: 897 items at FF
    note: 2174 drivers without parasitics reach no other pin: 228 with no net in the top, 56 on a net
      without load in the slices, 1888 with no net in the slices, 2 on a net without load in the top

No driver with a load lacked parasitics, so every slack below is on extracted wires.

==========================================  ===========================  ===========================
item                                        runs 37 and 38               runs 48 and 50
==========================================  ===========================  ===========================
worst setup inside (SS)                     -307.4 ps                    -106.7 ps
worst hold inside (FF)                      n/a                          -59.5 ps
top registers' clock mean against all (SS)  within 16 ps                 +84.6 ps
top port registers outside the window (SS)  up to 89 ps from the mean    1,230, 65.4 to 134.8 ps
slices' ``scan_out`` setup budgets (SS)     missed by up to 64.9 ps      missed by up to 65.6 ps
``rel_data`` hold outside the slices (FF)   missed by up to 106.5 ps     missed by up to 43.9 ps
``pass_in_data`` hold (FF)                  n/a                          -11.9 to -59.5 ps
==========================================  ===========================  ===========================

Most of the SS items are one fault. The top's registers arrive 84.6 ps after the mean of all registers,
while each slice's sit 16 to 19 ps before it, so nearly every port register of the top lies 65 to 135 ps
from the mean against the 56 ps window. The top's tree tapped the slices by the insertion delay in the
Liberty views of run 46 (386 ps at SS), with the slice pins at 143.7 ps against 139.5 ps asked. In the
flat run the slices' registers arrive some 230 ps after their pins, so the tap was about 150 ps too
early, and the top's tree in turn too late. The cause is the figure that the tree reads: it takes the
view's ``max_clock_tree_path`` (388.3 ps rise at SS in run 48's view), which is the latest register of
the slice, where the balance needs the mean. The same view gives 199.7 ps as ``min_clock_tree_path``,
and the mean lies between the two. The views stage should write the slice's mean register latency from
its clock pin beside the Liberty, and the top's tree should aim at that. Neither has been changed yet.

The FF items are the hold that the top leaves to its ECO stage, which has not been run on run 50: the
passing bus's west pieces, the descriptor inputs and the release data from the slices into the merge
registers. The ``scan_out`` setup misses are as in runs 37 and 38, on the slices' last scan hops.

Run 51: taps on the flops' mean latency
---------------------------------------

The views stage now writes the mean clock latency of the slice's flops beside each Liberty view
(276.9 ps at SS, 214.3 ps at TT and 178.8 ps at FF for run 48's slice, against 388.3 ps for
``max_clock_tree_path`` at SS), and the top's tree aims the slice taps at it. Run 51 took the top of
commit ec7b5f6 from floorplan to global route at 8 threads on the committed views, which are run 48's
final ones::

    slice taps: mean 497.9 ps, slices at 197.7 ps against 221.0 (mean less 276.9)
    slice taps: 1 delay buffers before the slices, slices at 228.3 ps against 214.7 (mean 491.6)

So the slice pins now get the clock about 85 ps later than in run 50 (143.7 ps), which on the flat run's
figures would bring the slices' flops to within a few picoseconds of the top's mean. No flat run has
been made on this tree. After its repair the tree stands at setup -57.6 ps at SS (an input port into a
clock gate's enable) and hold +3.9 ps at FF with 5,934 hold buffers. Its global route on the final
abstract has a wire overflow of 181 in CUGR's count, where run 50 on the placement abstract had none,
and it was not taken further. CUGR names its bottleneck on M4 at (169.3, 118.6) um, where the middle
channel meets the spine beside the north-west slice. The obstructions of the two abstracts differ in
just that way: the placement abstract obstructs M1 to M5 over 1.08 to 160.00 by 1.06 to 107.21 um, and
the final one over 0.54 to 160.00 by 0.04 to 108.04 um, because the routed slice has wires in its 1.08
um core margin. Each slice therefore takes up to a micron more of the channel and the edge gaps. Keeping
the slice's wires inside its core, or a channel wider by the margin, would answer it; neither has been
tried.
