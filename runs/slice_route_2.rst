Slice clock tree and routing, second round
==========================================

This round took the slice of commit 9a6a313 from synthesis to a routed, filled and streamed layout, with
the flow changes below. The stages up to the detailed route ran through ``make`` with ``THREADS=6``, and
the later ones by their recipes with the same settings, for the reason given at the end.

Detailed route
--------------

The first detailed route (run 11, in *Slice clock tree and routing, first runs*) ended its first pass at 12,239 violations,
two thirds of them on M2, and spent over four minutes on pin access. The congestion map of that run gave
no hot spot: after the layer adjustments no gcell overflowed, and the placed cell density stays under 56%
in every 10 um square, the pool channel included. The violation types pointed at pin access instead::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck              3   1703      0   1074      0    230      0     18
    Short                0   1051     41    298      8    201      0     57
    eolKeepOut           0   4179      0    488      0    314      0     15

ASAP7's M1 pins are reached from M2, whose end-of-line keep-out (0.025 um at the line end, corner only)
catches the short access stubs of two abutting cells and every wire that the global route passes over
them on M2. Detailed placement packed the cells side by side, since only global placement had padding,
and the global route reserved only 0.2 of M2, less than the platform's 0.25.

We changed two things. Every detailed placement (placement, tree, ECO) now keeps one free site on each
side of a cell (``set_placement_padding``), and the global route gives M2 an adjustment of 0.5, M3 0.25
and M4 and M5 0.05, so that passing wires move up and M2 is left for pin access. With these, pin access
took 39 s instead of 4 min 13 s, and the first pass ended at 10,478 violations::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       26      0    239      0    579      0    273      0     78
    Recheck              3      0   1409      0    933      0    309      0     43
    Short                0      1    592     14    259      7    306     18     65
    eolKeepOut           0      0   3513      0    358      0    371      0     33
    Total wire length = 245452 um.

The passes after it went down steadily, and the ninth, a pass over the tiles that had held violations
the longest, ended at none::

    [INFO DRT-0199]   Number of violations = 1925.
    [INFO DRT-0199]   Number of violations = 1384.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 244525 um.
    Total number of vias = 361849.

The first pass was therefore never the measure of this route: the router clears M2's keep-outs in its
repair passes. The first three passes cover the whole slice and take 23 to 31 minutes each on six
threads, and the route took 1 h 51 min in all, so run 11 was stopped long before it could have shown
whether it converged.

Clock tree
----------

The SRAM clock pins are detached before the tree is built and each is then driven by a twin of the
nearest leaf buffer. The first tree of this round hung state bank 0 on a buffer that drove only clock
gates, and its clock pin became the earliest in the slice (139.8 ps in the latency report, against
385.2 ps for state bank 1), because the search for a leaf counted clock gates as sinks. The gates sit
about 170 ps before the flops. The search now counts flops alone, and all nine
SRAMs hang on leaves that drive flops::

    macro clocks: g_state_bank\[0\].u_state.u_macro on clkbuf_macro_4 beside it, twin of clkbuf_leaf_23_clk_regs at 26.2 um

Before repair this took setup at SS from -795.7 to -703.9 ps, since the state banks' ports are the
ends of the worst paths. The macro clock procedures moved from ``flow/lib/util.tcl`` to
``flow/lib/macro_clocks.tcl``, which the tree stage alone reads, so that a change to them no longer
redoes the floorplan.

Ports
-----

Placement now puts a BUFx2 behind every input and ahead of every output (``buffer_ports``), which sign-off
asks for at each digital port. ``scan_en`` is held by case analysis in both modes, so it escaped both the
port buffers and the design repair and reached all 4,820 flops as one net, which the detailed router
warned about (DRT-0120). The placement stage lifts the case analysis for the port buffers and the design
repair and sets it again before timing, so the scan enable now has a buffer tree.

Figures
-------

Timing is at SS for setup and FF for hold, with both corners loaded, placement parasitics up to
``4_cts`` and global-route parasitics at ``5_1_grt``.

=========  ==========  ==========  =========  ========  ========  ===========
stage      WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC       area (um2)
=========  ==========  ==========  =========  ========  ========  ===========
3_place    -711.7      -506,528.6  +10.6      0.10      n/a       8,567 (53%)
4_cts      -329.9      -19,605.7   +3.7       n/a       n/a       9,095 (57%)
5_1_grt    -374.8      -307,968.9  -36.9      0         n/a       9,095 (57%)
5_route    n/a         n/a         n/a        0         0         9,095 (57%)
6_final    -385.4      -314,217.1  -28.1      0         0         9,095 (57%)
=========  ==========  ==========  =========  ========  ========  ===========

``6_final`` is timed on the extracted wires, and sign-off found the same setup and hold to the tenth of
a picosecond. The placed slack is 136 ps worse than run 12's -575.3 ps, on the RTL of commit 5c5464e, and the worst
path runs from the allocator's ``popped`` register into a state bank. The tree stage added
3,218 hold buffers at FF. The global route has no overflow on M2 to M5, with 46% of M2's remaining
tracks, 39% of M3's, 27% of M4's and 15% of M5's in use, and 307,513 um of wire.

Finish, views and ECO
---------------------

The finish stage stopped at its fill step, since the tree stage's repair had swapped 1,013 cells to
SLVT and the gaps beside them need fillers with their implant::

    [ERROR DPL-0050] No fillers found for SLVTN.

