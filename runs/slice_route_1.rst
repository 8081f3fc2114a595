Slice clock tree and routing, first runs
========================================

These runs took the slice from the placed database of the RTL as it stood at 22:06 (4,682 flops, setup
-895.3 ps at placement) through the new stages: ``make cts-slice``, ``make grt-slice`` and
``make route-slice``. The RTL changed under the runs twice, so the later stages were run on that one
placed database with ``make -o build/qrl_slice/4_cts.odb``.

Clock tree
----------

``flow/qrl_slice/clock.tcl`` builds one tree from ``clk`` with BUFx4, BUFx8 and BUFx12f and a BUFx16f
root, on M4 and M5. The 13 SRAM clock pins are taken off ``clk`` before the build, since the builder would
put them on a macro tree of their own, and each SRAM then gets a buffer beside its pin edge that twins the
nearest leaf buffer of the register tree and hangs on the same net::

    macro clocks: 13 pins detached
    macro clocks: g_state_bank\[0\].u_state.u_macro on clkbuf_macro_4 beside it, twin of clkbuf_leaf_189_clk_regs at 3.6 um
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 19 delay buffers

The builder balances the 62 clock gates' branches against the free ones by itself (``-balance_levels`` is
obsolete in this version). At SS the registers' clock arrives between 280 and 340 ps. The clock gates sit
about 170 ps earlier, which is what ``report_clock_skew`` shows as 213 ps: its pair is a register and a
gate's enable check, not two registers.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the
built tree's mean arrival, and timing is repaired with SS and FF Liberty loaded together (the SRAMs' one
view in both). The default repair phases spent over ten minutes on the first few of 1,912 failing endpoints;
the legacy sequence with at most 20 moves an endpoint took twelve. Hold is repaired with a 6 ps margin.

===================================  =============  ============
figure (placement estimate)          before repair  after repair
===================================  =============  ============
setup WNS at SS (ps)                 -891.1         -428.0
setup TNS at SS (ps)                 -271,734.1     -49,621.0
hold WNS at SS (ps)                  -86.4          +9.9
hold WNS at FF (ps)                  -59.1          +4.1
hold buffers                         0              3,362
SLVT share of the cells              0%             4.5%
area (um2), utilization              8,283, 53%     8,798, 56%
===================================  =============  ============

In a trial on the RTL before, 1,146 endpoints failed hold at FF ahead of repair: 460 SRAM inputs, which
need the 50 ps that the closing notes give, 239 in the pipeline and 97 flops right behind input ports
(``port_data``, ``rel_data``, ``port_release``). The worst at SS was such a port flop, at -71.6 ps: its
``-min 0`` input delay counts from the mean-arrival register at 284 ps, and its own clock comes at 344 ps.
The stage took 13 minutes on 8 threads.

Global route
------------

The first global route, at the platform's 0.25 adjustment on every layer, overflowed by 754 after 30
iterations::

    M2              304554        134633           44.21%             2 /  0 / 320
    M4              313913         67304           21.44%             1 /  1 / 305
    Total          1324364        421238           31.81%             3 /  5 / 754
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was low, and 638 of the 734 entries in the congestion report were gcells of capacity 0 with one wire,
inside the four state-bank register files (x 70 to 101 um). The SRAMs block M1 to M4, so a wire that runs
east to west across a bank column has only M2 and M4 in the 35 um gap between the column's two register
files, and the router ran some of them straight through the macros. M4 carries few cell connections (21%
used), so the fix keeps nearly all of its tracks: adjustment 0.05 on M4 and M5. That left 3, two M3 wires
beside a register file's corner at the mouth of the bank channel and one on M4; 0.2 on M2 and M3 and 50
iterations cleared them.

===============================  ============  ==========  ================
run                              overflow      wire (um)   usage M2/M3/M4
===============================  ============  ==========  ================
0.25 everywhere, 30 iterations   754           312,222     44 / 45 / 21%
M4, M5 at 0.05                   3             283,881     36 / 37 / 21%
M2, M3 at 0.2, 50 iterations     0             281,880     37 / 36 / 20%
===============================  ============  ==========  ================

With the global routes' parasitics, setup is -548.6 ps at SS and hold -11.5 ps at SS and -29.0 ps at FF.
Repair at this stage (``repair_design``, setup and hold, then ``detailed_placement`` inside an incremental
global route) stopped with ``[ERROR GRT-0232] Routing congestion too high``, so the stage now routes and
reports only, and the repair against the extracted wires is the ECO stage's.

``check_antennas`` ran for over seven minutes on the global routes without ending. The kit's technology
LEF has no antenna rules, so the stage now runs the antenna repair and check only when the LEF has rules.

Detailed route
--------------

``make route-slice`` on run 6's database spent 5 minutes on pin access, and its first iteration took
32 minutes on 8 threads and ended at 12,239 violations, four fifths of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       21    331      0    702      0    170      0     63
    Recheck              3   1703      0   1074      0    230      0     18
    Short                0   1051     41    298      8    201      0     57
    eolKeepOut           0   4179      0    488      0    314      0     15
    Total wire length = 227424 um.

The router was in its second iteration when this record was written, so there is no final DRC count,
final database, GDS, SPEF, Liberty or sign-off run of the routed slice yet, and the finish, view, ECO
and sign-off stages have not run on any database. Whether M2's end-of-line violations come from the
0.2 adjustment on M2, which leaves the global route more M2 than the platform's 0.25, is open: the next
global route should keep M2 at 0.25 and lower M3 alone, and be judged by the first iteration's count.

Not done or not checked
-----------------------

Setup misses by 428 ps after the tree and 549 ps at global route, on the RTL's paths, and the repair's
bound leaves 387 endpoints failing. The clock slew at TT, which sign-off holds to 60 ps, was not measured
here. The hold buffers at the port flops follow from the ``-min 0`` budgets, and were not counted in run 4.
