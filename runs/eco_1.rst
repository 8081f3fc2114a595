ECO that keeps the routed wires
===============================

The ECO stage of run 37 repaired the routed slice, then destroyed every signal wire and routed the slice
again from its guides, which took 1 h 27 min. It did so because keeping the wires had given 592,359
violations in the first detailed-route pass. That is a new route rather than an ECO, and metal-only
changes after a release need the unchanged wires kept. These runs took the routed slice of run 37
(``5_route.odb``, 0 DRC at the end of its route) and looked for the cause.

Cause
-----

The old script extracted parasitics in the same session as the database that it then kept and routed.
In this OpenROAD build ``extract_parasitics`` rewrites every routed wire it reads, and the rewrite loses
the router's patch shapes and changes the geometry. On ``5_route.odb``:

===========================================  ==========  ==================
item                                         as read     after extraction
===========================================  ==========  ==================
nets whose DEF routing changed               n/a         37,466 of 37,482
patch shapes (RECT)                          61,192      179
``check_drc`` markers                        392         over 66,000
===========================================  ==========  ==================

The detailed router counted those damaged wires in its first pass. Destroying every wire hid the damage
at the cost of a full route. Note that the untouched database already shows 392 markers when it is
checked in a fresh session, although its own route ended at 0.

The new script
--------------

``flow/lib/eco.tcl`` is one ECO script for both levels, taken with ``make ECO_KEEP_WIRES=1``. It
extracts the parasitics in a session of its own that reads ``5_route.odb`` and writes SPEF, so the ECO
session never extracts before it writes ``5_eco.odb``. Repair runs between ``global_route
-start_incremental`` and ``-end_incremental``, registers and clock gates are kept out of resizing (run 1
resized 37 flops and pulled their clock and scan-enable nets into the change), only the changed nets
lose their wires, and ``detailed_route`` then runs on the database with the rest of its wires.

The slew misses of run 37 had a cause of their own. On a routed database ``repair_design`` has no
parasitics source (EST-0027), so it picks nets by their extracted slew but places buffers by its own
Steiner estimate. Net ``_07032_`` (7 loads, 434 ps at ``_28785_/B1``) detours around the SRAM columns
and extracts at 33.8 fF, while the estimate gives 14.6 fF, and repair adds no buffer. In the session's
own count (261 pins over 320 ps before repair):

========================  =======  =======  ===================
setting                   buffers  resized  pins over 320 ps
========================  =======  =======  ===================
no change                 37       5        60
placement source          37       5        36
``-slew_margin 30``       198      70       20
``-slew_margin 50``       529      286      11
========================  =======  =======  ===================

The script uses a margin of 30%, which is a workaround for the estimate and not a cure.

Result
------

The stage does not finish yet. Repair changed 329 nets in the second run (238 buffers, 33 resized, 66
hold buffers). The incremental global route then failed after 22 minutes with GRT-0183, and with
``-allow_congestion`` it finished in about 2 minutes. Detailed routing stopped in its first iteration::

    [ERROR DRT-1231] Pin _52815_/SE does not have access point

The cell, its scan-enable net and every cell near it are unchanged, so pin access on a routed database
probably treats other nets' wires as blockages. This has not been checked, and ``-no_pin_access`` has
not been tried. The first pass also ran at about the pace of a full pass, so the stage would take about
25 minutes at 4 threads rather than a few. No DRC count, route time or timing after the ECO exists, the
run with nothing to repair has not been made, and the top has not been tried. The default ECO stays the
level's script that routes again from guides.

Pin access on the routed slice
------------------------------

DRT-1231 does not come from the repair. The untouched ``5_route.odb`` stops at the same pin when it is
routed in a fresh session, also with ``-no_pin_access``, and the repaired database still stops there when
every kept net has lost its guides. The router's first pass on a database with wires takes each kept net
in a worker from its wires, and every via or unextended wire end that lies on one of the net's pins
becomes a connection to that pin. The pin must then have an access point inside that worker. Net549 ends
on the M2 bar of ``_52815_/SE`` at x = 63840, which is the edge of gcell 112, and the last access point
of that cell's placement class lies at x = 63837. The worker to the right therefore sees the connection
and no access point. The full route leaves such ends where two of its workers met.

