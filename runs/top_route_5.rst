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
