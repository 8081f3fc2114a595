Irshad-QRL integration
======================

Irshad-QRL is delivered as one hard macro, ``qrl_top``, which paces the receive
descriptors of one 400GbE port. It sits between the port's packet parser on its
west edge and its DMA engine on its east edge, and the parser's write bus to the
packet buffer crosses it from west to east through two pipeline stations. The
DPU carries two instances, one per port, and each has its own ports. Inside,
four copies of the hardened slice ``qrl_slice`` fill the quarters of the block,
and the top's own logic lies in a plus shape between them. The ports and the configuration words are in *Irshad-QRL interface*, and
the behaviour and its arithmetic in *Irshad-QRL specification*.

The design is **not signed off**. The layout figures here come from release
1.2 (run 93), whose RTL predates the repairs of ``runs/rtl_repairs_1.rst``,
and are to be measured again on a layout of the current RTL. The open
items are listed under *Open items* below. Every figure here names the run that
made it, and figures that rest on the typical-only SRAM views or on a slice
abstract are marked as estimates.

Outline and placement
---------------------

=====================================  =================================  ==========================
item                                   value                              source
=====================================  =================================  ==========================
outline                                369.360 x 230.850 um, long side    run 54
                                       east to west
aspect and area                        1.6000 : 1, 85,267 um2             run 54
slice sites (abstract of run 53)       160.002 x 108.270 um               run 54
slice as routed                        160.00 x 108.27 um, 17,323 um2     run 53
slice orientation                      NW R0, SW MX, NE MY, SE R180       top floorplan
spine, channel, strips, edge gaps      33.36, 10, 8 and 2.16 um           run 54
instances on the DPU                   2, one per port                    specification
=====================================  =================================  ==========================

The outline is derived from the slice abstract that the top's floorplan reads.
Two slices, the 10 um channel and two 2.16 um edge gaps give the height, snapped
to 0.27 um rows (230.85 um), and the width is 1.6 times that, snapped to
0.054 um sites (369.36 um). The slice keeps its wires out of its core margin
on the north, south and west edges, and its abstract obstructs the area inside
those keep-outs (1.03 to 160.002 um by 1.03 to 107.24 um) on M1 to M5, so the
abstract is the same from the slice's placement to its final route. Run 54 was
built on it, and run 53's finish stage wrote it again unchanged. The abstract carries
``SYMMETRY X Y``, so the one view serves all four orientations. The sign-off
goal allows at most 86,200 um2, and the targets check holds the aspect to
1.6 : 1 within 0.5%.

Each instance is placed with its west edge toward its port's parser and its
east edge toward the DMA engine and the packet buffer. The block contains no
pads and no power switches.

Pins
----

======  =============================================  ====  =================  =======
edge    ports                                          pins  layer              pitch
======  =============================================  ====  =================  =======
west    ``desc_in_valid``, ``desc_in_data[63:0]``,     643   M4 and M6 in turn  0.32 um
        ``desc_in_ready``, ``pass_in_valid``,
        ``pass_in_data[575:0]``
east    ``desc_out_valid``, ``desc_out_data[63:0]``,   643   M4 and M6 in turn  0.32 um
        ``desc_out_ready``, ``pass_out_valid``,
        ``pass_out_data[575:0]``
south   ``scan_in[7:0]``, ``clk``, ``rst_n``,          19    M5                 0.48 um
        ``scan_en``, ``scan_out[7:0]``
======  =============================================  ====  =================  =======

West and east pins are 0.2 x 0.032 um and run from 2 um below the north corner
southward. On each edge the floorplan places one descriptor pin ahead of every
eighth passing-bus pin, each bus in descending bit order, so both spread over
the whole edge. No pin faces the channel, a band of 11.2 um at mid-height. The
south pins are 0.024 x 0.2 um, in the order of the table, centred on the middle
of the south edge beside the spine. The pitch of 0.32 um is that of the
floorplan of run 38 (die 231.39 um high). The floorplan derives the pitch from
the die height on a 0.064 um grid, and the 0.54 um lower die of run 50 gives the
same 0.32 um. The exact places are in the LEF view.

