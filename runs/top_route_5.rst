Top global route over the slices
================================

Run 47's global route did not converge, and the cause was given there as the passing bus needing four
M6 tracks a routing tile over a slice where three were left. These runs looked at where the three came
from, on run 47's tree (``topB``) unless said otherwise, each with one global route of three congestion
iterations and its congestion report.

Capacity
--------

A tile is 0.57 um (15 M2 pitches), which holds about nine M6 tracks. FastRoute's resource table gives
M6 far fewer, and the slices take most of them::

    run 47 as placed          M6 Horizontal  1186033  944491  20.37%
    M6 straps removed         M6 Horizontal  1281309  1022407 20.21%
    the four slices removed   M6 Horizontal  2193351  1936716 11.70%

So about three tracks a tile are left over a slice, while the slices have no shape on M6 at all (their
abstract obstructs M1 to M5 and has its supply pins on M5). Taking the M5 obstruction or the supply pins
out of the slice master in the database changed none of the figures. The straps cost only 8%. We did
not find which rule of the router takes the rest.

=============================================  ==========  =====  =====================
route (three iterations)                       overflow    M6     tiles at capacity 3
=============================================  ==========  =====  =====================
run 47 placement                               1,074       897    718
bus rows off the strap tiles, committed views  942         768    657
CUGR on the same placement                     17 (wire)   n/a    n/a
=============================================  ==========  =====  =====================

In the congestion report most overflowing tiles over a slice hold four bus bits against a capacity of
three, and the bits are neighbours whose cells the floorplan had put on consecutive 0.27 um rows. The
floorplan now gives each bit's cells a row of their own, off the tiles under an M6 strap pair and with
at most two bits a tile (``flow/qrl_top/floorplan.tcl``, *Rows for the bits*). That cut the overflow
by only 12%, because the capacity itself is the limit. CUGR, which counts the tracks in each tile,
routed the same placement in 6 s with a wire overflow of 17, all of it in the spine's middle.

Run 50
------

The top's global route now uses CUGR (``global_router_options`` in ``flow/qrl_top/setup.tcl``). Run 50
took the top from floorplan to global route at 6 threads on the slice abstract of run 48 (written from
its placement, ``make abstract-slice``) and the Liberty views of run 46, so its timing at the slice
pins is an estimate::

    outline: die 369.360 x 230.850 um (1.6000 : 1, 85267 um2), slice 160.002 x 108.270 um, spine 33.36 um
    stations: 576 bits on rows of free tiles, 60 west bits more than a tile from their pin
    stations: west piece 179.7 um, middle 15.7 um, east piece 169.9 um
    Total wire overflow:   0
    [INFO GRT-0303] Global routing runtime = 00:00:08
    corner SS: setup WNS -66.6 TNS -1228.9, hold WNS -29.2
    corner FF: setup WNS 202.4 TNS 0.0, hold WNS -30.4

The top's global route has no repair of its own, so its timing is as the tree left it on the global
routes' wires.

The detailed route took 1 h 8 min at 6 threads (6 h 24 min of CPU) and ended with 0 violations.
The finish stage then gave, on the extracted wires, setup -106.7 ps at SS and hold -20.8 ps at FF.

Whole sign-off of run 50
------------------------

The whole ``signoff`` run took the routed top as it was, with the slice views and GDS of run 48's
finish stage, and passed 16 groups, among them equivalence, the RTL comparison, crossings, routing,
placement, parasitics, power and the outline goal (85,267 um2). The grid and the static drop (1.91% on
VDD, 1.78% on VSS, against the top's 2.2% share) now pass, where run 38's could not be computed.

=============================================  ==========================  ==========================
item                                           run 38                      run 50, no ECO
=============================================  ==========================  ==========================
setup at SS                                    -307.4 ps, 289 endpoints    -106.7 ps, 62 endpoints
hold at FF                                     -69.2 ps, 1,073 endpoints   -20.8 ps, 765 endpoints
pins over the slew limit at SS                 1,267 (worst 1,026 ps)      212 (worst 520 ps)
port registers outside the window at SS        58                          64 (worst 122.2 ps)
clock pins over 60 ps at TT                    153                         1 (67.7 ps)
static drop on VDD                             not computed                1.91%
=============================================  ==========================  ==========================

The worst setup path is inside the tenant stage (``refill_floor`` into ``store_word``). Hold misses on
the passing bus's west pieces and the tenant store, since the top leaves its repair to the ECO stage,
which was not run. The DRC deck found one M3 corner spacing and eight M5 bends, all within a micron of
a slice's edge, and LVS one short that joins VDD, VSS and two signal nets, which was not traced. The
macros check gives the likely cause: the top was routed on the abstract written from run 48's
placement, while the abstract of its finish stage has obstructions that reach the slice's edges on
nine layers. The top has to be built
again on the committed views. The levels check failed because the slice's own whole run was made in
another build folder.
