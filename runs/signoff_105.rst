Run 105: the slice's last-fix stage repaired, and the top finished on it
========================================================================

Run 105 takes run 104's build folders on: the slice from its slew stage and the top from its detailed
route, both at 7 threads side by side on the 15-core machine. The flow is that of commit 21e971d. The top
was laid out on the committed slice views (run 101a's) and judged in its whole ``signoff`` run on run
105's slice views, copied into its checkout.

The slice's last-fix stage
--------------------------

We read run 104's last-fix stage first. Its setup repair ran with placement estimates on the nets it
touched. It swapped one cell on the worst path (``_32015_``, LVT to SLVT) and added 5 buffers, then
reported +14.4 ps at SS, but the swap had only given back 12.8 ps of the extracted wires' 57.3 ps. After
the route the path missed by 44.5 ps with the same 42.6 ps and 36.8 ps of wire delay it had before. Its
slew pins were the loads of four new slew buffers on the select nets of the state banks' read multiplexer
(``_07676_``, ``_07673_``, ``_07685_``, ``_07688_``). Each buffer sat halfway between its driver and the
centre of its slow loads, between the two north state banks, with loads on both sides of them. The router
took ``net2334`` 303 um round through the bank channel (bounding box down to y = 39 um), and its far loads
came to 672 ps. The old net had reached them at 356 ps from its BUFx2 on 243 um of branched wire.

Commit 21e971d makes three changes. Setup is repaired by threshold voltage alone on the extracted
wires, and the swapped cells' nets keep their wires. On run 104's slew-stage database 13 swaps reach
+11.3 ps at SS in a separate session, which was repeated in the stage. Slow loads are grouped by distance
(15 um), and a group of several loads gets its buffer at its own centre, while a small driving buffer is
sized up to BUFx6f. The stage also lists the guides of the nets to be routed against their pin boxes.

=====================================  ===========================  ===========================
last-fix stage (slice)                 run 104                      run 105
=====================================  ===========================  ===========================
setup at SS, before the stage          -57.3 ps                     -57.3 ps
setup repair                           5 buffers, 2 resizes         13 flavor swaps, 32 nets
                                                                    keep their wires
slew buffers                           30                           40, 19 drivers sized up
hold buffers                           44                           44
nets routed                            534                          578
detailed route                         3 markers, 1 h 10 min at 14  4 markers, 1 h 43 min at 7
                                       threads                      threads
setup at SS, routed                    -44.5 ps                     +11.3 ps
hold at FF, stage's own timing         +2.2 ps                      +2.8 ps
pins over the slew limit               18, up to 672 ps             1, 409 ps
SLVT cells                             236 (0.7%)                   259 (0.8%)
=====================================  ===========================  ===========================

The remaining slew pin is ``slew_buffer_102340/A``, the west group's buffer on ``_07676_``. Its driver
net still crosses the north-west state bank, and its guides ran 397 um against a 60 um pin box. The four
router markers lie at the south-east corner of the north-west state bank (80.7, 69.7 um), between read
data nets of state banks 1 and 3 and a profile write index net on M3 and M4.

Its whole ``signoff`` run ended::

    SIGNOFF FAIL qrl_slice (not signed off): 20 passed; failed: routing, lvs, slack, electrical, record;
      open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

* routing and lvs: two shorts on M3 at (80.7, 69.7 um), ``g_state_bank[1].u_state.read_data[16]`` to
  ``g_state_bank[3].u_state.read_data[11]`` and ``g_state_bank[1].u_state.read_data[28]`` to
  ``profile_write_index[1]``, and two spacing faults of ``g_state_bank[3].u_state.read_data[21]``.
* slack: setup met by 11.3 ps at SS; hold missed by 0.2 ps at FF from ``arr_data[53]`` to
  ``head_data[53]`` under the port budgets (run 104: 0.4 ps).
* electrical: one pin, ``slew_buffer_102340/A``, at 409 ps at SS.
* record: power 45.5 mW against 39.0 mW and wire length 3.02e5 um against 2.80e5 um in ``signoff.csv``.

equiv, rtl, gatesim (every run but the debt run's drain check), drc, power and ir pass. ir: 0.635% on the
worse rail (4.45 mV), within the slice's 0.8% share, with each SRAM at no less than the specification's
estimate.

The top
-------

The top's ECO stage repeated run 103's repair (setup -30.4 ps and hold -19.1 ps at SS before it, 551
delay cells on the passing bus's west pieces, global route overflow 52) and its detailed route ended with
no marker after 7 passes. The last-fix stage started at setup -10.4 ps at SS and hold -27.7 ps at SS and
-23.2 ps at FF. It added 1,236 and 88 hold buffers in its two rounds and one slew buffer, routed 2,293
nets with no marker, and ended at setup -11.6 ps at SS (TNS -22.2 ps), hold +2.3 ps at FF and no pin over
the slew limit. 1,229 cells are SLVT (3.9%). The top's last-fix stage does not repair setup.

Its whole ``signoff`` run, on run 105's slice views, ended::

    SIGNOFF FAIL qrl_top (not signed off): 21 passed; failed: ir, slack, electrical, record;
      open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

* ir: 2.468% on VDD and 2.553% on VSS (17.9 mV) at ``u_slice3`` (283.9, 56.4 um), over the top's 2.2%
  share. The block's power is 212.8 mW (run 93: 186.7 mW), of which 201.7 mW is in macros, now that each
  SRAM counts at no less than the specification's estimate.
* slack: setup missed by 11.6 ps at SS on 4 of 8,601 endpoints, from ``u_tenant.refill_floor[32]``
  through the tenant stage's refill. Most cells of the worst path are SLVT already, so the slice's
  threshold-voltage repair would gain little on it.
* electrical: only the ``qrl_top:electrical`` row of ``signoff/pending`` had nothing under it, since no pin
  is over the slew limit. The row is removed.
* record: power, synthesized cells (17,270 against 16,745) and wire length against ``signoff.csv``.
* levels: the slice's own whole run fails (above).

drc, lvs, routing, equiv, rtl, power and every gate-level run but the debt run pass.

The project's checks (``make checks``) ended with 7 passed and 2 failed. The flat run fails at SS on the
setup miss above and on three port registers clocked 56.0 to 68.1 ps from the mean (``desc_in_data[5]``,
``pass_in_data[0]``, ``pass_out_data[0]``, limit 56 ps), and passes at FF. The targets check fails on the
summed static drop, 3.07% on VDD and 3.19% on VSS against 3%. Scan flush (2 and 8 chains), both reset
checks and every known-bad case pass.

What was not done
-----------------

The top's power grid was not repaired for the drop, the top's setup miss and clock spread at its port
registers were not read, and the slice's four markers and slew pin were not mended. No ``--record`` run
was made, since neither level passes. The top's layout was built on run 101a's slice views and not
rebuilt on run 105's, which its whole run used.
