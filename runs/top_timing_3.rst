Top timing at placement from the RTL
====================================

This round changed the top's own RTL (tenant stage, time base, intake, dispatch and reset tree) to shorten
the paths that ``make place-top-early THREADS=4 SETUP_ITERATIONS=20`` reports at the SS corner after
detailed placement. Every trial placed the top on the first slice abstract from the slice as placed at
commit 9a6a313, with an ideal clock, the 34 ps uncertainty, the 5% derate and the 10% register-file derate.
Paths into and out of the slices rest on that abstract, so all figures here are estimates, and setup
repair does not run at this stage (only ``repair_design``), so cell sizes are those of synthesis.

Starting point
--------------

The rerun of commit 9a6a313 gave -486.6 ps, a little better than the -561.0 ps of run 13, with global
placement diverging and falling back to an overflow of 0.155. Its worst paths fell in four groups::

    -486.6  time_tick                        -> u_tenant.store_word[60]
    -481.1  u_tenant.store_word[37]          -> charge_debt[25]
    -430.3  u_intake ... write_data[63]      -> u_tenant.g_bank[1].u_words.u_macro
    -297.9  u_tenant.read_match_written      -> u_tenant.refill_floor[25]

The tick register sat near the east slices and reached the tenant stage after 355 ps of buffers. The charge
then added the tick's rate in a second carry-save level, selected the operand with ``refill_follows`` and
computed a separate sum for the debt, shifted by up to 10 bits. The intake's port register (in the west
strip) fed the full decode, the follower compare and the sweep's read decision before the tenant
register files' address pins. The read stage finished three 29-bit sums for the floor bounds behind the
register-file data.

Changes
-------

The time base keeps one copy of ``now`` and ``time_tick`` for each slice and one for the spine. Yosys
merges registers with equal inputs, and a ``keep`` attribute spares a register only when it is on the
process and the copy is a variable of its own: equal bits of one vector are merged even then. This had
also folded the ten reset leaves of ``qrl_top_reset`` into one register, whose comment claimed they were
kept apart. In trials 3 to 7 the tick copies, the reset leaves and the per-field selects were still
vectors and were merged (the ``now`` copies survived because each holds its own value). Trial 8 makes
every copy a variable of its own in a generate loop, and its netlist has the 10 reset leaves, the 5 tick
copies and 4 copies of each select.

The tenant stage refills each word to the tick of its charge cycle: the read stage adds one more rate
row to its carry-save tree when the time base says the next cycle starts a tick. The charge therefore
adds two words, with no tick input. A follower loads the charge result straight into the refill stage's
tokens register, so the charge starts from a register rather than from a select driving about 90 gates.
The floor bound leaves the read stage in carry-save form, and the bounds of a full bucket are found in
the charge cycle from stage registers, beside the charge. The hold debt is sent as ``~charged`` with its
scale, and dispatch adds the one back as a fourteenth row of its multiply, after the shift. That removes
the two debt sums from the tenant stage and the shift from its loop.

