Top placement, first run
========================

The top was synthesized with ``qrl_slice`` as a black box and placed with the first slice abstract
(``make place-top``), which ``flow/lib/abstract.tcl`` wrote from the placed slice of run 2: an abstract
LEF of 150.39 x 101.52 um and an SS timing model with an ideal clock.

Floorplan
---------

The die is 344.79 x 217.35 um: strips of 8 um on the west and east edges, two slices and a 28 um spine
across, two slices and a 10 um channel down, with 2.16 um between the slices and the north and south
edges. The slices stand at north-west R0, south-west MX, north-east MY and south-east R180, so each pin
edge faces the spine. The four register files stand in one column on the spine's west side, pins east,
two above and two below the channel. The 643 west pins (descriptor in and passing bus in) and the 643
east pins alternate between M4 and M6 at 0.32 um, with the descriptor bits spread among the passing bus.
Clock, reset and scan pins are on M5 at the south edge beside the spine. The grid has rails in the top's
rows, M5 to M7 straps, an M8/M9 mesh and M5-M6 vias onto the slices' M5 pins.

The 8 chains each take about 410 of the top's 3,277 flops and then one slice chain of 2,020 flops, so
every chain holds 2,429 or 2,430 flops.

Timing
------

======================  ==========
figure                  value
======================  ==========
setup WNS (ps)          -1,283.5
setup TNS (ps)          -172,258.5
hold WNS (ps)           -8.0
overflow                0.0997
area (um2)              64,915
======================  ==========

The worst paths run from the dispatch's answer skid (``u_dispatch.u_answer_buffer.spare_valid``) into
the tenant stage's write word (``u_tenant.store_word``), with data arriving at 2,346 ps, and from a
tenant SRAM read (``u_tenant.g_bank[1].u_words.u_macro``) into ``u_tenant.refill_amount`` at -856 ps.
Both are RTL paths. The second is the SRAM read in front of the refill multiply that the bucket pipeline
is meant to keep in separate stages.

Not checked
-----------

The floorplan check covers the slice only, so the top's pin sides, slice orientations and chains are
not yet held by a script. The top's grid was not run through ``check_power_grid``, and the M6/M7 via
pitch is as the closing notes give it, without a DRC run. Timing into and out of the slices uses a model
from an unbuilt clock tree.
