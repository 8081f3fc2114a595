Top global route, the middle channel
====================================

These runs took the top of commit ad23ff3 through its clock tree to global route, on the slice views
committed in ``views/`` (the routed slice of run 23, older RTL). Each stage ran by its recipe, ``make
BUILD=build THREADS=4`` with the four slice views given to ``-o`` so that ``make`` kept them instead of
rebuilding the slice. The scratch routes below are ``global_route -congestion_iterations N
-allow_congestion -congestion_report_file F`` with the flow's layers and adjustments, four threads, on a
copy of the database named in each row, and without the SDC (see *Not done or not checked*). Their
congestion reports were binned by the bounding box of each overflowing edge, and each net on such an edge
was classed by its logical ends, followed through buffers and inverters.

Where the overflow came from
----------------------------

The committed flow stopped in the tree stage, in the legalization that follows the tree::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire3851
    [ERROR DPL-0036] Detailed placement failed.

The tree script now legalizes with the placement stage's reach before that pass (commit fd0f191), and the
tree database of the committed floorplan was built with it. Its first pass gave::

    M2              253586        103035           40.63%             9 /  0 / 3977
    M4              448046        146402           32.68%             8 /  0 / 3129
    M6              885575        346176           39.09%             5 /  0 / 4893
    Total          4250968        837862           19.71%            22 /  2 / 12003

Of the 12,003, 10,140 lie between y = 100 and 125 um, in the channel (108.27 to 118.26 um) and the slice
rows beside it. The overflow of each edge was shared among the nets on it:

=======================  ===============  =========
class                    y 100 to 125 um  elsewhere
=======================  ===============  =========
station to station       4,449            1,249
other logic              3,553            314
scan                     1,688            284
clock                    329              11
pin to station           61               4
descriptor buses         3                0
reset                    0                0
=======================  ===============  =========

Most of the rest (1,224) lies in three rows over the slices (y = 35, 50 and 160 um) beside M6 straps, one
unit an edge along the whole width, which the rip-up rounds clear.

The stations themselves sat where the record of the first runs found them (``runs/top_route_1.rst``,
*Middle channel*). All 576 west data flops were in the west strip. Of the east flops 396 were in the
east strip, 147 in the west strip and 34 in the spine and channel, so for those 147 bits the output net
crossed the die instead. What pulled the bus into the channel was its repeaters. Placement's
``repair_design`` found 963 slew violations and put 2,540 buffers on 963 nets, among them the bus's
middle wires, which are 345 um long. Over the slices there are no rows, so each repeater was legalized to
the nearest free site, which for most bits is in the channel. For the 396 bits whose two flops sat in
opposite strips, the cells on the path between the flops were placed as follows:

==============  =======
place           cells
==============  =======
west strip      664
channel         497
spine           332
east strip      78
==============  =======

Every bit with a repeater in the channel ran along it between that repeater and the next, on the same
horizontal tracks as the channel's own logic (about 7,000 cells) and its scan chains.

The router also offers less M6 over the slices than the tracks suggest. Reserving a layer in a region
with ``set_global_routing_region_adjustment`` and reading the change in derated resources gives the
capacity of an edge there. On the committed database after global placement:

=======================  =====  ==========================
region                   layer  capacity per 0.57 um gcell
=======================  =====  ==========================
over a slice             M6     2.65
spine beside the files   M6     7.04
over a slice             M7     6.91
over a register file     M5     4.08
beside a register file   M5     9.61
=======================  =====  ==========================

The layer just above a macro's top obstruction keeps about 40% of its tracks in the router's model. With
every special wire removed the figure over a slice is still 2.9, so the straps are not the cause, and we
did not find where the router makes this cut. It leaves about 990 east-west tracks over the height of two
slices, not the 3,000 counted in the first record, which is still enough for the 576 bus bits if they run
straight.

Changes
-------

All changes are in ``flow/qrl_top/floorplan.tcl``:

* No pin of the west or east edge faces the channel. The pins keep their order and 0.32 um pitch and
  skip the band from 0.6 um below to 0.6 um above it, so no bus or descriptor bit runs along it from the
  edge.
* Each bit of the passing bus is placed at its pin's height: the west flop and a new BUFx6f driver in the
  west strip, the inverter between the stations (now INVx6) in the spine beside the register files,
  staggered over ten columns, and the east flop in the east strip. Each half of the middle wire is then
  one straight M6 run of about 175 um over one slice.
* These cells are FIRM. The inverter and its two nets are don't-touch, so that repair leaves the halves
  unrepeated. The flops and the driver stay touchable, and each flop has room to grow to SDFHx4.
