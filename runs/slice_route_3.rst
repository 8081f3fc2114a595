Slice clock slew and routing loss, third round
==============================================

This round took the slice of commit f77db32 through placement and the tree stage with ``make`` at
``THREADS=2`` to ``4``, and judged each tree on a global route. The routed slice of *Slice clock tree and
routing, second round* failed sign-off on clock-pin slew at TT (114.4 ps against 60 ps on 139 of 4,820
pins), on hold at FF after routing (-28.1 ps) and on 874 data pins over the 320 ps slew limit at SS. The
new placement ends at +4.1 ps of setup slack at SS and +11.3 ps of hold.

Clock-pin slew
--------------

We read the 139 pins on the second round's routed database, with the TT Liberty and the TT parasitics
of its finish stage. All of them hang on 24 leaf nets of the clock gates' branches, each driven by a
BUFx16f with 7 to 9 loads. In the three that we traced, the buffer stands just west of state bank 0,
and the flops that miss the limit sit east of it, in the channel between the state banks::

    Net clknet_2_2__leaf__22713_
     Wire capacitance: 19.38
    Driver pins
     clkbuf_2_2__f__22713_/Y output (BUFx16f_ASAP7_75t_L) (68, 13)
    Load pins
     _45081_/CLK input (SDFHx1_ASAP7_75t_L) 0.38-0.49 (86, 7)
     _45088_/CLK input (SDFHx1_ASAP7_75t_L) 0.38-0.49 (85, 14)

