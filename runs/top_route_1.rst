Top clock tree and global route, first runs
===========================================

These runs took the top of commit 9a6a313 from placement through its clock tree to a first global route.
The routed slice was not ready when they started, so the top ran on trial views of the slice: the
abstract of the placed slice and Liberty written, a corner a session, from the slice's clock-tree
database with placement parasitics. Those views sat in ``views/`` for the runs, and the stages were run
by their recipes with the ``make`` environment, ``THREADS=6``. The views that ``make`` wrote later from
the routed slice differ from them (insertion delay 189 to 326 ps at SS against 193 to 297 ps), so
every figure below comes from trial views, and the top must be rebuilt from placement on the routed
slice's views.

Views for the tree
------------------

A first set of trial Liberty, written from the placed slice before its tree existed, gave the slice's
clock pin 1,268 fF and an insertion delay of 707 ps at SS, the delay of one unbuffered net to 4,820
flops. The tree builder balanced the top against it with 937 delay buffers. A top's tree can only be
built on views of a slice that has its own tree, so these were discarded.

Slices on the tree
------------------

Left on ``clk``, the four slices went on the builder's macro tree together with the top's 38 clock
gates::

    [INFO CTS-0011]  Clock net "clk" for macros has 44 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 134 sinks.
    [INFO CTS-0036]  inserted 131 delay buffers
    corner FF: setup WNS 83.2 TNS 0.0, hold WNS -112.9

Hold repair then stopped at its buffer limit (``RSZ-0060``) after 5,291 buffers. The slices' clock pins
are now detached before the tree is built, like the SRAMs', and each slice gets a BUFx16f on the tree
net whose arrival at SS is nearest the top flops' mean arrival less the slice's insertion delay, which
the procedure reads from the slice's SS Liberty::

    block clocks: u_slice0 on clkbuf_block_0 from clknet_1_0_0_clk, tap 177.6 ps at SS against 179.6 (mean 476.9 less 297.4)

