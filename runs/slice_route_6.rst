Slice with the merged operation
===============================

Runs 43 to 45 took the slice of commit 2bb7a7e from synthesis to global route at 8 threads: eight
profiles, the merged append and release with chained visit reads, the scan chains ordered by clock leaf
with the pool and wheel SRAMs clocked two levels early, and the state banks 4 um off the core edges.

=====================================  ==============  ===============
item                                   run 40-41       run 43-45
=====================================  ==============  ===============
cells after synthesis                  28,954          30,023
slice die                              17,043 um2      17,323 um2
hold buffers of the tree               3,146           1,188
setup / hold after the tree (SS / FF)  +2.6 / +4.6 ps  +18.6 / +2.4 ps
setup after the first route (SS)       -223.7 ps       -75.2 ps
hold after the first route (FF)        -35.1 ps        -64.9 ps
hold buffers of the route's repair     703             406
second route overflow                  6               0
setup / hold after repair (SS / FF)    n/a             -21.0 / -0.8 ps
=====================================  ==============  ===============

The first attempt (run 44) stopped in the repair on the global routes, in the first pass of
``repair_design``::

    [ERROR GRT-0183] Net _05662_: heap underflow during 3D maze routing.

The net is a profile select (an AND3x1 with ten loads from x 87 to 132 um) that crosses the east
state-bank column, which the slew repair had just buffered. The same error came back at 4 and 6 threads,
and with a random seed for the global router it came back on a neighbouring net (``_05669_``). It is a
fault of this OpenROAD build in the incremental maze route, reported against the router by other users
with the same message. Slew repair now works on the placement estimate, and only setup and hold
repair use the global routes (run 45). Their reroutes gave no error, and the second route converged.

A run with a 20% slew margin in placement repair was stopped after its tree, to free the cores for the
detailed route, and shows nothing yet.

Detailed route
--------------

Run 46 routed the slice of run 45 at 8 threads in 1 h 42 min (9 h 4 min of CPU) with 0 violations at the
end. The ECO stage was not run, because it still routes the slice again from its guides, which would not
have finished in this round, so the finish stage took the routed database as it was
(``make finish-slice ROUTED_qrl_slice=5_route``). On the extracted wires setup is -30.1 ps at SS (TNS
-324.3 ps) and hold -6.4 ps at FF, which the ECO stage would repair.

The whole ``signoff`` run of this database passed 20 groups (DRC, LVS, equivalence, RTL comparison,
crossings, grid, routing, macros, structure, placement, power, corners, parasitics and the outline goal
at 17,323 um2 among them) and failed or stayed open on these::

    fail setup/func/SS: -0.03008 ns (at least 0), head_data[27]$_DFF_P_/QN to g_state_bank[1].u_state.u_macro/raddr_in[5]; 19 of 10678 endpoints miss
    fail hold/func/FF: -0.00636 ns (at least 0), _52176_/QN to _52305_/SI; 14 of 10678 endpoints miss
    fail port_skew/func/SS/clk: 0.12068 ns (at most 0.05599), queued_qp[12]$_DFF_P_/CLK at 0.4273, mean 0.3066; 1 of 275 port registers over
    fail slew/func/SS: 543 pins over; worst _37949_/B2 0.5046 ns (at most 0.32)
    fail drop/VDD: 0.823 % (at most 0.8), 5.76 mV at clkbuf_macro_5 (83.43, 101.25)

Bench, gate-level simulation, coverage and mutants fail or cannot run on the ``debt`` run's drain check
alone. The port register outside the window has not been traced. The record check failed because
``runs/signoff.csv`` still holds run 37's figures.
