Slice rebuilt from an empty build folder
========================================

Run 57 is ``make signoff`` at commit 53b29d1 in a new checkout with an empty build folder, at 8 threads.
It rebuilt the slice from synthesis and the top from synthesis on the slice views in the checkout (run
53's), side by side. The slice's RTL and flow are those of runs 53 and 56, and the machine was a new one.

The slice did not come out the same as run 53's. Its tree stage ended at setup +18.6 ps and hold +2.4
ps, but the global route's repair and the routes after it differ slightly from run 53's, so the views that the finish stage wrote differ from run 53's by a few ps in
their arcs and by 1 ps in the mean flop latency at FF (178.1 against 179.1 ps). ``make signoff`` found
the difference and built the top again on the new views (``runs/top_route_8.rst``).

=============================  ================  ================
item                           run 53            run 57
=============================  ================  ================
global route, after repair     -29.3 ps, -53.2   -31.0 ps, -55.4
detailed route violations      1                 2
ECO, before repair (SS / FF)   -25.3 ps / -51.8  -68.0 ps / -49.1
ECO route violations           3                 0
setup at SS, final             +37.6 ps          +32.7 ps
hold at FF, final              +1.7 ps           +6.1 ps
slew pins over 320 ps          1 (329.6 ps)      1 (332.1 ps)
=============================  ================  ================

Global-route hold is at FF. The ECO's route from the guides ended with no violations, so the three M4
violations at the state banks' pin edges of runs 53 and 56 are gone. The detailed route had left two on
the same kind of place, a jog of ``read_data[27]`` of bank 1 on M4 into the bank's edge, where the bank's
VSS rails end 0.024 um from its pins. That jog came from an M5 wire over the bank's edge that could only
reach M4 inside the bank. A trial that kept M5 off a 1 um strip along each state bank's pin edge in the
ECO (run 58 of the slice) was stopped in its route once run 57's own ECO had routed clean, so it was not
judged and is not in the flow.

Slew
----

Stage ``5_vt`` took two drivers to SLVT (``charge_profile[0]``'s flop and an inverter), and the whole
sign-off run still found one pin over the limit::

    fail slew/func/SS: 1 pins over; worst _36105_/A1 0.3321 ns (at most 0.32)

The flop drives three loads over 55 um. On the detailed route its wire was 13.7 fF and the far pin read
209 ps, so the ECO's repair, which judged it on that wire, left it alone. The ECO's route from the guides
then made the wire 21.7 fF, and the far pin reads 332.1 ps, 56 ps above the flop's own output. A faster
flavor of the driver cannot take that out, since the wire sets it. Each of the last three slice runs had
one such pin, and each on a different net.

Sign-off
--------

``signoff run signoff/qrl_slice.toml -j 6 --record`` on the finished slice::

    SIGNOFF FAIL qrl_slice (not signed off): 22 passed; failed: routing, electrical; open: bench,
    coverage, mutants, gatesim

Routing failed only because its pending row had nothing left to cover, and the row is removed. The
electrical group has the one slew pin, which is a pending row again. Bench, coverage, mutants and
gate-level simulation are open on the debt run's drain check (design review M1). Setup and hold are met
at every corner and mode, and IR drop, DRC, LVS, equivalence and the rest pass.