* The rows are cut around the macros before the stations are placed, since tapcell leaves a row whole
  once it holds a cell.

Placement repair then found 363 slew violations and placed 835 buffers on 363 nets. After the tree, all
577 east flops are in the east strip, and the first pass gave::

    M2              253032         97559           38.56%             4 /  0 / 1008
    M4              448046        121180           27.05%             4 /  0 / 1153
    M6              885575        376049           42.46%             3 /  0 / 1266
    Total          4250414        778416           18.31%            11 /  0 / 3427

Only 869 of it lies between y = 100 and 125 um (other logic 420, scan 261, station to station 140, clock
39). The rest is the strap rows over the slices again. Each half of a bus bit is a single M6 guide, for
example the east half of bit 214 from x = 182.4 to 355.1 um at y = 82.7 um.

Results
-------

Overflow is the router's total over all layers from its final congestion table, except where a row says
*report*, which is the sum over the congestion report's edges at the last round written.

=================================  ========  ========  =====  =====  =====  ============
floorplan                          database  rounds    M2     M4     M6     total
=================================  ========  ========  =====  =====  =====  ============
committed                          3_2       0         988    201    2,824  4,092
committed                          3_2       5         31     38     403    475
committed                          4_cts     0         3,977  3,129  4,893  12,003
committed                          4_cts     5         n/a    n/a    n/a    stopped
committed, channel adjusted        4_cts     19        n/a    n/a    n/a    1,916 report
stations placed                    4_cts     0         1,008  1,153  1,266  3,427
stations placed                    4_cts     18        n/a    n/a    n/a    16 report
stations placed, channel adjusted  4_cts     10        n/a    n/a    n/a    484 report
stations placed, flow              4_cts     29 of 50  0      0      0      0
=================================  ========  ========  =====  =====  =====  ============

The five-round route of the committed tree database ran its five rounds again and again, each time after
giving up the non-default rule of one more clock net (``GRT-0273``), and was stopped after 22 rounds and
13 minutes without a result. The scratch route of the placed stations wrote a report every round: 1,357
at round 2, 308 at round 10, 36 at round 14 and between 16 and 31 at rounds 15 to 19. Its last edges were
one unit each, 13 of them across the channel where it leaves the spine to the east (x = 195.5 um), 8
under one merge input that runs along a strap row over the north-east slice, and 4 at the channel's west
end. There it gave up one clock net's rule and began a second set of rounds, and it was stopped. Region
adjustment over the channel (0.3 on M6) made the placed stations converge more slowly (484 against 308 at
round 10), so it was not kept.

The flow's own stage, ``make BUILD=build THREADS=4 build/qrl_top/5_1_grt.odb`` on the placed stations,
converged after 29 of its 50 congestion rounds without giving up any non-default rule::

    M2              253032        126873           50.14%             0 /  0 /  0
    M4              448046        172261           38.45%             0 /  0 /  0
    M6              885575        295717           33.39%             0 /  0 /  0
    M7             1741403         82079            4.71%             0 /  0 /  0
    Total          4250414        920507           21.66%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 587538 um
    [INFO GRT-0303] Global routing runtime = 00:45:16

The rounds took under a minute each at the start and several minutes near the end, and the stage wrote
``5_1_grt.odb`` with its reports.

Timing is at SS for setup and at FF for hold, with placement parasitics up to ``4_cts`` and global-route
parasitics after it.

================  =========  ========  ========  =========  ============  ============
floorplan         stage      WNS (ps)  TNS (ps)  hold (ps)  hold buffers  area (um2)
================  =========  ========  ========  =========  ============  ============
committed         4_cts      -148.9    -700.6    +1.4       6,555         71,783 (90%)
stations placed   3_place    -101.4    -957.2    n/a        n/a           70,764 (89%)
stations placed   4_cts      -52.2     -846.0    +4.6       6,370         71,416 (90%)
committed         first GR   -102.1    -822.8    +0.6       6,555         71,783 (90%)
stations placed   first GR   -16.1     -52.9     +13.5      6,370         71,416 (90%)
stations placed   5_1_grt    -162.4    -5,919.9  -66.4      6,370         71,416 (90%)
================  =========  ========  ========  =========  ============  ============

The *first GR* rows are ``estimate_parasitics -global_routing`` on the scratch routes' first pass, with
their overflow, so they are estimates. On the same first passes the bus itself has room at both corners:

