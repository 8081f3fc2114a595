Run 108: the slice's record, and the top on run 107's slice views
=================================================================

Run 108 takes run 107's finished slice as it stands and builds the top again, alone, on the slice views
written from it (commit a134b3e), at 8 threads from an empty top folder
(``make SLICE_VIEWS_FROM=committed finish-top views-top``).

The slice's record
------------------

``signoff run signoff/qrl_slice.toml -j 4 --record --out build/signoff/qrl_slice`` on run 107's routed
slice (the run that ``make signoff-slice`` makes, with ``--record`` added) ended::

    SIGNOFF OPEN qrl_slice: 24 passed; open: bench, coverage, mutants, gatesim

that is, every group that can run passed and the debt items stay open (``signoff/pending``). The figures
it wrote to ``runs/signoff.csv`` (commit e26bdce):

=====================================  ===========================
slice, run 107's layout                ``signoff`` run
=====================================  ===========================
setup at SS                            +15.0 ps
hold at FF                             +1.5 ps
power                                  45.477 mW
wire length                            3.0102e5 um
die                                    17,378 um2
cells                                  30,354
=====================================  ===========================

``.ci/run`` on commit e26bdce, from a clean clone with an empty HOME, ended ``ci: 10 passed, 0 failed``.

The top
-------

=====================================  ===========================
top, run 108                           figure
=====================================  ===========================
tree, setup at SS                      -6.8 ps (TNS -17.1 ps)
tree, hold at FF                       +5.7 ps
global route, setup / hold             -35.1 ps (TNS -415.5 ps) / -37.8 ps
global route overflow                  7
detailed route markers                 0, in 89 minutes
ECO stage's global route overflow      68
area from the tree on                  74,481 um2
=====================================  ===========================

The machine was shut down while the top's ECO stage was in its detailed route, and its build folder
was lost with it, so run 108's top has no later stage, ``signoff`` run, flat run or ``make checks``. The
project's reset and scan checks that need only the slice and the top's netlist (``make check-reset``,
``check-reset-bad`` and ``check-scan-bad``) ran and passed in its build folder.
