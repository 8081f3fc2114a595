Run 103: both levels of the repaired RTL
========================================

Run 103 lays out the slice and the top of the repaired RTL (``rtl_repairs_1.rst``) with the scan reorder
mended (``signoff_101.rst``). Times are those of one machine of 15 cores; every figure names the thread
count that made it. The slice ran at 14 threads in run 101a's build folder, the top at 7 threads beside
it.

The slice
---------

The slice ran from its global placement at commit 5e803ab, whose scan reorder file feeds the placement
and tree stages (the change since run 102 only adds checks). Its placement repeated run 102's database
byte for byte, but its tree stage did not (same slack, a different database), so every later stage ran
again.

=====================================  ========================================
stage                                  result
=====================================  ========================================
tree                                   setup +11.4 ps at SS, hold +3.7 ps at
                                       FF; scan order: no logic input moved
global route, after repair             no overflow; setup -44.4 ps at SS (TNS
                                       -663 ps), hold -56.9 ps at FF
detailed route                         0 markers, 50 min
ECO repair (extracted wires)           from setup -66.7 ps at SS and hold
                                       -43.4 ps at FF: 232 slew buffers, 448
                                       hold buffers
ECO routes                             global route with no overflow; detailed
                                       route 0 markers, 51 min, 418,141 vias
slew stage                             42 drivers over 304 ps at a load, 40 to
                                       SLVT
=====================================  ========================================

Before the last-fix stage the slice missed setup at SS by 45.1 ps (TNS -195.4 ps) and hold at FF by
2.4 ps, with 103 load pins over the slew limit at SS.

First last-fix stage (commit 5e803ab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage moved 13 far loads to nearer copies of their signal, added 28 slew buffers, repaired setup with
one buffer and one resize and hold with 19 buffers, and routed the changed nets with no marker (3,093
violations after the first pass). On the routed wires it met setup at SS by 4.6 ps and hold at FF by
2.8 ps, with four load pins over the slew limit. Its whole ``signoff`` run at 14 threads ended::

    SIGNOFF FAIL qrl_slice (not signed off): 23 passed; failed: electrical, record; open: bench,
      coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

equiv, rtl, gatesim (every run but the debt run's drain check, on both netlists), slack, drc, lvs,
routing, power and ir passed: the scan reorder's fault of run 101a is gone, and the RTL comparison that
had left 89 registers differing passes. ir: 0.62% on VDD and 0.63% on VSS (4.31 and 4.44 mV of 700 mV)
with each SRAM at no less than the specification's estimate; power 45.5 mW.

* electrical: four loads of ``_07685_`` (``_30413_/B2``, ``_30471_/B2``, ``_30350_/B2``,
  ``_30227_/B2``) at up to 536.2 ps at SS. The stage had moved three loads of ``_05781_`` onto
  ``_07685_``, a BUFx2 that already drove 39 fF to loads 38 um west at 323.5 ps, and timed it on its old
  wire until the route. Commit cb55df6 moves a far load only to a buffer whose own loads are at no more
  than 80% of the limit. A first try (commit 82dea19, reverted) timed the moved nets on placement
  estimates instead; a scratch run on the routed slice put ``_07685_``'s loads at 106 ps on the estimate
  against 536 ps extracted, so it was stopped in its route.
* record: the bench figures that the repairs changed (``rtl_repairs_1.rst``), the power (45.5 mW
  against 39.0 mW: each SRAM now counts at no less than the estimate) and the wire length differ from
  ``signoff.csv``.

The top
-------

The top ran beside the slice on the committed slice views, those of run 101a, whose abstract is the same
as run 103's slice's; its placement and tree ran again because the scan reorder file changed.

=====================================  ========================================
stage                                  result
=====================================  ========================================
tree                                   setup -8.0 ps at SS (TNS -20 ps), hold
                                       +6.0 ps at FF, 74,466 um2
global route                           wire overflow 44; setup -28.0 ps at SS
                                       (TNS -294 ps), hold -15.1 ps at FF
detailed route                         0 markers after 5 passes, 51 min,
                                       266,593 vias
ECO repair (extracted wires)           from setup -30.4 ps at SS and hold
                                       -19.1 ps (SS): 22 slew buffers, 487
                                       hold buffers
ECO routes                             global route wire overflow 52;
                                       detailed route 0 markers, 57 min
slew stage                             4 drivers over 304 ps at a load, 4 to
                                       SLVT
=====================================  ========================================

Its first last-fix stage stopped in slew repair with RSZ-3017: the resizer refused to buffer ahead of
``pass_out_buffer_514``, a don't-touch passing-bus pin buffer 169 um from its driver, at 403.7 ps.
Commit c6c117f opens a don't-touch load for the slew buffer's insertion and closes it again, and both
levels' last-fix stages ran again at that commit.

Second last-fix stages and the end of run 103
---------------------------------------------

At commit c6c117f the slice's third last-fix stage moved its far loads to ``net1916`` rather than to
``_07685_``, which took a slew buffer of its own (``slew_buffer_52546``), and added 28 slew buffers and
19 hold buffers. The top's second last-fix stage began at setup -10.4 ps at SS, hold -27.7 ps at SS and
-23.2 ps at FF under the slices' budget arcs, with one load pin over the slew limit; it put one slew
buffer on ``pass_out_wire_514`` and 1,236 hold buffers. Both stages were in their detailed routes when
the machine was replaced, and the build folders were lost with it, so neither has a routed result, a
finish or a sign-off run. Run 104 builds both levels again from an empty build folder at commit
c6c117f.