Layers
------

=========  =====================================================================
layers     use
=========  =====================================================================
M1 to M5   the slices' cells, signals (M2 to M5, clock on M4 and M5) and
           supply, under the slices' obstructions
M1 to M7   the top's cells and signals (M2 to M7, clock tree on M4 to M7), over
           the slices on M6 and M7 only, where the passing bus runs on M6
M5 to M7   the top's supply straps, at 5.4 um on M5 and 10.8 um on M6 and M7
M8, M9     the top's supply mesh only, at 10.8 um
=========  =====================================================================

The block's abstract obstructs M1 to M9 over the outline (run 38), so the
chip routes no signal over the block on any layer. The supply is joined on M9
(see *Power*). The top's global route uses CUGR, because FastRoute left M6
only about three tracks a routing tile over a slice and did not converge on the
passing bus (run 47). The floorplan also gives each bus bit's cells a row of
their own, off the tiles under an M6 strap pair and at most two bits a tile. On
that floorplan the global route of run 54 had an overflow of 6 on M4 where the
channel meets the spine, which the detailed route cleared, and the bus stays on
M6.

Clock
-----

=====================  ===========================================================
item                   value
=====================  ===========================================================
clock                  ``clk``, one domain, 893 MHz (period 1,119.8 ps)
scan shift             ``clk`` at 100 MHz (10 ns) with ``scan_en`` high
uncertainty            34 ps setup, 8 ps hold
setup corner           SS, 0.63 V, 100 C
hold corner            FF, 0.77 V, 0 C
on-chip variation      5% on cells and nets, 10% on the SRAMs (typical views only)
reference              mean clock arrival at the block's registers
port registers         within 56 ps of that mean (5% of the period)
=====================  ===========================================================

Every port budget below counts from the mean clock arrival at the block's own
registers, so the block's insertion delay is not part of the budgets. The
Liberty view takes its arcs from the ``clk`` pin with the block's tree in them.
The chip's tree must deliver ``clk`` to the pin early by the block's mean flop
latency, which the views stage writes beside each Liberty view
(``qrl_top_SS.latency`` and so on), so that the block's mean arrival lines up
with the clock at the parser and the DMA engine. The Liberty's
``max_clock_tree_path`` is the latest flop, not the mean, and is the wrong figure
for this. On the routed top of run 38 (earlier RTL and outline) the mean
arrival over the top's registers was 456.8 ps at SS and 286.1 ps at FF from the
pin, an estimate. The top's tree taps each slice early by the slice's mean flop
latency (277.1 ps at SS for run 62). In the flat run on runs 62 and 62b the
top's registers arrive 10.3 ps after the mean of all registers at SS and each
slice's within 4.1 ps of it, where a tap by the Liberty's
``max_clock_tree_path`` had put the top's 84.6 ps after it (runs 48 and 50).
In the top's whole sign-off run of run 93 every port register lies within
34.5 ps of its mean at every corner (32.8 ps in run 84, 38.2 ps in run 62b), and in the flat run of
run 71 the top's port registers lay within 48.5 ps of the mean of all registers at SS. The slice's
own port registers lie within 43.5 ps of its mean (runs 87 and 93).

Port budgets
------------

The budgets are the external delays of the functional mode, in ps from the
reference above. An input budget is the latest arrival at the pin after the
clock edge. An output budget is the time that the chip needs outside before the
next edge, so the block presents the output by 1,119.8 ps less the budget and
the 34 ps uncertainty. Hold is checked with zero delay outside. Inputs are
driven by a BUFx2_ASAP7_75t_L and every output carries 5 fF.

=============================================  ==============  =======  ===========
ports                                          direction       max      min
=============================================  ==============  =======  ===========
``desc_in_valid``, ``desc_in_data``            input           450      0
``desc_in_ready``                              output          450      0
``desc_out_valid``, ``desc_out_data``          output          615      0
``desc_out_ready``                             input           615      0
``pass_in_valid``, ``pass_in_data``            input           500      0
``pass_out_valid``, ``pass_out_data``          output          500      0
``rst_n``, ``scan_en``, ``scan_in``            input           559.9    0
``scan_out``                                   output          559.9    0
every port, scan shift mode                    both            5,000    0
=============================================  ==============  =======  ===========

