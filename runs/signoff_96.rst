Layout of the repaired RTL
==========================

Runs 96 to 99 lay out the RTL of ``runs/rtl_repairs_1.rst``. Each runs the stages of ``make signoff``
from an empty build folder, in sequence instead of with the top's first build beside the slice: the
slice through its last-fix and finish stages and its views at 14 threads, then the slice's whole
``signoff`` at 4 threads beside the top's build at 12 (11 from run 98) on the new views, then the top's whole
``signoff`` and the project's checks. The top's first build on the committed views would be thrown away,
since the repaired slice cannot repeat them, so the sequence only saves its machine time. The figures
repeat at these thread counts, so ``make signoff THREADS=14`` gives the slice's.

Run 96, commit 80960be
----------------------

The repaired netlist has 30,363 cells in the slice and 17,272 in the top, against 30,023 and 16,753
before. Derived from the netlist at 52% start utilization, the slice's outline came to 160.43 x 108.54
um, 17,413 um2, over the 17,400 um2 limit, so the floorplan now takes the outline fixed at RTL freeze
(160.16 x 108.54 um) with the core snapped inside it: 160.11 x 108.54 um, 52.1% start utilization.

The slice's tree stage met setup at SS by 8.8 ps and hold at FF by 4.1 ps (run 93: 18.6 and 2.4 ps).
Its first global route then ended with an overflow of 66, and the stage stopped on it::

    M2     213520   108626   50.87%   2 / 0 / 27
    M3     438420   202452   46.18%   0 / 2 / 13
    M4     410744   133008   32.38%   2 / 0 / 21
    M5     392790    57904   14.74%   0 / 1 /  5

The congested tiles lie round the north state banks and in the channel between them (x 70 to 103 um,
y 60 to 100 um), on the state banks' read data and the pipeline's nets, with 340 more cells in the
slice than in run 93 (52.1% start utilization against 51.6%). Two
trials from run 96's tree database, outside the flow, judged the fix at the global route. CUGR
(the top's router) made it far worse (a wire overflow of 34,006, and the second route stopped on a net
with no guides). Global routing with 45% of M2 kept for pin access, instead of 50%, ended both routes
with no overflow and the repair at -52.9 ps setup at SS, as run 93's slice had (-56.1 ps). The slice's
M2 adjustment is now a level setting at 0.45, and the top keeps 0.5.

Run 97, commit fdf815d
----------------------

Run 97 repeats run 96 to the tree stage to the tenth of a picosecond and ends its global routes with no
overflow (setup -52.9 ps at SS and hold -25.9 ps at FF after repair, area 9,199 um2). Its detailed route
went from 14,439 violations after the first pass to 342 after the third iteration and 10 after the
thirteenth, and then held at 10 for several iterations, all but one at the south-west corner of state
bank 3: the bank's write address wires 5 and 6, which pass the bottom of the macro's west edge on M4,
short or too close to the macro's own M4 supply bars and two signal wires beside them. The last one is
a clock net against the wheel SRAM's east edge. Run 93's slice had no such marker.

Run 97 was stopped by the end of its session in the detailed route's 51st iteration, still at 4 markers
from the 40th on: two M4 shorts of write address wire 6 against the bank's VDD bar and its obstruction
(x 94.71 to 95.03 um, y 72.43 um), and, at the bank's south-west corner, an M3 short between two
pipeline nets and an M5 short between a read address wire and a read data wire. No routed database was
written.

Runs 98 and 99, commits 2d06347 and c916e67
--------------------------------------------

The register file's M4 pins are 0.024 um squares on its edge, its obstruction starts 0.1 um in, and M5
is closed from 0.048 um in, so each pin's one way up is the M5 track that crosses its square. The
outline fixed at RTL freeze moved the east bank column to x = 94.662 um, where the M5 track runs 0.006 um
inside the squares' west side (0.018 um off their centre line), while at run 93's 94.608 um it ran
through their centres. Commit 2d06347 puts each bank column on the site, within four of the planned
one, whose M5 track lies nearest the pins' centre line: 94.608 um for the east column (on the track),
72.306 um for the west (0.002 um off). The wheel follows the east column back to run 93's 114.966 um.

