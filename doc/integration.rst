Integration notes
=================

Irshad-QRL is delivered as one hard macro, ``qrl_top``, that sits between the
packet parser on its west side and the DMA engine on its east side. The DPU
carries two instances, one per port. This note says what the chip needs to do
around it. The ports and configuration words are in *Irshad-QRL interface*,
and the behaviour in *Irshad-QRL specification*.

Placement and pins
------------------

The outline is a rectangle of 364.34 x 231.39 um (fixed at RTL freeze) with
the long side east to west. Descriptor and passing-bus inputs are on the west edge, their outputs on
the east edge, and ``clk``, ``rst_n`` and the scan ports on the south edge next
to the middle of the block. Pins are on M4 and M6. The block routes signals up
to M7, and over its whole area M6 and M7 carry its own wires. M8 and M9 carry
the block's supply mesh. The chip's M8 and M9 grid joins that mesh at the same
pitch, and the chip must not route signals over the block on M6 to M9.

Timing at the boundary
----------------------

All ports are timed to ``clk``, counted from the mean clock arrival at the
block's own registers, so the block's insertion delay is not part of the
budgets. The chip's clock tree should deliver ``clk`` to the pin with that
insertion delay taken off, as given in the block's Liberty view.

==================  ======  =============================================
port group          budget  meaning
==================  ======  =============================================
``desc_in_*``       450 ps  the parser's output delay, ready included
``desc_out_*``      615 ps  the DMA engine's input delay, ready included
``pass_in_*``       500 ps  the parser's output delay
``pass_out_*``      500 ps  the packet buffer's input delay
``rst_n``, scan     50%     half of the period on each side
==================  ======  =============================================

Every input meets a register or a single buffer before one, and every output
comes from a register, so the budgets hold at every corner without the chip's
help. Hold is met with zero delay outside.

Reset and start-up
------------------

``rst_n`` is synchronous and must be low for at least 8 rising edges of
``clk``. After it rises the block loads its tables, which takes 256 cycles.
``desc_in_ready`` and ``desc_out_valid`` stay low until then. The passing bus
runs two cycles after reset ends. The parser must not write the passing bus
while the block is in reset, because those beats are not kept.

Scan
----

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, with
``scan_en`` high to shift. Shift runs at 100 MHz. The chains and their
lengths are written with the hand-off views.

Power
-----

The block has one supply pair, VDD and VSS, and no power switches. For IR
analysis at chip level the SRAMs are taken at the values that the
specification gives, and the logic at the power of the testbench's workload.
The block's share of the static drop is 3% per rail in total, which it splits
internally between its slices and its own level.