===============  ============================  ===============  ===============
floorplan        endpoints                     setup SS (ps)    hold FF (ps)
===============  ============================  ===============  ===============
committed        east station D (mid wire)     +475.3           +25.4
stations placed  east station D (mid wire)     +514.0           +119.5
committed        west station D (from pins)    +331.5           +38.9
stations placed  west station D (from pins)    +274.5           +39.9
===============  ============================  ===============  ===============

The committed tree's worst path is ``desc_in_valid`` into a clock gate's enable. With the stations placed
it is the tenant stage's refill carry into ``u_tenant.store_word`` at the tree, the RTL path the first
records name, and no path of the passing bus is among the worst 20.

The converged route costs timing. Its wire is 21% longer than the first pass (587,538 against 486,624
um), and the rounds moved nets off their shortest paths and onto lower layers. At ``5_1_grt`` the worst
setup path runs from ``u_tenant.store_word[53]`` to ``u_tenant.refill_sum[26]`` (-162.4 ps), the worst
hold path from ``u_tenant.written_valid`` to ``u_tenant.sweep_tenant[3]`` (-66.4 ps), and the setup skew
is 431.2 ps against 380.0 ps at the tree. The stage's electrical report lists 912 pins over the 320 ps
slew limit, up to 1,151 ps, against 213 on the first pass. Of them 266 are the spine inverters' inputs
and 246 the east flops' D pins, since many halves of the bus were moved off their straight M6 rows, some
down to M2 and M3. The bus still meets its own timing on the converged route:

===============  ============================  ===============  ===============
route            endpoints                     setup SS (ps)    hold FF (ps)
===============  ============================  ===============  ===============
converged        east station D (mid wire)     +144.7           +83.9
converged        west station D (from pins)    +279.9           +7.3
===============  ============================  ===============  ===============

Timing repair is not in this stage (``flow/lib/route_global.tcl``), so these paths and slews wait for a
repair on global-route parasitics.

Tries that failed
-----------------

* Reserving the channel alone, with the committed placement: a region adjustment of 0.5 on M6 and 0.3
  on M4 over the channel, 20 rounds on the committed tree database. The overflow fell from 20,074 at round 2
  to between 1,900 and 3,300 from round 10 on, and was 1,916 at round 19, 33 minutes in, when it was
  stopped. With the repeaters in the channel, its own nets have nowhere else to
  go, so this guidance is not kept and ``flow/qrl_top/route.tcl`` was not written.
* Don't-touch on the station flops: the scan stitch could not connect them::

      [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance pass_mid_data\[0\]$_DFF_P_

* Don't-touch on the driver: ``repair_design`` stops rather than skips when a load it would buffer is
  don't-touch (the driver's input also carries a scan chain into ``u_slice0``)::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'pass_drive_420/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net357

* Stations placed before tapcell without cutting the rows first: tapcell left 761 rows whole
  (``[WARNING ODB-0386] ROW_25 contains 4 placed instances and will not be cut.``), its cells fell
  outside rows and in the macro halos, and detailed placement failed (``DPL-0033``). Repair had also
  upsized three FIRM flops into their neighbours, which is why each flop now has room for an SDFHx4.

Not done or not checked
-----------------------

* No detailed route was started, so the top still has no routed layout, DRC, GDS or sign-off run, and the
  bus's M6 halves are checked only as global routes.
* The converged route's setup (-162.4 ps, TNS -5,919.9 ps), hold (-66.4 ps) and 912 slew violations
  were not repaired. The bus halves would hold their slews better with stronger drivers than BUFx6f and
  INVx6, which were sized for straight M6 runs, and this was not tried.
* The committed floorplan has no converged global route to compare against, so its timing at global
  route is known only from the first pass.
* The scratch routes read no SDC, so the router found no clock nets there (``GRT-0019``) and routed the
  tree's 598 nets as signals on M2 to M7. The flow routes them as clock nets on M4 to M7 and gives up
  their non-default rules one by one when it cannot converge, so the scratch rows and the flow row are
  not the same route.
* The router's cut of M6 over the slices to 2.65 tracks a gcell was measured but not explained, and it
  still rules the over-slice capacity. The M6 straps leave two gcell rows with no capacity every 10.8 um,
  so the bus bits whose pins face a strap jog a row.
* The cells that the stations pin in place were checked by detailed placement only. Pin access to the
  FIRM flops beside the strip's end caps, and the input hold buffers that repair put around them, wait
  for a detailed route.
* The floorplan check covers the slice only, so the top's pin band and station places are held by this
  script alone.
* All figures rest on the slice views of run 23 and typical SRAM views, so they are estimates.