The SLVT fillers are now in the list. The GDS step then stopped on a second ``qrl_slice`` macro, because
KLayout reads every LEF in the DEF's folder and the slice's abstract is written there; the generated
technology file now turns that off. The three Liberty views were written in sessions of their own. The
routed slice's clock pin has 15.5 fF, and its insertion delay is 189 to 326 ps at SS and 122 to 205 ps at
FF.

The ECO stage (``flow/qrl_slice/eco.tcl``) ran twice on ``5_route.odb``, by its script with the
``make`` settings. Against the extracted wires it repaired 86 slew and one capacitance violation with
103 buffers, left 1,744 setup endpoints, and added 619 hold buffers. The cells that the repair left
alone are now locked while the new and resized ones are legalized, so only 1,453 cells moved (13.2 um
at most), and the wires of 2,281 changed nets were removed for the incremental route. That route had not
ended after 31 minutes, with the tree's root nets losing their non-default rule to congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_regs

The script had set neither the global route's layers nor its adjustments, which the routed database
does not keep, so it now sets both as the global-route stage does. The second run, with them and with
``SETUP_ITERATIONS=1`` to save time, placed 612 hold buffers, removed the wires of 2,244 nets, and its
incremental route had not ended after 9 minutes when it was stopped for want of time. So the ECO stage
runs as a script through repair and legalization, and its incremental route is the open step: the first
thing to try is ending it with a bounded number of congestion iterations, as the slice's own global route
does, and reading its congestion report.

Sign-off
--------

``signoff run signoff/qrl_slice.toml -j 6 --out build/signoff/slice_full_1`` ran every group on the
routed slice without the ECO.

It ended ``SIGNOFF FAIL`` with 23 checks passed, and these results::

    FAIL  structure    5 of 6 items passed, 82 s
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
    FAIL  electrical   3 of 13 items passed, 342 s
            fail slew/func/SS: 874 pins over; worst _26929_/A 0.5154 ns (at most 0.32), _42508_/A 0.5154 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _30781_/Y 23.35 fF (at most 23.04)
    FAIL  slack        29 of 36 items passed, 346 s
            fail setup/func/SS: -0.38541 ns (at least 0), u_visitor.rotate[0]$_DFF_P_/QN to g_state_bank[2].u_state.u_macro/ren_in; 1755 of 10638 endpoints miss, by 314.2 ns in all
            fail hold/func/FF: -0.028121 ns (at least 0), insert_qp[6]$_DFF_P_/QN to u_wheel.queue_qp[7][6]$_DFF_P_/D; 110 of 10638 endpoints miss, by 0.9333 ns in all
    FAIL  clocks       8 of 10 items passed, 1052 s
            fail slew/func/TT: 114.45 ps (at most 60), profile_shift[2]$_DFF_P_/CLK; 139 of 4820 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for qrl_slice: run once with --record, and commit it

placement, macros, grid, routing, drc, lvs, ir, power, equiv, rtl, gatesim, crossings, bench, coverage,
mutants, parasitics, corners, sdc, constrained and exceptions passed, and antenna is not applicable on
this kit. Routing found no violation, open or short, and drc no marker outside the rules that stock
blocks break.

=====================  ==============  ======================
figure                 value           limit
=====================  ==============  ======================
setup slack at SS      -385.4 ps       0
hold slack at FF       -28.1 ps        0
static IR drop         0.47%           0.8%
clock latency at SS    291 ps
clock skew             121.9 ps
port skew              21.7 ps
clock-pin slew at TT   114.4 ps        60 ps
power                  39.1 mW
utilization            56.7%
wire                   244,525 um
=====================  ==============  ======================

Each failure has its own cause:

- structure: the scan stitch moved ``scan_out`` to the chain's last net and left the buffer that
  synthesis had put there, driven from a tie, on a net of the port's name, so the written netlist had
  two drivers on the port. ``flow/lib/scan_stitch.tcl`` now removes that buffer and its net, which a
  session on the global placement database confirmed (one driver on each ``scan_out``, no idle tie).
  The routed slice predates the fix.
- electrical: repair against slew and capacitance last ran at placement and at the tree, on estimated
  wires, and the routed wires are longer. This is the ECO stage's first repair, which found the same
  nets.
- slack: setup is the RTL's (the visitor's rotation into the state banks' read ports). Hold is the
  routed wires against the tree stage's repair on estimates, again the ECO's work (619 buffers).
- clocks: the tree builder does not hold clock-pin slew to 60 ps at TT, and its leaves drive clusters
  that reach 114 ps. The tree needs smaller clusters or a clock slew target at SS, judged by this check.
- record: ``runs/signoff.csv`` has no row for the slice. That file is written with ``--record`` and was
  not part of this work.

Not done or not checked
-----------------------

The routed slice is not what ``make`` would build from this commit. Its tree, global and detailed
route were made before three later changes to shared scripts: the tree stage's procedures gained the
top's slice tap, the tree stage's legalization its wider reach and a hold budget that only the top sets,
and the scan stitch its buffer removal. Their stamps would redo the slice from the tree, or from global
placement for the stitch, so the finish, GDS and views were run by their recipes with the routed
database kept. A second tree run on the slice, made by mistake after the first of these changes, gave
the same figures to the tenth of a picosecond. No run from a clean checkout has been made.

Sign-off ran on the slice before the ECO, so the ECO's slew and hold repair is not judged. The clock
slew and the structure fix are not yet checked by a sign-off run. The SRAM views are typical only, so
every figure that touches the SRAMs is an estimate.