The ready of each descriptor port has the budget of its data. ``rst_n`` and the
scan ports take half the period in functional mode.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 8
consecutive rising edges of a running ``clk``. It is registered at the pin and
passes through two more register levels in the top and two in each slice. The
two passing-bus stations take ``rst_n`` directly.

========================================  ==================================================
after                                     behaviour
========================================  ==================================================
``rst_n`` falls                           ``desc_in`` can take a word up to the third rising
                                          edge with ``rst_n`` low, and ``desc_out_valid`` can
                                          be high up to the fourth. Words taken on
                                          ``desc_in`` then are discarded with every word in
                                          flight, and a word that leaves on ``desc_out`` then
                                          is delivered. At a slice's ports, counted from the
                                          slice's own ``rst_n``, ``arr_ready`` can be high up
                                          to the second edge and ``rel_valid`` up to the
                                          third, with the same outcome. ``pass_out_valid``
                                          is low from the first edge with ``rst_n`` low.
``rst_n`` rises                           The top loads its 256 tenant words (128 cycles) and
                                          each slice its 512 QP words and 256 wheel slots
                                          (256 cycles). ``desc_in_ready`` and
                                          ``desc_out_valid`` stay low until all of this is
                                          done, about 260 cycles.
init done                                 ``desc_in_ready`` rises. Traffic passes before any
                                          configuration, at prescaler 64 and every rate
                                          and burst at its largest value.
passing bus                               runs again two cycles after ``rst_n`` rises
========================================  ==================================================

The parser must not write the passing bus while ``rst_n`` is low, because
those beats are not kept. The parser must wait for ``desc_in_ready`` before it
sends descriptors, rather than count cycles.

Passing bus
-----------

The parser's 576-bit write bus (512 data and 64 sideband bits) and its valid
cross the block from ``pass_in`` to ``pass_out``. A beat that enters in cycle c
leaves in cycle c + 2, once, and the bus has no back-pressure. Both stations of
577 flip-flops stand in the spine, so each bit runs in three pieces at its
pin's height.

==============================  ==============================================  ==========
piece                           cells                                           length
==============================  ==============================================  ==========
west pin to west station        BUFx6f at the pin, over the west slice on M6    179.7 um
west to east station            across the spine                                15.7 um
east station to east pin        INVx8 beside the station, over the east slice   169.9 um
                                on M6, BUFx4 at the pin
==============================  ==============================================  ==========

The lengths are those of run 54. The floorplan refuses a piece above 205 um,
the length over which one buffer holds the 320 ps slew limit at SS on the
placement's wire estimate. Each bit's cells stand on a row of their own, in pin
order, off the routing tiles under an M6 strap pair, so a bit leaves its pin's
height only where the straps or its neighbours take the rows (60 west bits
lie more than a tile from their pin in run 54). The valid flip-flops are reset and clocked every
cycle. The data flip-flops are clock gated, station 1 by ``pass_in_valid`` and
station 2 by station 1's valid, so ``pass_in_data`` is captured only with
``pass_in_valid`` high.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate has its test enable on
``scan_en``. The block has 8 chains from ``scan_in[i]`` to ``scan_out[i]``.
Each runs through a segment of the top's own flip-flops, then one of the two
chains of one slice, and ends on one top flip-flop beside the slice's
``scan_out`` pin. The chains are stitched after placement, so the RTL ties
the slices' ``scan_in`` pins low and drives ``scan_out`` with zeros. Shift runs
at 100 MHz with ``scan_en`` high, and ``scan_en`` is held low in functional
mode. The chip therefore carries 16 chains of this block, 8 from each instance.

