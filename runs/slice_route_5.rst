Slice at eight profiles: hold buffers, static IR and the second global route
=============================================================================

Runs 39 to 41 took the slice of commit 6bd7dbf (``PROFILE_COUNT`` 8, 28,954 cells after synthesis) from
synthesis to global route at 4 threads. The floorplan derived a core of 156.44 x 105.30 um and a die of
158.60 x 107.46 um (17,043 um2) at 52% start utilization, against 160.16 x 108.54 um at 16 profiles.

=================================  ============  ============
item                               run 39 to 41  run 30 to 31
=================================  ============  ============
cells after synthesis              28,954        29,825
setup after placement repair (SS)  -7.2 ps       n/a
hold endpoints before tree repair  2,117         2,337
hold buffers inserted by the tree  3,146         about 3,300
first global route overflow        0             0
setup after the first route (SS)   -223.7 ps     -147.5 ps
hold after the first route (FF)    -35.1 ps      -42.2 ps
second route after repair          overflow 6    overflow 0
=================================  ============  ============

The repair on the global routes inserted 703 hold buffers on 1,054 endpoints and 136 buffers for slew,
and the second route ended with 6 overflows on M4, in the gap between the two banks of the east
state-bank column (x about 93 um, y 41 to 66 um)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Where the hold buffers go
-------------------------

The endpoints with less than the repair's 6 ps of hold slack at FF on the tree of run 40 were grouped by
the start and end of their worst path, and each inserted buffer was traced to the endpoint it feeds.

==============================================  =========  =======  =========  =======
class                                           endpoints  buffers  endpoints  buffers
                                                before     before   after      after
==============================================  =========  =======  =========  =======
scan shift, Q to SI                             1,185      1,533    96         113
register into an SRAM input (write data, mask)  445        709      281        519
register to register across units               227        435      256        450
register to register in one unit                126        276      120        255
input port to register (mostly ``arr_data``)    126        173      123        136
buffers that reach no failing endpoint          n/a        20       n/a        6
total                                           2,109      3,146    876        1,479
==============================================  =========  =======  =========  =======

Every failing scan hop ran between two clock leaves. The chains were stitched by location over 10 um
strips before the tree existed, the unshared part of the tree costs about 20 ps of derate, and a Q to SI
hop has only about 21 ps of hold slack. The clock stage now stitches the chains again by clock leaf,
with leaves in 25 ps bands of arrival at SS, latest first, and the chain lengths unchanged. The pool and
wheel SRAMs, whose inputs have over 200 ps of setup slack, are clocked two tree levels earlier, so their
50 ps Liberty hold time is met without buffers. The state banks have less than 60 ps of setup slack and
keep their taps. The repair's own count on the same netlist and placement:

========================================  ======================  ============
variant                                   endpoints failing hold  hold buffers
========================================  ======================  ============
as run 40                                 2,117                   3,146
chains by clock leaf                      999                     1,555
chains by clock leaf and early SRAM taps  881                     1,479
========================================  ======================  ============

What remains is mostly the tree's imbalance across its clock gates: ungated flops are clocked at a
median of 194 ps at FF and some gated trees at about 250 ps. Balancing across the gates has not been
tried. The input budgets were left as they are, since the top's real launch reaches the slice pins at
-3.2 ps from the mean at the earliest, so a larger minimum would only move the buffers to the top.

Static IR
---------

The whole sign-off of run 37 found 0.843% on VDD against the slice's 0.8% share, at ``clkbuf_macro_5``
beside the north state banks. The same drop was reproduced with a script of our own on that database
(``analyze_power_grid`` with the kit's resistances, the block's pins as the only feeds, workload power
for the logic and the specification's SRAM powers): 5.90 mV, 0.84%. Rows that start beside a macro begin
just past its halo, where the 5.4 um strap falls on the halo, so those rails were fed from one end over
up to 5.3 um, and the SRAM clock buffers stand at exactly those row ends.

A strap pair at each row end beside a macro column brought VDD to 0.24% (1.67 mV) and VSS from 0.72%
to 0.62% on that database, with only the grid regenerated. The straps run the full core height,
though, and their via stacks stand at the mouth of the east state-bank gap. The slice's repair and
second route then failed earlier, in the incremental route (GRT-0232), so the grid change is not in the
flow. A strap that covers only the macro's rows, and not the gap, has not been tried.

Slew
----

After placement repair no signal pin is over 320 ps. After the first global route of run 40's tree, 376
pins are, the worst 598.5 ps at ``_32435_/A1`` from ``head_data[35]``. Of these, 44 are AO221x1 inputs of
the profile multiplexers (AND3x1 selects with 10 loads and AND4x1 with 7, 322 to 444 ps), so the smaller
profile count did not remove them. Placement repair sees the right limit. What it misses is the wire,
because its estimate clears pins that the routes then put over the limit.

Not checked: no detailed route, ECO or sign-off was run on these changes. The scan flush has not been run
on chains ordered by clock leaf, and the shift mode has not been timed on them.

The second route
----------------

The repair's second route failed in the gap of the east state-bank column in every variant above. The
banks had stood 6 um off the core's north and south edges since run 31, which leaves a gap of 25 um
between the two banks of a column. Three runs of the same netlist (commit 6bd7dbf with the chains by
clock leaf and the early SRAM taps) from floorplan to global route at 4 threads tried two changes, one
at a time and together: the banks 4 um off the edges, which widens the middle gap to 29 um, and a 20%
slew margin in placement repair, so that fewer slews are found only on the routes.

============================  ==========  ==========  =========
item                          banks 4 um  margin 20%  both
============================  ==========  ==========  =========
hold buffers of the tree      1,955       1,562       1,964
setup after first route (SS)  -227.8 ps   -254.2 ps   -182.5 ps
hold after first route (FF)   -51.3 ps    -37.8 ps    -53.6 ps
second route overflow         0           stopped     stopped
setup after repair (SS)       -42.2 ps    n/a         n/a
hold after repair (FF)        +1.0 ps     n/a         n/a
============================  ==========  ==========  =========

The wider gap let the second route converge (run 42), so the banks now stand 4 um off the edges. The
two runs with the slew margin were stopped in their second route, while the margin alone was still in
its extra iterations and the run with both was still repairing, to free the cores for the next slice
run, so they show nothing about the margin's effect on the route.