Run 98 took the slice from the floorplan with that change. Its tree stage met setup at SS by 5.2 ps and
hold at FF by 4.6 ps, and its first global route ended with no overflow; the route after repair used all
50 rounds of its limit and ended with an overflow of 5, in one tile at the north end of the east bank
column (x 102.0 to 102.6 um, y 104.3 to 104.9 um, M4 capacity 19 against 20 nets), and the stage
stopped. Run 99 (commit c916e67) is the same build folder with the route after repair allowed up to 100
rounds: the same route then ended after 39 rounds with no overflow, so the limit sets the router's
schedule and not only its length. A copy that allowed the overflow through to detailed routing was
started beside it and stopped once run 99's route had none. Run 99's global route ends at -22.2 ps setup
(TNS -376 ps) at SS and -19.6 ps hold at FF after repair, area 9,209 um2 (the stage's log was later
overwritten by a restarted stage, stopped at once; the figures are those of its timing reports).

Run 99's detailed route ended with no marker after 12 iterations in 1 h 38 min at 14 threads (14,135
violations after the first pass, then 3,842, 3,232, 325, 135, 84, 36, 32, 32, 2, 2 and 0), 415,853
vias. Nothing was left at the state banks' pins.

Its ECO stage repaired against the extracted wires (536 hold buffers, 1,133 nets changed) and then
stopped in the global route of the changed nets: after 35 minutes the incremental route ended in
GRT-0183 (heap underflow in 3D maze routing, on a signal net), a fault of this OpenROAD build that the
global route stage had already met in slew repair. Since the stage routes every signal net again from
its guides anyway, commit f453ff3 routes the whole slice globally again there, as the global route stage
does after its repair, and run 99 went on from the ECO stage at that commit (the comment-only change to
the global route script in between was not taken as a reason to route again).

Run 99's build folder was lost with its machine while its ECO stage was in the global route, so run
99 has no ECO, final or sign-off figures.

Run 100, commits 6488d50 and 911ecc6
------------------------------------

Run 100 starts again from an empty build folder at commit 6488d50 at 14 threads. Its slice repeats run
98 to the tree stage (setup +5.2 ps at SS, hold +4.6 ps at FF, 9,207 um2), and its first global route
ends with no overflow after 33 rounds, at -169.8 ps setup at SS before repair. The route after repair
did not repeat run 99's: after all 100 rounds it left a total overflow of 30 (27 summed over the 24
tiles of the congestion report, 1 to 3 each), and the stage stopped on it::

    M2     229194   112564   49.11%   1 / 0 /  8
    M3     437566   199314   45.55%   0 / 3 /  9
    M4     409620   136519   33.33%   1 / 0 / 11
    M5     393167    59835   15.22%   0 / 1 /  2

Every tile lies at an edge of the north state banks: ten in the row along their north edge (y 103.2 to
103.7 um, over both columns), eleven at their south edge between and beside the columns (y 69.5 to
70.7 um, x 79.8 to 95.2 um), and three beside the east column's west edge in the south half. These are
tiles that a macro edge cuts, where the router rounds the free tracks down.

Since the same route ends with no overflow in one run and 30 in another, commit 911ecc6 lets the
slice's routes after repair (in the global route and ECO stages) go on to detailed routing with an
overflow of up to 50 summed over the report, and stop above it. The detailed router judges the rest,
as it has on the top, whose routes went on with overflows of 2 to 16 and ended with no marker (runs
54, 57b, 62b and 87b). ``make check-overflow-bad`` shows the limit failing a report of 60. Run 100
went on from its tree database at that commit: the global route repeated the same overflow of 27 and
ended at -22.7 ps setup (TNS -460 ps) at SS and -26.0 ps hold at FF after repair (run 99: -22.2 ps,
-376 ps and -19.6 ps).

Run 100's detailed route ended with no marker after 8 iterations in 38 min at 14 threads (13,843
violations after the first pass, then 3,635, 3,029, 333, 101, 65, 58, 51, 51 and 0), 419,697 vias, so
the overflow of 30 cost the router nothing that shows (run 99's, from no overflow, took 12 iterations
and 1 h 38 min).

