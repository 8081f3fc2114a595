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