That placed the slices where the plan wants them, but hold at FF stayed at -120.8 ps. The spread is
inside the top's own tree: at SS its flops' clocks arrive between 457.4 ps
(``u_merge.g_input[3].u_input.spare_data[28]``) and 586.4 ps (``u_tenant.sweep_pace[0]``). The 134
ungated flops lie all over the die, and their leaves end in long wires::

    18.1  283.0 ^ clkbuf_4_0__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    46.1  329.1 ^ wire3847/Y (BUFx12f_ASAP7_75t_L)
    35.8  364.9 ^ u_intake.stored_count[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

against 243.1 ps at the passing-bus station flops behind their gate. Most failing hold endpoints are
scan inputs between such flops. Delaying whole gated branches was tried in a scratch session (11
buffers brought every branch's mean to within 15 ps of the ungated mean) and changed hold by 12 ps, so
it was dropped. The tree stage now lets the top's hold repair use up to half the instance count in
buffers, which placed 6,809. Detailed placement then failed on 398 cells in the stations (``DPL-0036``),
which the top's padding of one site and the default reach could not fit. The top now places without
padding, and the tree stage legalizes with the same reach as placement.

Global route
------------

The first global route of the repaired tree overflowed in the middle channel. With the slice's
adjustments (M2 0.5, M3 0.25, M4 to M7 0.05), a single pass gave::

    M2              279395        112769           40.36%             6 /  0 / 2424
    M4              484082        164980           34.08%             7 /  0 / 2046
    M6              901409        310162           34.41%             5 /  0 / 2258
    M7             1741403         30811            1.77%             1 /  0 /  1
    Total          4406473        845167           19.18%            19 /  1 / 6737

Summed in 30 x 20 um windows, the overflow lies in the band from y = 100 to 120 um and x = 60 to 270 um,
up to 1,151 in one window, and about 50 a window along the rows over the slices. The channel is 10 um
high and carries the passing bus between the two stations as well as every other east-west net, on
the horizontal layers, while M7 is nearly empty. The run with 50 congestion iterations was stopped
after 21 of them and 30 minutes, so the top has no detailed route yet.

Middle channel
--------------

We counted the channel's tracks against the bus before changing anything. The channel is 9.99 um high
(y = 108.27 to 118.26 um), and its horizontal layers hold 256 tracks on M2, 208 on M4 and 156 on M6
across that height. After the adjustments (M2 0.5, M4 to M7 0.05) and one VDD/VSS pair of the 10.8 um M6
straps, that leaves about 460 east-west tracks, against 576 data bits and the valid of the passing bus,
the two 66-bit descriptor buses and the channel's own cells. M7 runs north-south, so it can carry nothing
along the channel, which is why it stays nearly empty. Over the slices the abstract obstructs M1 to M5
only, so M6 and M7 there belong to the top. The straps take about 6% of M6 and 12% of M7, which leaves
some 3,000 M6 tracks over the height of two slices. The bus cannot fit along the channel, and has to
cross over the slices on M6.

Global placement does not put the stations where the plan does. On the committed floorplan with the
routed slice's views, all 576 west station flops lie within 20 um of the west edge, and of the east
station 386 lie within 20 um of the east edge and 187 within 20 um of the west edge. By wire length alone
a station flop may sit anywhere between its two nets, so nothing holds it at W/4 or 3W/4.

We tried placing the stations by query in the floorplan. Each bit's flop stood FIRM on every other row of
the channel, the west station spread over the south-west and north-west slices' width in the order of its
pin's height and the east station repeating that pattern 184.6 um further east. A station-to-station net
then has both ends in the channel, so its shortest route runs along it, and the first pass put the bus
there. The router's rip-up rounds took about a minute and a half each at that overflow, and a run of 30
rounds was stopped after 17 rounds and 25 minutes. A second try also placed each bit's inverter (the QN
to D inverter between the stations) in the spine at the height of the bit's pins, so that each half of
the middle wire became an L over a slice. That cut the first pass to a quarter, but after five rounds it
still left twice the overflow of the committed floorplan, again in the channel beside the stations, and
its detailed placement failed (``DPL-0004``, 842 cells outside rows). Fixing the stations in the channel
also lengthened the placed wire from 409 to 488 mm (546 mm with the inverters).

These figures come from a scratch global route (``global_route -congestion_iterations N
-allow_congestion``, one thread, the flow's layers and adjustments) on the database after global
placement and scan stitch, before repair and legalization, with the current RTL and the routed slice's
views. The rows at ``4_cts`` are on a tree database, the first of them from the runs above on trial
views::

    committed floorplan, 5 rounds
    M2              256044        113907           44.49%             3 /  0 / 91
    M4              448046        147736           32.97%             4 /  0 / 138
    M6              885575        332862           37.59%             3 /  0 / 831
    Total          4253426        833127           19.59%            10 /  1 / 1062

=================================  ========  ======  ======  ======  ======  =======
floorplan                          database  rounds  M2      M4      M6      total
=================================  ========  ======  ======  ======  ======  =======
committed, trial views (above)     4_cts     n/a     2,424   2,046   2,258   6,737
committed                          3_2       0       1,660   1,468   4,971   10,185
committed                          3_2       5       91      138     831     1,062
stations in the channel            3_2       0       22,961  40,872  35,657  99,661
stations in the channel            4_cts     0       31,481  35,460  51,280  118,239
stations in the channel            3_2       30      n/a     n/a     n/a     stopped
stations and inverters placed      3_2       0       5,992   4,081   13,280  24,190
stations and inverters placed      3_2       5       176     228     1,911   2,324
=================================  ========  ======  ======  ======  ======  =======

The first try went through placement and the tree by the flow's stage scripts, run directly because
``make`` would have rebuilt the slice from synthesis in this build folder. At placement setup was
-395.6 ps (TNS -12,171.4 ps) and hold +9.9 ps, at 70,950 um2 (89%). After the tree setup at SS was
-169.6 ps (TNS -5,986.4 ps) and hold at FF -34.9 ps, where hold repair stopped after 162 buffers
(``RSZ-0064``). The committed floorplan, placed the same way, came to -294.3 ps (TNS -8,242.8 ps) and
hold +9.5 ps at 71,220 um2 (89%), and after its tree to -211.5 ps (TNS -4,442.6 ps) at SS and hold
+3.5 ps at FF, with 6,181 hold buffers at 71,871 um2 (90%). In both the worst setup paths end at the
tenant stage's refill sum, and none of the worst paths is on the bus.

Neither try is kept, so the floorplan is unchanged: outline, channel height, layers and the stations'
intended places all stay as the requirements give them. The committed floorplan does not meet the plan's
stations at about W/4 and 3W/4, since placement leaves them in the strips, and its overflow of 1,062
after five rounds also lies in the channel (x = 90 to 240 um). A five-round global route of its tree
database was stopped after almost seven minutes without a result, and the full route of 50 rounds was not
run. Holding the stations near W/4 and 3W/4 will need the bus's middle wires kept off the channel, or a
channel high enough for the roughly 700 nets that would then cross it (about 23 um at two thirds of its
tracks, which the 1.6:1 outline does not allow without a larger die).

Figures
-------

Timing is at SS for setup and FF for hold, placement parasitics, on the trial views. Global placement
of the top diverged near its end and fell back to its iteration 323, at a density overflow of 0.155::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.129755, HPWL increase: 25.3242%.
    [WARNING GPL-0999] Revert to iter:  323 overflow: 0.155 HPWL: 375743999

=========  ==========  ==========  =========  ========  ========  ============
stage      WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC       area (um2)
=========  ==========  ==========  =========  ========  ========  ============
3_place    -495.8      -46,084.6   +10.4      0.155     n/a       71,079 (89%)
4_cts      -293.3      -21,163.1   +0.7       n/a       n/a       71,780 (90%)
5_1_grt    n/a         n/a         n/a        6,737     n/a       71,780 (90%)
=========  ==========  ==========  =========  ========  ========  ============

Not done or not checked
-----------------------

The top has no detailed route, fill, GDS or sign-off run. The channel's horizontal capacity must be
settled first, in the floorplan (a taller channel, or the stations' bus taken over the slices on M6 and
M7) or by guiding the bus there, and judged by the global route. The 6,809 hold buffers follow from the
top tree's 129 ps of spread, which the tree settings have to bring down; the hold margin that the slice
keeps for the flat run is not yet checked against it. The figures rest on trial views of the slice and
on SRAM views that are typical only, so they are estimates.
