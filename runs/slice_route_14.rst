Slice of runs 81 and 83: the register files' pin gaps closed on M5
===================================================================

Every route marker that the slice's routes left since run 53 lay at a state bank's pin edge, on M4, and
in runs 62, 76 and 78 all at state bank 3's. The register file macro draws each signal pin as a 0.024 um
square at its very edge, starts its M4 obstruction 0.1 um in, and draws its VDD and VSS bars on M4 from
0.048 um in to the far side. The strip between the pins and the obstruction is free of obstruction, so
the router may use it, but a supply bar crosses it every 0.384 um. The wires at run 76's markers showed
how they got there: ``net968`` (to ``wdata_in[38]`` of state bank 3) ran down the M5 track 0.06 um inside
the bank's edge, the first track over the strip, for 11 um, dropped through a VIA45 into the strip at
y = 73.308 um and turned on M4 into the VSS bar there; ``net1001`` of run 62 did the same at
y = 78.156 um. The M5 track over the pins themselves lands its vias on the pins, which is how most of the
banks' pins are reached; the next one lands them in the strip.

The slice now closes M5 over that strip on every register file, from 0.048 to 0.2 um in from its pin edge
(``block_pin_gaps`` in ``flow/lib/util.tcl``, called from the slice's floorplan). The track over the pins
stays open. On a database routed before the obstruction went in, the last-fix stage makes it and takes
the wires off the nets that reach into it (``nets_in_rects``); on run 62's routed slice that was
``net1001`` alone.

The same commit gave the last-fix stage one more repair. A load over the slew limit less the stage's
margin that ``repair_design`` left gets a buffer halfway between its driver and the slow loads' centre,
which drives those loads alone (``buffer_slow_loads`` in ``flow/lib/eco.tcl``; a tie cell's net and a net
with more than 16 slow loads are left alone). ``repair_design`` judged ``_07572_`` of run 76 on its own
Steiner estimate and passed over it: a BUFx3 that drives ten loads, six of them 45 um west across state
bank 3's column, at up to 334 ps.

Run 81
------

Run 81 took run 62's routed slice after its slew stage (``5_vt.odb``, the same start as runs 76 and 78)
through the last-fix stage at commit 551579b, at 7 threads. (Commit 99bb312 adds the guard for tie cells
and nets with many slow loads, which no slice net met.)

================================  ================  ================  ================
item                              run 62            run 76            run 81
================================  ================  ================  ================
nets in a register file pin gap   n/a               n/a               1 (net1001)
far loads moved to a nearer copy  n/a               2                 2
buffers for slow loads            n/a               n/a               3 (13 loads)
hold buffers added                n/a               5                 4
nets routed (kept nets at edges)  n/a               347 (336)         352 (335)
kept wires the router changed     n/a               388 of 33,830     418 of 33,827
route markers at its end          2                 3 (one a short)   0 (after 9 passes)
setup at SS                       +13.1 ps          +12.4 ps          +13.8 ps
hold at FF                        -3.1 ps (2)       +5.9 ps           +5.2 ps
slew pins over 320 ps at SS       8 (331.7 ps)      6 (334.3 ps)      0
================================  ================  ================  ================

The three nets that got a slew buffer were ``_07572_`` (six loads, the buffer at 83.8, 95.2 um, in the
state channel), ``head_data[2]`` (two loads) and ``_14659_`` (five loads). The route came down from 1,879
violations after its first pass to 37 after its fifth and sixth, 2 after its seventh and eighth and none
after its ninth, where run 76's had stood at 3 from its seventh pass to its sixteenth.

The finish stage took ``5_fix`` (the slice's ``ROUTED`` is now ``5_fix``), and the whole ``signoff`` run
on its database and GDS gave::

    SIGNOFF OPEN qrl_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults

once the pending rows of the slice's routing, slack and electrical groups were removed (the first whole
run failed those three groups only because nothing was left under their rows). The four open groups are
the debt run's drain check (design review M1) and the checks that cannot run while it fails. Its figures:

=================================  =======================
item                               run 81
=================================  =======================
setup at SS, func and shift        +13.8 ps
hold at FF, func and shift         +5.2 ps
slew pins over 320 ps              0
DRC / LVS / router markers         0 / clean / 0
static drop                        0.65% VSS, 0.48% VDD
port registers from the mean, SS   47.7 ps (56 ps)
clock-pin slew                     30.4 ps
power                              39.0 mW
placed cells, SLVT                 34,024, 0.3%
=================================  =======================

The views that the finish stage wrote differ from run 62's by up to 4.1 ps at SS and 2.5 ps at FF on ten
and eight of their 384 timing values, and the mean flop latency at SS is 277.4 ps (277.1 ps); the
abstract is the same byte for byte. They are committed in ``views/``, and the top's last-fix stage ran
again on them (run 84, *Top of runs 82 and 84*).

Run 83
------

Run 83 built the slice with the committed flow from an empty build folder at commit 99bb312 (``make
build/qrl_slice/5_fix.odb`` at 7 threads, then the finish stage from ``5_fix``), so its floorplan has the
obstructions over the pin gaps from the start. Synthesis wrote run 62's netlist byte for byte; the
floorplan differs by the obstructions, and placement mirrored 11,491 cells (11,492 in run 62).

================================  ================  ================
item                              run 62            run 83
================================  ================  ================
setup at SS, global route         -33.7 ps          -33.7 ps
hold at FF, global route          -28.1 ps          -28.1 ps
detailed route markers            0                 0
ECO: changed nets routed again    1,039             1,035
ECO route markers                 2                 0
after the slew stage (SS / FF)    +13.1 / -3.1 ps   +16.9 / +10.0 ps
slew pins after the slew stage    8                 0
last-fix stage                    n/a               1 slow-load buffer, route clean
setup at SS, final                +13.1 ps          +16.2 ps
hold at FF, final                 -3.1 ps           +9.5 ps
================================  ================  ================

Both the full detailed route and the ECO's route of every changed net ended with no marker. Its whole
``signoff`` run failed only the routing, slack and electrical groups, and each only because the pending
row of that group had nothing left under it (the rows were still in the checkout; they are removed in
the commit after run 81). Every other group passed but the four that the debt run's drain check keeps
open. Its figures: setup +16.2 ps at SS, hold +9.5 ps at FF, 0 slew pins (worst 299.7 ps), 0 DRC and
router markers, static drop 0.65% on VSS and 0.46% on VDD, port registers within 47.9 ps of the mean,
clock-pin slew 33.3 ps, 39.0 mW. Its views differ from run 81's by up to 6.0 ps at SS and 3.6 ps at FF,
and its mean flop latency at SS is 277.0 ps. The top was not built on them; the committed views stay
run 81's, and run 84's top stands on those.