The lengths below were counted by tracing the final netlists of run 84 (top)
and run 81 (slice), and the scan flush shifted through all eight chains of
those layouts (runs 71 and 75 gave the same lengths) and again through those of
runs 87, 87b and 93. Top flops counts the segment ahead of the slice and the one flop
after it. Inversion 1 means that ``scan_out`` shows the complement of the bit
shifted in.

=====  ===========  =========  ===========  ======  =========
chain  slice chain  top flops  slice flops  total   inversion
=====  ===========  =========  ===========  ======  =========
0      u_slice0, 0  488        2,423        2,911   1
1      u_slice0, 1  489        2,424        2,913   1
2      u_slice1, 0  489        2,423        2,912   0
3      u_slice1, 1  489        2,424        2,913   1
4      u_slice2, 0  489        2,423        2,912   0
5      u_slice2, 1  489        2,424        2,913   1
6      u_slice3, 0  489        2,423        2,912   0
7      u_slice3, 1  489        2,424        2,913   1
=====  ===========  =========  ===========  ======  =========

Power
-----

The block has one supply pair, VDD and VSS, at the 0.70 V of TT, with no power
switches or retention. Its supply pins are the M9 stripes of its mesh, 1.6 um
wide at a pitch of 10.8 um, running north to south (run 62). The chip's M8 and
M9 grid joins the block on those stripes, at the same pitch.

================================  ===============================================  ============
item                              value                                            source
================================  ===============================================  ============
static drop allowed, each rail    3% (21 mV), from the block's M9 pins             specification
share inside the slices           0.8% (5.6 mV)                                    specification
share in the top's own grid       2.2% (15.4 mV)                                   specification
SRAM power, fakeram_256x64        4 mW each, 16 in the block                       estimate
SRAM power, fakeram7_256x32       2.5 mW each, 4 in the block                      estimate
SRAM power, fakeregfile_128x64    3.5 mW each, 20 in the block                     estimate
SRAM power in all                 144 mW                                           estimate
block power on the workload, TT   212.8 mW                                         run 105, estimate
slice power on the workload, TT   45.5 mW                                          run 105, estimate
slice drop, VDD and VSS           0.60% and 0.64%, within its share                run 105, estimate
top drop, VDD and VSS             2.47% and 2.55%, **over its share**              run 105, estimate
slice and top drop summed         3.07% on VDD and 3.19% on VSS, **over 3%**       run 105, estimate
================================  ===============================================  ============

For IR analysis at chip level the SRAMs are taken at the powers above and the
logic at the power of the testbench's workload, and the block figure counts
each slice at its own run's figure. The slice has one more M5 strap pair just
beyond the halo on each state-bank column's pin side, two pairs in all, and its
drop peaks at 0.64% on VSS at a north state bank's clock buffer
(``clkbuf_macro_5``, run 105). The top's drop peaks at 2.55% on VSS over ``u_slice3``,
over the top's 2.2% share, and the two levels add to 3.07% on
VDD and 3.19% on VSS against the 3% allowed (run 105). Both are estimates, on
the slice abstract and the SRAM powers above. The top's M8 and M9 mesh has a
pitch of 10.8 um, and its grid has not yet been repaired for these figures, so
the block is not signed off.

Views
-----

``make handoff`` builds the hand-off set into ``build/handoff/`` from the final
databases of both levels, with a manifest that gives each file's source, stage,
corner, mode and SHA-256. From an empty build folder it runs the whole flow. It
ran with ``HANDOFF_FROM_BUILD=1`` on the finished slice and top of run 93 and
wrote 35 views and reports, with the abstract, pin-edge and manifest checks
passing and the flat run's passing verdict at SS and FF in its reports. The set holds
the views below, each made by the target named.

============================  ========================  ===============================
view                          corners or modes          made by
============================  ========================  ===============================
GDS, slices merged            n/a                       ``finish-top``
LEF abstract                  n/a                       ``finish-top``
Liberty timing model          SS, TT, FF                ``views-top``, a corner a session
gate-level netlist, scanned   n/a                       ``finish-top``, with the slice's
SPEF of the top and slice     SS, TT, FF                ``finish-top``, ``finish-slice``
SDC                           functional, scan shift    the block's constraints
port budgets                  functional, scan shift    the sign-off limits
pin order                     n/a                       the slice's pin-order file, the
                                                        top's floorplan
