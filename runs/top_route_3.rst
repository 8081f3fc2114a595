Top on the frozen slice's views
===============================

These runs took the top of commit 6c415d5, with the station placement of *Top global route, the middle
channel*, from synthesis through global routing with ``make`` at ``THREADS=8``. The slice views were
those that ``make views-slice`` wrote from the routed frozen slice before its ECO (run 32), committed at
d303459, and they were held for the whole run (``make -o views/...``) while the slice's ECO went on. The
slice abstract is now 160.16 x 108.54 um, so the die is 364.34 x 231.39 um, as the specification gives.

Placement and tree
------------------

The floorplan put 643 pins on each of the west and east edges at 0.32 um, and the 576 station bits at
their pins' heights::

    pins: 643 west at 0.32 um, 643 east at 0.32 um, 19 south
    stations: 576 bits, west flops from x 1.188 um, inverters from x 181.514 um in the spine

Placement repair found 357 slew violations (863 buffers) and 268 failing endpoints. Setup at SS went from
-295.7 ps before repair to -52.0 ps after it. The worst paths end in the tenant stage, starting at its
SRAM reads, as in the earlier records.

The tree tapped each slice into the top's tree at 144.2 ps, the earliest tap there is, against the
82.6 ps that the slice's insertion delay (401.5 ps at SS in its new view) asks for::

    block clocks: u_slice0 on clkbuf_block_0 from clknet_0_clk, tap 144.2 ps at SS against 82.6 (mean 484.1 less 401.5)

The slices therefore see the clock about 62 ps after the top's registers. Their ports are registered on
both sides, and the top's timing with the slice Liberty includes this offset. Hold repair placed 4,422
buffers, and the tree stage ended at -0.3 ps of setup at SS and +3.8 ps of hold at FF, at 74,517 um2
(90%, the slices counted as macros) with 5.6% of the cells in SLVT.

Global route
------------

The first global route converged after 51 minutes::

    M2              258194        129486           50.15%             0 /  0 /  0
    M4              455804        167039           36.65%             0 /  0 /  0
    M6              914919        302112           33.02%             0 /  0 /  0
    M7             1805981        121677            6.74%             0 /  0 /  0
    Total          4369015        975382           22.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 621983 um

On its wires the top read much worse than at the tree::

    corner SS: setup WNS -191.0 TNS -21445.2, hold WNS -67.6
    corner FF: setup WNS 133.9 TNS 0.0, hold WNS -80.1

The repair on the global routes put 223 buffers on 144 nets for slew, but setup repair ended at
-204.6 ps (``RSZ-0062``), on ``u_tenant.g_stored[0].match_store``, with 219 endpoints still failing.

Hold repair then found 1,978 endpoints at -80.1 ps and worked through them at about ten endpoints every
twenty seconds. After 15 minutes and 430 rounds it was still at -51.0 ps on a scan input
(``u_merge.g_input[3].u_input.spare_data[46]/SI``), with the second full route of some 50 minutes still
to come, and it was stopped. The repair on the global routes is now a setting of each level
(``GRT_REPAIR`` in the ``Makefile``), kept for the slice and turned off for the top, whose repair waits for
its ECO stage on the extracted wires.

The stage then ran again without the repair (run 36). Its route converged in 39 minutes to the same
table as above, and it writes the first route's timing as it stands: setup -191.0 ps at SS (TNS
-21,445.2 ps), hold -80.1 ps at FF on ``u_egress.spare_data[31]`` into ``merge_data[62]``, a scan
shift path, and 1,181 pins over the slew limit.

Detailed route and finish
-------------------------

Detailed routing ran directly with the stage's script on the run 36 database, since ``make`` would have
rebuilt the top from its floorplan once the slice's views had been renewed after the slice's ECO. It took
1 hour 32 minutes at eight threads and ended clean::

    iteration    0      1      2      3    4
    violations   6,188  1,675  1,349  8    0

The finish stage (run 38), timed with the slice views of run 37, gave::

    corner SS: setup WNS -307.4 TNS -42446.9, hold WNS -64.7
    corner FF: setup WNS 0.0 TNS 0.0, hold WNS -69.2

and 1,273 pins over the slew limit, the worst 989.3 ps on ``_14458_/A``. The worst setup path starts at
``u_tenant.freeze``, whose net reaches the tenant stage's enables through five buffers of 20 to 30 loads
each, and ends at the tenant bank SRAM::

     4    6.1   28.4   53.0  599.3 v u_tenant.freeze$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    28   35.3   17.8   36.7  638.5 v wire2593/Y (BUFx24_ASAP7_75t_L)
    24   32.0   27.0   62.7  749.0 v load_slew2592/Y (BUFx24_ASAP7_75t_L)
    ...
    21   33.1   25.7   33.9 1300.2 ^ wire2550/Y (BUFx16f_ASAP7_75t_SL)

The worst hold path runs from ``u_slice3`` into a scan input of a merge input register. None of these was
repaired: the top's ECO stage has not been run, and the GDS below is of this unrepaired layout.

The GDS was streamed with the slice's GDS of run 37 merged, by the same KLayout command that the
``Makefile`` runs::

    [INFO] No orphan cells in the final layout

Sign-off of the routed top
--------------------------

``signoff run signoff/qrl_top.toml -j 8 --record`` on this layout took 47 minutes, most of it in DRC::

    SIGNOFF FAIL qrl_top (not signed off): 20 passed; failed: equiv, rtl, macros, grid, ir, slack, clocks, electrical; open: levels

Placement, routing, DRC (on 178 of 888 windows), LVS, crossings, bench, gate-level simulation, power,
coverage and mutants passed. The failures, each now a row in ``signoff/pending``:

===========  ===================================================================================
check        what failed
===========  ===================================================================================
slack        setup -307.4 ps at SS on 289 endpoints, hold -69.2 ps at FF on 1,073 (unrepaired)
electrical   1,267 pins over the slew limit at SS, 3 over their capacitance limit
clocks       clock-pin slew 260.2 ps at TT on 153 pins; 58 port registers outside the skew window
grid, ir     576 station inverters with no supply connection, so the drop could not be computed
equiv, rtl   the slices' scan_in pins; 64 merge_data registers against the RTL (not diagnosed)
macros       the slice abstract in views/ is newer than the one the top was built with
===========  ===================================================================================

The 576 inverters are the passing-bus inverters that the floorplan makes don't-touch, and
``global_connect`` skips don't-touch cells. The top's power grid script now releases them around
``global_connect``, and a rerun of the floorplan stage with it left no cell unconnected, but the top has
not been rebuilt with that script. The levels check is open because the slice's own run is open.

The pending rows were written after this run had read the pending list. A second run of the eight
failed groups alone (``--only equiv,rtl,macros,grid,ir,slack,clocks,electrical``) on the same layout
reported each of them as open under its row::

    SIGNOFF PARTIAL qrl_top (not signed off): 0 passed; open: equiv, rtl, macros, grid, ir, slack, clocks, electrical
