Run 104: both levels again from an empty build folder
=====================================================

The machine that ran run 103 was replaced and its build folders were lost, so run 104 builds both levels
of the repaired RTL again from an empty build folder, with the flow of commit c6c117f (the last-fix
stage's slew repairs of cb55df6 and c6c117f) and the sign-off record of commit 7af2a31. This machine has
15 cores at 2.0 GHz. The slice ran at 8 threads and the top at 7 threads beside it, the top on the
committed slice views (run 101a's, whose abstract is the same as the slice's of runs 102 to 104).

The slice
---------

The slice's synthesis, placement and tree repeated run 102's figures, and so did its global and detailed
routes and its ECO repair, at 8 threads where run 102 ran at 14.

=====================================  ========================================
stage                                  result
=====================================  ========================================
tree                                   setup +11.4 ps at SS, hold +3.7 ps at
                                       FF (1,074 hold buffers)
global route, after repair             no overflow; setup -60.4 ps at SS (TNS
                                       -305.2 ps), hold -45.4 ps at FF
detailed route                         0 markers after 8 passes (13,678
                                       violations after the first), 411,339
                                       vias, 1 h 48 min at 8 threads beside
                                       the top
ECO repair (extracted wires)           from setup -49.5 ps at SS and hold
                                       -30.8 ps at FF: 211 slew buffers, 298
                                       hold buffers
ECO routes                             global route with no overflow; detailed
                                       route 0 markers after 13 passes (14,604
                                       violations after the first)
slew stage                             before it setup -57.3 ps at SS (TNS
                                       -407.8 ps), hold -5.4 ps at FF, 122
                                       load pins over the slew limit
=====================================  ========================================

The top
-------

The top's placement, tree, global route, detailed route and ECO repair repeated run 103's figures at the
same 7 threads: setup -8.0 ps at SS and hold +6.0 ps at FF after the tree, a global route with a wire
overflow of 44 at setup -28.0 ps (TNS -294.4 ps) and hold -15.1 ps at FF, a detailed route with no
marker after 5 passes and 266,593 vias in 1 h 54 min beside the slice, and an ECO repair from setup
-30.4 ps at SS and hold -19.1 ps at SS with 22 slew buffers and 487 hold buffers and a global route with
a wire overflow of 52. Both levels' detailed routes ran at about a third of the speed of run 103's, and the
top was stopped in the second pass of its ECO detailed route (7,004 violations after the first) so that
the slice could finish in the session; the slice's last-fix stage and every stage after it ran at 14
threads on the machine alone.

The slice's last-fix stage and sign-off
---------------------------------------

The last-fix stage (14 threads, the top stopped) moved 10 far loads to nearer copies of their signal,
added 30 slew buffers, repaired setup on the extracted wires from -57.3 ps to +14.4 ps at SS (5 buffers,
2 resizes) and hold from -11.7 ps to +4.0 ps at FF (44 buffers), and routed the changed nets. The route
ended with 3 markers, and on the routed wires the slice misses setup at SS by 44.5 ps (TNS -246.1 ps, 9
endpoints, ``u_pipeline.arrival_is_config`` to ``u_pipeline.visitor_qp``, the paths of run 102), meets
hold at FF by 2.2 ps in the stage's own timing and has 18 load pins over the slew limit. 236 cells are
SLVT (0.7%), area 9,249 um2. So the setup repair that the stage made on the old wires was undone by the
route of the changed nets, and the slew buffers did not hold either; neither cause has been read in the
paths yet.

Its whole ``signoff`` run at 14 threads ended::

    SIGNOFF FAIL qrl_slice (not signed off): 21 passed; failed: routing, slack, electrical, record;
      open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

* routing: three markers at ``g_state_bank[2].u_state.u_macro`` (94.7, 38.7 um): a short of ``_22881_``
  with the macro on M3 and M4 and a spacing fault of ``net1062`` on M3.
* slack: setup -44.5 ps at SS (9 of 10,766 endpoints); hold -0.4 ps at FF from ``arr_data[53]`` to
  ``head_data[53]`` under the port budgets.
* electrical: 18 load pins over 320 ps at SS, the worst ``_30403_/B2`` and ``_30461_/B2`` at 672 ps.
* record: power 45.5 mW against 39.0 mW (each SRAM now counts at no less than the specification's
  estimate), setup slack and wire length (3.04e5 um against 2.80e5 um) differ from ``signoff.csv``.

equiv, rtl, gatesim (every run but the debt run's drain check, on both netlists), drc, lvs, power and ir
passed. ir: 0.634% on the worse rail (4.44 mV of 700 mV, within the slice's 0.8% share), power 45.5 mW,
with each SRAM at no less than the specification's estimate.

The session ended here. The slice views in ``views/`` stay run 101a's, since run 104's slice does not
pass; the top has no routed layout of the current RTL (its run 104 build stopped in the ECO stage), and
there is no flat run or check on it.