flat timing reports           SS, FF                    ``checks``
============================  ========================  ===============================

Every timing view is an estimate while the SRAM views are typical only. The
Liberty model is written in functional mode with no driving cell on the ports.

Open items
----------

The items below are open in the sign-off configuration, or in the run records
where the configuration has no row for them yet. The last finished layout is
release 1.2's (run 93, ``make signoff`` at commit 87c2ff8), whose RTL predates
the repairs of ``runs/rtl_repairs_1.rst``.

=================================  ==========================================================  ========
item                               state                                                       run
=================================  ==========================================================  ========
debt recovery                      the recovering QP's list does not drain while it is fed,    bench
                                   in the bench and in gate-level simulation
design review case R3              not reached by any input                                    bench
coverage and mutants               cannot run while the debt check fails                       bench
levels                             the top's sign-off takes no slice verdict but PASS, and     105
                                   the slice's stays OPEN on the debt items above
layout of the current RTL          the slice of run 109 passes every layout and timing check;  109
                                   the top of run 109 misses setup at SS by 14.9 ps and hold
                                   at FF by 8.6 ps and at SS by 9.3 ps
static drop with the SRAM powers   slice 0.63% on its worse rail, within its 0.8% share;       109
of the specification               top 2.553% over its 2.2% share, summed 3.18% over 3%
ECO keeping the routed wires       the last-fix stages keep them on both levels; the ECO       87, 88
                                   stages before them route every net again
=================================  ==========================================================  ========

In release 1.2 every physical and timing item of the slice passes in its whole
sign-off run (run 93). On the top everything else passes, with setup met by 3.7 ps at SS and
hold by 4.2 ps at FF, and the flat run passes at SS and FF (run 93,
``runs/top_route_13.rst``). The last-fix stage now keeps the passing-bus pieces'
wires, and run 95 took run 93's routed top through it with no pin over the slew
limit.

Both ECO stages repair with margins of 20% on slew and capacitance, 40 ps on
setup and 12 ps (slice) or 18 ps (top) on hold, and time the nets that they make on the placement
estimate, so that the route after the repair has room. Without the margins the
route undid the repair (run 49), and without the estimate the repair put small
repeaters on long wires (run 48). The top's ECO then routes the whole top again
on CUGR with timing loaded, since FastRoute's incremental route of the changed
nets sent the passing bus round the slices (run 57). That route moves the
paths that the repair met, so the top then goes through a last-fix stage: it
repairs design rules and hold on the extracted wires with small margins, holds
each slice port to its budget by assigned arcs (at FF each output's earliest
clock to output at the slice's mean flop latency and each input's hold check at
the early mean less the hold uncertainty, at SS each output at its setup budget
point and each input's setup check at its budget), and routes only the nets it
changed with every other wire kept (``runs/top_route_11.rst``). On the top it
first takes out hold buffers that sit on paths within 20 ps of missing setup
and have hold slack to spare, and it repairs without the placement estimate,
which had hidden most of the hold misses from the resizer, in up to two rounds
(``runs/top_route_13.rst``). The slice goes
through the same stage since run 81, with M5 closed over the register files'
pin gaps (``runs/slice_route_14.rst``). The last-fix stage sets its port budgets
on the extracted wires, repairs setup by threshold voltage alone on both levels,
and on the slice is followed by a second round on slew alone and a round that
routes again the nets named by any marker left (``runs/signoff_106.rst``).
Loads over the slew limit that design repair leaves get a buffer at the centre
of each group of them, or halfway to the driver for a single load, on
don't-touch nets too, such as the passing bus's pieces (runs 84 and 105). Up to that stage the
top's repair holds the slice outputs to their budgets by a derate of the
slices' early arcs, scaled to the shortest output arc, since the assigned arcs
cost the tree and the global route too much when set from the tree stage on
(run 69).