The tenant register files are steered from the raw head word: any descriptor or tenant request reads,
and the length is taken from every word, because both matter only for a descriptor. A refused tenant
request now reads for nothing and can take one slot from the sweep. The intake keeps an empty flag and
forms its ready tests from the count before the store and fetch decisions. The mutant run on commit
228bde8 left one of those tests as a survivor (``stored_count < 9'd256`` stuck at 0). ``desc_in``
takes a word only with at most 255 stored, so a fetch without a store always leaves room, and trial 8
drops the test. The freeze has a second copy for the issue logic, and the read stage has one copy of
each source select per field of the tenant word.

Results
-------

=========  ================================================================  =========  ========  ==========
trial      RTL                                                               WNS (ps)   TNS (ns)  overflow
=========  ================================================================  =========  ========  ==========
0          9a6a313                                                           -486.6     -45.8     0.155
1          time copies, tick rate folded, replay merged into the charge      -707.8     -77.1     0.154
2          replay kept apart again, freeze copy for the issue logic          -643.5     -65.1     0.160
3          operand register, floor in carry-save form, read port             -396.0     -33.4     0.160
           steered from the raw head (commit 63f7e18)
4          debt to dispatch, intake empty flag, field selects and reset      -301.1     -15.2     0.099
           leaves still merged (commit ff5eb91)
5          trial 4 with a registered tick_next, a replay copy of the         -487.1     -35.1     0.100
           tokens and the tokens answer taken from the charge result
6          trial 4 with a registered tick_next (commit 228bde8)              -281.2     -14.2     0.157
7          trial 6 with a second copy of the refill carry for the            -489.9     -32.5     0.158
           bound sums
8          trial 6 with every copy a variable of its own, redundant          -346.0     -18.5     0.162
           ready test dropped
=========  ================================================================  =========  ========  ==========

Trial 1 failed because the replay of a frozen charge was merged into the charge through selects on
``freeze``, which then drove 238 gates at the front of the loop through nine buffers in series (700 ps).
Trial 5 failed because taking the tokens answer from the charge result and a second copy of the stored
tokens put four loads of 27 bits on the end of the loop and the replay sums in front of
``charge_word``. Both changes were dropped. Trial 7 lost 200 ps on a path whose only difference from
trial 6 is the sizing that synthesis and ``repair_design`` gave the saturation select: a NAND2x1, an
INVx1 and an AOI21x1 in series on loads of 8, 5 and 10, at slews of 250 ps, took 400 ps. The copy of
the carry was dropped with it. The trials show that 100 to 200 ps of the figures here is sizing and
placement noise that only setup repair will remove.

Trial 8 is the RTL at the end of this round. Against trial 6 its freeze paths went from -281.2 to
-63.0 ps and its read stage from -257.6 to -203.0 ps, where the copies now act, but the charge loop went
from -238.9 to -346.0 ps on the same kind of sizing as in trial 7 (a SDFHx1 on 26 fF, then an AND2x2
and an AO21x1 on loads of 5 and 10 at slews of 140 and 210 ps).

Every trial passed ``signoff run --only lock,design,bench`` before it was placed, with the idle latency
at 13 cycles and 1,000 descriptors in and out per 1,000 cycles. The RTL of trials 3 to 8 was also run
cycle by cycle against the RTL of 9a6a313 in one simulation, under random descriptors and configuration
words (tenant rates down to 1, prescaler writes, a reset in mid-traffic), for 200,000 cycles a seed:
every output matched in every cycle, with held descriptors, floor waits and back-to-back followers on a
tick in every seed. That comparison is not part of the project's checks.

``signoff run --only coverage,mutants`` was run on the RTL of trial 6 and again on that of trial 8:

===============================  ========  ========
figure                           trial 6   trial 8
===============================  ========  ========
lines covered                    99.8%     99.8%
branches covered                 98.8%     98.8%
mutants killed                   28 of 30  27 of 30
control mutants killed           15 of 20  16 of 20
===============================  ========  ========

No line or branch of the top's own files is uncovered. In trial 8 the one top survivor is the reset of
the spine's tick copy stuck inactive. It cannot be seen, because ``tick_next`` is reset and the copy
loads it every cycle, so the copy is low after two cycles of the 8-cycle minimum reset. The other
survivors are in the slice.

Remaining paths
---------------

The best figure of this round is trial 6, -281.2 ps, and the RTL at its end gives -346.0 ps (trial 8),
both far from the -56 ps goal. The worst paths of trial 8 are all in the tenant stage, and the rest of
the top (intake, dispatch, merge, egress, passing bus) has positive slack::

    -346.0  u_tenant.refill_carry[8]         -> u_tenant.refill_sum[26]
    -303.4  u_tenant.refill_carry[*]         -> charge_word[*]
    -224.3  u_tenant.full_reach[*]           -> u_tenant.refill_sum[*]
    -203.0  u_tenant.g_bank[*].u_words       -> u_tenant.refill_sum[*]
    -181.6  u_tenant.g_bank[*].u_words       -> u_tenant.refill_carry[*]
     -63.0  u_tenant.full_reach[*]           -> u_tenant.freeze
     -14.3  u_tenant.refill_rate[*]          -> charge_recip[*]

The charge paths start at refill-stage registers that synthesis left as SDFHx1 on seven or eight loads,
with 184 to 219 ps from clock to output, go through one 29-bit sum to the saturation sign and then
spread over more than 50 selects. The read stage is made of the source select, the tick difference
(about 340 ps), an elapsed bit driving 15 partial products (about 200 ps), the carry-save tree and the
register-input select. Both are now near the depth of one sum and one multiply-add per cycle, which is
what the bucket pipeline asks for. Setup repair after the clock tree will size the weak drivers, and the synthesis
change that keeps prefix carry trees would shorten every sum, but neither is in these figures.

Not run
-------

The clock tree, routing and the sign-off timing of these netlists were not run, and the slice abstract
is still the first one. Trial-to-trial noise in global placement is large: trials 4 and 5 converged to an
overflow of 0.10, the others diverged and fell back to about 0.16, and the same RTL can move by 100 ps
between a converged and a diverged placement.
