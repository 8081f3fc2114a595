Slice placement, first runs
===========================

These runs took the slice RTL as it stood in the work tree before its first commit, through synthesis,
floorplan, global placement with the scan stitch, design repair and detailed placement
(``make place-slice``). Run 2 differs from run 1 only by RTL edits made in between.

Outline
-------

The outline follows from the synthesized area at a start utilization of 52%, counted as cells, taps and
macros over the core on the placed netlist before repair.

===============================================  ==========
item                                             area (um2)
===============================================  ==========
4 x fakeregfile_128x64 (8.36 x 33.6)             1,123.6
4 x fakeram_256x64 (16.72 x 42.0)                2,809.0
1 x fakeram7_256x32 (8.36 x 42.0)                351.1
cells from synthesis                             2,935.4
scan swap, 4,040 x (0.3645 - 0.2916)             294.5
total before taps                                7,513.6
core at 52% with the 146 : 100 aspect            148.23 x 99.36 um
===============================================  ==========

The floorplan script computes this from the netlist every run, so it follows the RTL until the outline is
frozen. The tap estimate in it is high, so the measured start utilization is 51.6% (7,605 um2 over
14,729 um2), and 52.9% after repair. The die adds a margin of 1.08 um all round (150.39 x 101.52 um).

Floorplan
---------

The pool pair stands at the west edge in two columns (MY on the left, R0 on the right) with a 14 um
channel between their pin edges, the state-bank pair stands with a 14 um channel around the arrival
pipeline, and the wheel faces the east side of the banks across 12 um. The logic between the pairs takes
40% of the width that is left and the logic beside the pins 60%. Rows are cut 2 um around each macro and
hard blockages of the same size keep global placement out. The 165 signal pins sit on M4 along the east
edge in the order of ``flow/qrl_slice/pin_order.txt``, 0.576 um apart.

``scripts/check_floorplan.tcl`` passes on ``3_place.odb``::

    note: utilization 52.9% (7790 um2 over a core of 14723 um2)
    note: chains: 2020, 2020 flops
    FLOORPLAN CHECK PASS

On the global placement database the halo items fail, because global placement lets a few cells into
the blockages before legalization, so the check is run after detailed placement.

Timing
------

Setup misses by 903 ps in run 1 and 950 ps in run 2, far from the round's -56 ps. The paths are the
RTL's, and the placement adds little to them (the worst arrives at 2,000 ps against 1,086 ps required).
The worst distinct start and end points of run 2:

========  ==========================================  ===================================
slack     startpoint                                  endpoint
========  ==========================================  ===================================
-950.0    u_pipeline.charge_tick_advanced             free_head[25]
-942.7    u_pipeline.charge_tick_advanced             u_allocator.queue[67]
-930.7    u_pipeline.charge_tick_advanced             u_allocator.queue[45]
-928.9    bank_write_address[2]                       u_pipeline.charge_tokens[13]
-927.9    bank_write_address[2]                       u_pipeline.charge_tokens[16]
========  ==========================================  ===================================

The first group runs from the pipeline's charge decision through the count of pool entries taken into the
allocator's free-entry queue shift and the free head, which is one cycle of arithmetic and a wide shift
behind a decision. The second runs from the write-back address through the bypass compare into the charge
stage's tokens. Run 1's worst path was the same kind, from ``bank_write_data`` (the pipeline's write-back
word) into ``u_allocator.queue``. Both need a register split in the RTL: the flow can't recover 900 ps.
Hold is -7.9 ps with an ideal clock, and is left to the clock tree step.

Not done
--------

Timing repair (``repair_timing``) is not run at placement, so no SLVT is used. The clock tree, routing,
DRC and the fast corner are not part of the flow yet.
