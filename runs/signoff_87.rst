make signoff at commit 4ea6ba2
==============================

Run 87 is ``make signoff`` in a new checkout of commit 4ea6ba2 with an empty build folder, at 8 threads.
It built the slice and, beside it, the top on the slice views in the checkout (run 81's), wrote the
slice's views again, built the top a second time on them (87b), and ran the whole ``signoff`` on both
levels and the project's checks. It took 2 h 9 min to the slice's views and 4 h 42 min in all.

Slice
-----

The slice's placement mirrored 11,492 cells, as run 62's did, and its tree stage gave the figures of
runs 62 and 83 to the tenth of a picosecond (+18.6 ps at SS, +2.4 ps hold at FF). Its global route
differed (-56.1 ps after repair against -33.7 ps). Detailed route, ECO route and last-fix route all
ended with 0 markers. The last-fix stage routed 340 nets and changed 362 of 33,851 kept wires::

    corner SS: setup WNS 26.1 TNS 0.0, hold WNS 25.3
    corner FF: setup WNS 258.6 TNS 0.0, hold WNS 7.3

The whole ``signoff`` gave ``SIGNOFF OPEN qrl_slice: 25 passed; open: bench, coverage, mutants,
gatesim``, the debt run's drain check and the groups that cannot pass while it fails, as in run 81.

The views came out different from the committed ones, though the abstract did not: the mean flop
latency is 279.0 ps at SS against 277.4 ps, and the output arcs of the fast view moved by up to 15.8
ps. ``make signoff`` therefore built the top again.

Top
---

Both builds of the top ended their last-fix stage just short of setup at SS, on the tenant stage's
bank write enable (-3.8 ps on run 81's views, -5.3 ps on run 87's). The whole ``signoff`` of 87b
failed three groups::

    FAIL  electrical   fail slew/func/SS: 2 pins over; worst hold13901/A 0.3262 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.005326 ns (at least 0), u_tenant.refill_class[0]$_DFF_P_/QN
                         to _26944_/D; 3 of 8560 endpoints miss, by 0.01176 ns in all
                       fail hold/func/FF: -0.008911 ns (at least 0), u_intake.g_bank[0].u_storage.
                         write_data[39]$_DFF_P_/QN to u_intake.g_bank[1].u_storage.u_macro/wdata_in[39]
    OPEN  levels       qrl_slice: build/signoff/qrl_slice/report.json says OPEN

The flat run failed at both corners on the same paths, and on three slice ports whose top side missed
its budget by up to 5.1 ps (``u_slice0/arr_ready`` setup at SS, ``u_slice2/rel_data[11]`` and
``u_slice3/rel_data[12]`` hold at FF). The last-fix stage had repaired those hold paths against the
slices' budget arcs in its own timing (399 endpoints, 24 buffers, +4.0 ps), but after its route the
merge inputs of slices 2 and 3 were at -16.2 ps again with no buffer on them. Everything else passed:
0 DRC markers, LVS and routing clean, static drop 2.03% on VDD and 2.10% on VSS, port registers within
34.3 ps of the mean and clock-pin slew 42.1 ps.

==========================================  ======================  ======================
item (whole sign-off run)                   run 84                  run 87b
==========================================  ======================  ======================
setup at SS                                 +1.9 ps                 -5.3 ps, 3 endpoints
hold at FF                                  +3.5 ps                 -8.9 ps, 1 endpoint
pins over the 320 ps slew limit             0                       2 (326.2 ps)
port registers from the mean                32.8 ps                 34.3 ps
clock-pin slew                              44.0 ps                 42.1 ps
static drop, VDD / VSS                      2.03% / 2.10%           2.03% / 2.10%
cells                                       31,781                  31,482
==========================================  ======================  ======================

Run 84 was run 75's routed top through the same last-fix stage, and it met every limit there. The same
stage on two fresh builds did not, so the stage's margins (4 ps hold, 5% slew, no setup repair) do not
cover what its own route moves.

The project's checks passed 8 of 9: the scan flush through both chains of the slice and all eight of
the top, the four-state reset on the RTL and on both netlists, the targets on the layouts and the
sign-off reports (the static drop summed over slice and top within its 3%), and every known-bad case.
The flat run failed as above.

Last-fix passes after run 87b
-----------------------------

Two runs took run 87b's top on from its routed stages, on run 87's slice views.

Run 89 repeated the last-fix stage from the slew stage's database with setup repair added. Repair
met setup in its own timing (+6.3 ps, one cell resized and one pin swap) and the route of its 720
nets took it back to -8.7 ps on the same bank write enable, with hold at FF at -16.2 ps on the
merge inputs under the budget arcs and two slew pins. The route moves these paths by more than the
repair leaves.

Run 91 ran the same script a second time on run 87b's last-fix database, with setup repair and a
10 ps setup margin. It routed only 121 nets::

    corner SS: setup WNS 3.6 TNS 0.0, hold WNS 5.1
    corner FF: setup WNS 237.1 TNS 0.0, hold WNS -16.2
    eco after: 2 slew, 0 capacitance, 0 fanout violations

Setup was met, but the merge inputs of slices 2 and 3 came back at -16.2 ps under the budget arcs, as
after the first pass, although hold repair had reached +4.0 ps with 13 buffers, none of them on the path
to ``out_data[11]``. The two buffers that the pass put in for slow loads themselves had 338.6 and 325.5
ps at their inputs. A session that loaded run 91's routed database with its extracted parasitics and the
same budget arcs and ran the same hold repair put in 29 buffers, one of them on
``u_merge.g_input[2].u_input.in_data[11]``, and met that path, where the pass had put in 13 and none on
it. Why hold repair's result on those paths does not survive the pass was not found beyond that, so run
91 was not finished or signed off, and neither a second pass nor setup repair in the first was taken
into the flow. A run with a 20 ps setup margin in the first pass (run 90) was stopped for run 91 before
its route.
