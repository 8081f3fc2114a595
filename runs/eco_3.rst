Slice ECO keeping the unchanged wires, again
============================================

Run 88 took run 83's routed slice (``5_route.odb``, commit 99bb312) through the ECO stage with
``ECO_KEEP_WIRES=1`` at 6 threads, on commit 4ea6ba2. That setting runs the shared script of the
last-fix stage (``flow/lib/eco.tcl``) in place of the slice's own, so the ECO keeps every wire that
its repair leaves alone and routes only the nets it changed. Its earlier runs stopped in detailed
routing (*ECO that keeps the routed wires*), and the causes found since then are fixed in that script:
the extraction runs in a session of its own, M5 is closed over the register files' pin gaps, and
kept wires that end on a pin at a gcell edge are routed again.

The repair started from the same state as run 83's ECO and did about as much::

    corner SS: setup WNS -74.8 TNS -921.5, hold WNS -6.6
    eco before: 490 slew, 0 capacitance, 0 fanout violations
    [INFO RSZ-0038] Inserted 270 buffers in 209 nets.
    [INFO RSZ-0032] Inserted 264 hold buffers.
    eco: wires of 581 changed nets destroyed
    eco: 1611 nets to route, 335 of them kept nets that end on a pin at a gcell edge

The route did not converge::

    eco: detailed route 4026 s, 458 of 32453 kept wires changed
    corner SS: setup WNS -12.8 TNS -12.8, hold WNS 14.8
    eco after: 32 slew, 0 capacitance, 0 fanout violations

Its 16 passes ended with 62 markers, all shorts on M4, and every one is a wire that runs straight
across a state bank or the wheel's SRAM on M4, through the macro's obstruction and its supply bars
(``net1921`` from x 72.30 to 80.56 um at y 93.22 um, the whole width of state bank 1). The
incremental global route is allowed the congestion of the routed slice, and with 1,611 open nets in
the crowded middle of the slice it gave some of them guides over the macros on M4, which the
detailed router cannot leave. The last-fix stage that followed stopped in its detailed route with
``[ERROR DRT-0222] Pin load_slew1981/Y is not visited by any guide``, on a repair buffer whose net
had no guide.

==========================================  ======================  ======================
item                                        run 83, ECO routes all  run 88, ECO keeps wires
==========================================  ======================  ======================
nets routed by the ECO                      every signal net        1,611
ECO detailed route                          40 min, 0 markers       67 min, 62 shorts
setup at SS after the ECO's route           (not reported)          -12.8 ps
slew pins after the ECO's route             (not reported)          32
last-fix stage                              +16.2 ps, +9.5 ps FF    stopped (DRT-0222)
==========================================  ======================  ======================

On this slice the ECO that keeps wires is slower than the one that routes everything again, and it
leaves shorts, so the level ECO stages keep their full route. The last-fix stage, which changes a
few hundred nets, keeps the wires on both levels (*Slice of runs 81 and 83*). The guide-less repair
buffer was not traced further, and keeping the incremental route off the macros (a congestion limit
or blockages over the macros on M4 for the ECO's global route) was not tried.