The driver's output slew is 10.3 ps and every flop on the far side reads 111 to 114 ps. The bank covers
x 70.8 to 79.2 um and y 1.1 to 34.7 um, and blocks M1 to M4. The tree is routed on M4 and M5, so an east
to west clock wire at those rows has to go round the bank's north end. The net carries 19 fF of wire,
over 100 um at the kit's 0.17 to 0.19 fF/um, for a span of 17 um, whereas the flops west of the bank on
the same nets read 34 to 40 ps. It seems that the builder puts a branch's buffers at the branching
points of its tree and moves any that land on a macro to the macro's edge, on either side. Smaller
clusters and a buffer distance were not tried, since the nets at fault are a branch's leaves and not
sink clusters. The wire also stays short in the placement estimate (47.1 ps at most at TT on the tree
stage's database), so the miss shows only once the wires are routed.

The tree stage now runs ``split_leaves_at_macros`` (``flow/lib/macro_clocks.tcl``) after the builder and
before the SRAMs are attached. A sink counts as beyond a macro when the macro, with its halo, lies
between it and its leaf buffer in x and spans both of their rows. Each such sink moves to the nearest
leaf of the same tree (below the same clock gate, or the free clock) that it can reach without
crossing, within 30 um. A sink with no such leaf goes to a twin of its buffer, driven from the same
net and placed among the stranded sinks. On this slice 37 sinks moved to other leaves and 19 twins
were made, all of them on clock gates' branches.

A first version twinned or moved every buffer with far sinks (13 twins, 17 buffers moved) and left 3
pins over the limit at TT. Hold at FF became 19 ps worse than before, though, because each twin puts
the detour on the net above it, and that net then drives all of its leaves late::

     8   44.0   10.2   21.2  199.2 ^ clkbuf_5_26_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     9    7.5   16.5  100.4  299.6 ^ clkbuf_leaf_102_clk_regs/Y (BUFx8_ASAP7_75t_L)

Hold and slew after routing
---------------------------

Both trees were judged on a global route with 5 congestion rounds and the congestion allowed (see below),
with the same layers and adjustments as ``flow/lib/route_global.tcl``. With the new tree, hold at FF on
the global-route wires is -32.2 ps, against -40.3 ps with the old one. The tree stage still closes hold
at +3.5 ps, so the route costs about 36 ps. The worst paths that we read, on the second round's global
route and on the first split, are clock skew, with a capture clock 90 to 110 ps later than the launch
clock. There are 484 slew and capacitance violations
at the global route, against 503, and the worst data slew is 561 ps on ``_29853_/A``. The tree stage,
on the placement estimate, sees 5 at SS.

We tried repair on the global-route parasitics at the end of the global-route stage, on the first split
tree, in a copy of the stage's script with the same 5 rounds and the congestion allowed. It runs
``repair_design``, then ``repair_timing -hold -hold_margin 6``, legalizes with the unchanged cells locked,
and routes every net again, since the incremental route had ended in GRT-0232. The design repair
inserted 150 buffers in 94 nets and resized 42 cells. Hold repair found 846 endpoints and took 13
minutes::

    [INFO RSZ-0032] Inserted 678 hold buffers.

Legalization moved cells 10.6 um at most. On the second global route, hold at FF is +0.1 ps against
-59.1 ps, and setup at SS -72.9 ps against -108.4 ps, which the slew repair may account for.
The slew and capacitance violations fell from 531 to 57. The overflow rose from 570 to 603 (443 on M2),
and the wire from 360,261 to 367,794 um. The clock's worst pin at SS or FF read 80.8 ps after the new
route, against 72.6 ps on the first one, because the tree's nets are routed afresh too.

The same repair on the new tree, from its first global route, inserted 150 buffers in 94 nets, resized
46 cells and placed 849 hold buffers for 655 endpoints. The legalization after it then failed its
check, with 437 cells short of their padding::

    [WARNING DPL-0011] Padding check failed (437).
    [ERROR DPL-0033] detailed placement checks failed.

The locked cells leave too little room for that many new ones, so this repair still needs a legalization
that lets some neighbours move. It was not run in the stage itself either, whose first route does not
converge (see below), and the top uses the same script. So ``flow/lib/route_global.tcl`` is unchanged, and the
repair is the first step to take once the global route converges.

Figures
-------

The tree stage's slack is from its own session (SS and FF loaded, placement parasitics). Clock-pin slew
at TT and hold at FF are from one-corner sessions, as sign-off times them. At the global route, ``SS or
FF`` gives the worse of the two corners from the stage's two-corner session, and violations count the
``report_check_types`` lines for slew and capacitance.

==================================  ============  ============  ============
figure                              old tree      first split   new tree
==================================  ============  ============  ============
hold buffers at the tree            3,315         3,360         3,736
setup at SS, tree                   +10.2 ps      +3.7 ps       +6.1 ps
hold at FF, tree                    +3.5 ps       +3.5 ps       +3.5 ps
clock-pin slew at TT, tree          47.1 ps       47.1 ps       47.1 ps
clock-pin slew at TT, global route  78.7 ps       68.0 ps       56.4 ps
pins over 60 ps at TT               42            3             0
clock-pin slew, SS or FF            82.7 ps       72.6 ps       72.6 ps
pins over 60 ps, SS or FF           62            7             5
hold at FF, global route            -40.3 ps      -59.1 ps      -32.2 ps
setup at SS, global route           -101.3 ps     -108.4 ps     -120.6 ps
slew and capacitance violations     503           531           484
overflow after 5 rounds             986           570           508
wire                                350,026 um    360,261 um    360,739 um
==================================  ============  ============  ============

Of the five pins still over 60 ps at SS, four are the state banks' read clocks (68.3 to 72.6 ps, the worst
``g_state_bank[2].u_state.u_macro/rclk``), each on its own buffer beside the pin, a twin of the nearest
leaf. The fifth is ``u_pipeline.charge_sum[2]$_DFF_P_/CLK`` at 64.6 ps, the worst flop at TT (56.4 ps). The
SDC sets no clock slew limit, and sign-off judges clock slew at TT only.

Not done or not checked
-----------------------

The global route of the stage itself, with 50 congestion rounds, did not converge on this placement with
the old tree. After 50 rounds it began to take the non-default rule off the tree's nets one at a time and
start the rounds again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__26383_

That run was stopped there, and the stage's run on the first split was stopped in its 42nd round. So
every global-route figure above is from a route that still had 508 to 986 overflows (323 of the 508 on
M2). ``make grt-slice`` therefore does not yet finish on this RTL. No detailed
route, extraction or sign-off run was made, and the global route's estimate read hold 9 ps worse than
the extracted wires in the second round. The tree stage's database was built before the comment on the
30 um reach was added, which changes no command.

Hold after routing is still negative with the committed flow. From the loss above, the tree stage would
need a hold margin of about 27 to 36 ps instead of 6 (the global route's estimate reads high), which was
not tried, since the repair on global-route wires closed hold for fewer buffers. The new tree costs 421 hold buffers more than the old one at the tree stage, which may add to the
congestion, and setup at SS on the global-route wires is 19 ps worse than with the old tree.