The script now finds the kept nets with a via or wire end on one of their own pins exactly on a gcell
edge, and destroys their wires as well, so that the router makes them again from their guides. There are
23 such nets on the slice: five scan-enable nets and one data net on the M2 bars of scan flops, and 17
nets on SRAM and register-file pins on M4. With their wires destroyed, the first pass runs through. When
no net has changed, the router does not run at all.

The 392 markers
---------------

The markers that ``check_drc`` finds on the untouched database sit on the seams of the full route's
workers: 384 of the 392 lie within 30 nm of a gcell edge, where about a quarter would by chance. Most
name a single net (end-of-line keep-out 255, metal spacing 58, corner spacing 48, end-of-line 24, minimum
width 7, on M2 to M4). The router checks each worker on its own and ended at 0, so these are probably
left where two workers' pieces of a wire meet. They have not been repaired.

The incremental route
---------------------

The repair is the same as before (238 buffers, 33 and 5 cells resized, 66 hold buffers), so 633 nets
change or are new, and with the 23 nets above the router has 656 nets to route. In its first three passes
the router rips up none of the kept nets, but every pass still builds each worker with all of the slice's
wires in it and checks all of them. The first pass therefore costs nearly as much as a full one:

==========================  =========  ==========  ====================
pass                        wall time  CPU time    violations after
==========================  =========  ==========  ====================
ECO, first                  33 min     2 h 08 min  8,424 (3,263 shorts)
ECO, second                 39 min     2 h 23 min  1,051
ECO, third                  20 min     1 h 13 min  897
ECO, fourth                 14 min     53 min      127 (69 shorts on M4)
ECO, fifth                  3.5 min    9 min       93
full route, first           20 min     2 h 31 min  14,071
==========================  =========  ==========  ====================

The ECO passes ran at 4 threads beside one or two other routing jobs, and the full route at 8 threads, so
the CPU times compare better than the wall times. After the second pass 610 of the 1,051 markers name
only kept nets (320 metal spacing on M2 and 290 on M1, many of them on clock nets), and after the third
pass 615 metal-spacing markers remain on M1 and M2. The untouched route showed none on M1. Kept nets
cannot move until the fourth pass, which rips up nets near markers, and that pass cleared nearly all of
these, so kept wires do change in that pass. The route is capped at the 16th pass because the 17th rips
up every net in its workers.

Timing was reported once, by the script's own reports on a run that stopped after the first pass with its
8,424 violations left in. The new nets detour round the kept wires, so these figures show the cost of the
detours and not a finished ECO (``wire6174`` carries 52.8 fF and adds 252 ps on the worst SS path). The
first pass also wrote 198 of the 37,114 kept wires back with a different encoding. Their geometry has not
been compared.

========================  ================  ===========================
item                      before            after the first pass
========================  ================  ===========================
SS setup WNS, TNS (ps)    -49.1, -626.0     -327.3, -2,910.3
SS hold WNS (ps)          16.6              1.4
FF setup WNS (ps)         213.1             132.4
FF hold WNS (ps)          -0.1              -22.8
slew, capacitance         261, 0            161, 5
========================  ================  ===========================

With the three repair commands taken out, nothing changes, the router does not run, and the stage takes 2
min 47 s. Every one of the 37,482 wires in its ``5_eco.odb`` is encoded exactly as in ``5_route.odb``,
and the timing after equals the timing before.

Not done
--------

The stage does not finish with 0 violations yet, and it does not run in minutes. The route was stopped in
its sixth pass after 1 h 50 min, so no final DRC count, no route time and no finished timing exist. The
full stage ran with the committed script into its first pass and was stopped there to free the machine.
The passes above come from the same route run on its own, from the repaired database written just before
the router. The kept-net markers on M1 and M2, and the 198 re-encoded wires, are not explained. The top
has not been tried, and the default ECO stays the level's script that routes again from guides.