Its ECO stage met hold at SS and missed it at FF by 17.4 ps on the extracted wires (setup -29.6 ps at
SS), and its repair put in 144 buffers for slew and 471 for hold at 548 endpoints. The global route
after the repair, which disabled the non-default rule of two clock root nets on the way, then ended with
an overflow of 94 (87 summed over the report), over the limit of 50, and the stage stopped. Besides the
tiles at the north banks' edges, two rows of 14 tiles each cross bank 1 on M4 (y 94.05 and 98.61 um),
where a net from the bank's west side to the channel between the columns was sent over the macro at a
capacity of 0 (for example the scan connection from ``free_index[3]`` to ``free_second_index[1]`` with
a buffer in the channel). Commit b717245 lets the ECO's route go on with up to 100, for the detailed
router to judge, and the stage was run again.

The second ECO stage repeated the repair and the overflow of 94, and its detailed route went from
13,650 violations after the first pass to 91 after the eleventh iteration and 20 after the 21st, then
held at 16 to 20 (mostly M4 shorts), with each pass from the 40th on taking up to 20 minutes. It was
stopped in its 44th pass, so no database and no marker report were written.

On run 100's routed slice the hold endpoints within 12 ps at FF are 531 flops, 15 register-file pins and
one wheel SRAM pin (a scratch report on the stage's extracted wires). Each hold buffer adds to a route
that is already tight at the north banks' edges, so commit 5e268ca repairs hold in the ECO stage with a
margin of 6 ps instead of 12, as run 48 did, and leaves the rest to the last-fix stage, which keeps the
routed wires. The repair then found 146 endpoints against 548. The stage runs at commit baba1ed, whose
change to commit 5e268ca is in comments only.

With 182 hold buffers (and the same 144 for slew) the ECO's global route ended with an overflow of 98,
higher than with 471, so the hold buffers are not what fills it. The report has rows of tiles at a
capacity of 0 across both north banks on M4, besides the tiles at the banks' edges: the ECO's route of
the whole slice, from a fresh start with a limit of 100 rounds and with two clock root nets' non-default
rule disabled on the way, sends nets over the banks where the global route stage's second route, after
its first route in the same session, sent none. Its detailed route went from 14,246 violations after the
first pass to 15 after the 14th and then held at 12 to 14 from the 23rd pass on, and was still at 12 in
its 54th of 64 passes when this record was written; the last-fix stage, which routes again only what it
changes, comes after it. The next step is the ECO's global route itself: a route that keeps the global
route stage's guides for the unchanged nets, or rules that keep nets off the banks, judged at the global
route before another detailed route.

Top placement on the committed views
------------------------------------

To judge the top's repaired RTL before the slice is done, the top was taken through placement on the
committed slice views (``make place-top SLICE_VIEWS_FROM=committed THREADS=8``) in copies outside the
repository, once at commit 06f5ef6 and once at 98da242. These are not runs of the flow's record, since
the views are not the repaired slice's.

======================  ===============  ===============  ===============
top at ``3_place``, SS  commit 98da242   commit 06f5ef6   commit 7cc76ac
======================  ===============  ===============  ===============
setup WNS               0.0 ps           -216.4 ps        0.0 ps
setup TNS               0                -13,866 ps       0
======================  ===============  ===============  ===============

All 90 failing endpoints are in the tenant stage: its bank write word (29), the banks' read address
(14), the bank write address (7), the banks' write and read enables and ``store_wrote``. The worst path
runs from the intake's storage through ``head_data`` and the tenant's ``issue_class`` into
``side_live_next``, the side sweep's issue decision, which the freeze repair made depend on the incoming
word in the same cycle in which it steers the bank ports::

    u_intake.g_bank[0].u_storage.write_data[58]  143.8   head_data[58]  u_tenant.issue_class[0]
    u_tenant.side_live_next  place1584 (fanout 16)  place1573  ...  _28019_/D    -216.4 slack (VIOLATED)

Commit 5671037 takes the sweep's write slot in a freeze from the stage's registers alone: in a frozen
cycle nothing issues, so the head word's term of the conflict check is always 0 there, and a SAT
comparison outside the repository, with the stage's two copies of the freeze register taken as one,
showed the new take, conflict, write and store selects equal to the old ones. The bench gives the same
results as before, the four-state reset check passes, and the top meets setup at placement again (the
worst slack with placement parasitics is +11.5 ps, on ``refill_sum``). Run 97's worktree was moved to
commit 7cc76ac, which holds it, while its slice was still in detailed route; the slice's sources are the
same at both commits.
