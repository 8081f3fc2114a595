Design review
=============

The plan was read against the requirements alone, in passes for ordinary
operation, for limits and mode changes, and for budgets. Each finding below has
a failing case that was worked through the plan, and the plan was changed where
the table says so. A second reading of the plan added the cases R1 to R5.

The fifth column names the testbench run (``+test=NAME``) or the flow run that
covers the case, and the last gives its state. A case is *fixed* when the RTL
has the fix and its covering run passes, *listed* when it is one of the open
items of the sign-off configuration, and *open* when it is neither. The states
are those of the bench runs of the whole sign-off runs of both levels in run 93
and of the flow runs up to run 93 (*Implementation runs*).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - O1
     - An arrival appends to QP q one cycle after a wheel visit read q's word.
       The visit, working from its own copy, releases the old list, finds the
       old reserved tail as its tail and takes q off the wheel, so the new
       descriptor is stranded.
     - high
     - A visit is a series of single-head release operations through the QP
       pipeline, each checked against the bypassed state, with emptiness
       judged on the bypassed tail.
     - ``review``: arrivals on a QP while it is visited, back to back and one
       and two cycles apart
     - Fixed. ``review`` passes.
   * - O2
     - An arrival on QP 16 and a visit of QP 32 need bank 0's one read port in
       the same cycle, and a link write to QP 48 is undone by QP 48's own
       full-word write-back one cycle later.
     - high
     - One issue slot per slice, where an arrival goes first and a visitor
       operation that has been on offer for 15 cycles issues in the 16th. The
       visitor's walk reads a bank only in a cycle that no ready operation
       claims. Write-backs take the write port first. Link writes wait in one
       queue of four, shared by the banks, for a cycle in which the pipeline
       does not write their bank, and one that has waited 16 cycles stops
       issue. The walk waits while a link write for its QP is queued, and the
       link field is masked out of every other write.
     - ``review``: arrivals and wheel traffic on one bank of one slice, and
       wheel links queued while two QPs of one bank alternate every cycle
     - Fixed. ``review`` passes. The walk has no age limit, so arrivals that
       read bank 0 in every cycle (five or more of its QPs in turn) still hold
       the visit of QP 32, and every later visit of the slice, for as long as
       they last. The visit is late, not lost.
   * - O3
     - 80 backlogged QPs at one 64 B descriptor per 2 ticks need 40 visits a
       tick, but only 31 reinserting visits fit. Once the visitor lags, a
       capped insert can land behind the visitor's copy of a slot and is lost.
     - high
     - The visitor reads and clears a slot first, inserts are placed relative
       to the slot being visited and never into it, a last-slot register
       coalesces inserts, and the specification states the visits a tick can
       hold.
     - ``overload``: more backlogged QPs in one slice than a tick can visit,
       with the lag printed, and forty QPs of one bank made pending in
       consecutive cycles, whose queued link writes fill the insert queue
     - Fixed. ``overload`` passes at 666.7 per 1,000 cycles with no lag.
   * - O4
     - A hold longer than the tick window.
     - medium
     - Merged with L3.
     - see L3
     - As L3.
   * - O5
     - Clock gating of the pass stations.
     - medium
     - Merged with L1.
     - see L1
     - As L1.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - L1
     - A pass beat followed by idle cycles stays valid in a station whose valid
       flop is gated, and is written to the packet buffer again every cycle.
     - high
     - Valid flops are reset and clocked every cycle. Only the data flops are
       gated, station 1 by ``pass_in_valid`` and station 2 by station 1's
       valid.
     - ``pass``: isolated beats with gaps of 0 to 9 cycles; scan flush and
       mutants
     - Fixed. ``pass`` passes, and the scan flush passed on runs 37 and 38
       (earlier RTL). Mutants are listed.
   * - L2
     - With the tenant's debt clamped at minus the burst, 36 descriptors of
       4 KB on 36 QPs deliver 147 KB against an allowance of 33 KB.
     - high
     - The floor is ``-2047 x rate``, and a charge below it stalls the tenant
       stage until the refill lifts it.
     - ``tenant``: one tenant flooding many QPs, delivered bytes against
       burst plus rate times the window
     - Fixed. ``tenant`` passes.
   * - L3
     - A tenant at 4 B/tick with no tokens sends 9,000 B. The hold of 2,250
       ticks wraps the 12-bit window and the QP is released 161 us early.
     - high
     - The floor limits a hold to 2,047 ticks, and the release tick travels
       with the descriptor into a hold entry of the pending list, so no
       stored tick of a bucket ever lies ahead of ``now``.
     - ``tenant``: slowest rate with the longest hold
     - Fixed. ``tenant`` passes.
   * - L4
     - With zero words after reset the first descriptor is held for ever, and
       with a profile burst of 4 KB a 9 KB descriptor is never covered. The
       pool fills and the configuration word that would mend it is stuck
       behind.
     - high
     - A bucket covers a length at ``min(length, burst)``, the decoder
       refuses a rate of 0, and reset loads the largest rate and burst.
     - ``config``: traffic before any configuration, a length above the
       burst, a rate-0 write refused
     - Fixed. ``config`` passes.
   * - L5
     - Holding the pass bus until init is done loses 260 cycles of parser
       writes after reset.
     - medium
     - The stations depend on the reset alone, and the parser must not write
       during reset.
     - ``reset``: pass traffic up to and after the end of reset
     - Fixed. ``reset`` passes.
   * - L6
     - Back-to-back descriptors on QP 0 use bank 0 every cycle, and the sweep
       takes its deadline slots, so ``in_per_kcycle`` falls to 872.
     - medium
     - An operation served from the bypass leaves its read slot to the sweep,
       and a run on one QP writes back only its last result.
     - ``workload``: back-to-back runs on one QP longer than a sweep period;
       ``reset``: bursts over every QP of one bank that keep its write port
       busy while the sweep waits to write, with every QP's tokens checked
     - Fixed. ``workload`` and ``reset`` pass.
   * - L7
     - With the pool full, an append that waits in the pipeline blocks the
       younger release that would free an entry.
     - medium
     - An arrival takes its pool credit at issue.
     - ``pool``: a slow QP fills a slice's pool while other QPs flow
     - Fixed. ``pool`` passes.
   * - L8
     - Cleared QP words point every reserved tail at entry 0, so the first
       appends on two QPs overwrite each other.
     - medium
     - A QP owns a reserved tail only while pending, taken at its first
       append.
     - ``reset``: appends on two QPs of one slice in consecutive cycles after
       reset, and a whole turn of the wheel after a reset that came while QPs
       shared wheel slots
     - Fixed. ``reset`` passes.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - B1
     - SRAM read, profile select, refill multiply, minimum against the burst,
       cover test, subtract and muxes make about 1,660 ps against 1,085.8 ps.
     - high
     - Three stages per bucket with the bypass around the charge only. The
       idle path takes the intake FIFO's bypass and stays at 13 cycles.
     - placed timing of both levels; ``latency``, including back-to-back
       arrivals on one QP across ticks, in debt at a rate above the burst and
       on a full bucket of the default profile
     - Fixed for the slice and the idle path. ``latency`` passes at 13
       cycles. The slice meets setup and hold at every corner and mode in its
       whole sign-off run by +26.1 ps and +7.3 ps (runs 87 and 93). The
       top meets them in run 93, a fresh build, by +3.7 ps and +4.2 ps, after
       its last-fix stage took spare hold buffers off the tenant stage's
       write enable paths and repaired hold on the extracted wires
       (run 87b had missed by 5.3 ps and 8.9 ps).
   * - B2
     - With every top register balanced to the slice, a tree latency of
       370 ps leaves ``desc_out`` at -16 ps and ``pass_out`` at -39 ps.
     - medium
     - No change. Budgets count from the mean clock arrival at the
       registers, so the common latency cancels, and the port registers must
       sit within the skew window of that mean.
     - flat timing run, every port against its budget
     - Fixed. The flat run of run 93 meets every top port's and every
       slice port's budget at SS and FF (run 87b had missed three slice
       ports on the top's side by up to 5.1 ps). The top's registers arrive
       3.1 ps before the mean of all registers at SS and each slice's within
       1.8 ps of it, and the port registers lie within 34.5 ps (top) and
       43.5 ps (slice) of their level's mean. On runs 48 and 50 the top's tree had tapped the
       slices about 150 ps too early (84.6 ps after the mean).
   * - B3
     - State-bank and wheel ports.
     - medium
     - Merged with O2 and O3.
     - see O2, O3
     - As O2 and O3.
   * - B4
     - Five 42 um macros do not fit along a 100 um edge, and three columns
       leave an outer column's pins facing another column's back.
     - medium
     - Facing pairs of columns with a 12 to 15 um logic channel between,
       the pool pair at the far edge and the state pair with the wheel near
       the pin edge, 2 um halos on pinless edges.
     - floorplan check in CI (orientation, pins facing logic); global route
       overflow at the macro channels
     - Fixed. The global route of run 48 converged with 0 overflow, with the
       added strap pairs on the state banks' pin side, as did those of runs
       62 and 83. Route markers at the state banks' pin edges (runs 53 to
       78) stopped once M5 was closed over the register files' pin gaps
       (runs 81, 83 and 87).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A tenant at 1 B/tick with a burst of 1,500 B takes a 9,000 B
       descriptor from a full bucket. The charge lands at -7,500 B, below
       the floor of -2,047 B, and the refill stops at the burst, so the
       intake stalls for ever.
     - high
     - The decoder refuses a tenant setting unless
       ``burst x 16 + 2047 x rate / 8`` is at least 16,383 bytes.
     - ``config``: that setting refused
     - Fixed. ``config`` passes.
   * - R2
     - A tenant 500 ticks in debt sends exactly its rate on one QP. Each held
       descriptor moved the QP's last-refill tick to ``now + 500``, so the
       bucket never refilled and nothing was released until the pool filled.
     - high
     - A held descriptor goes into the list behind a hold entry that carries
       its own release tick. QP tokens and the last-refill tick are left
       alone.
     - ``hold``: steady debt at the tenant's rate on one QP
     - Fixed. ``hold`` passes.
   * - R3
     - The visitor reads the reserved tail of a list for its next release, an
       arrival then writes its descriptor into that entry, and the release
       sends the stale contents.
     - high
     - An append that writes an entry that the visitor has already read
       marks that read stale, and the release that carries it does nothing.
       Once the visit's other releases are back, the visit probes the QP
       through the pipeline and reads the list again from the head and tail
       that the probe returns.
     - Not reached. ``review`` sends four descriptors back to back on a QP
       of every slice at each of 64 consecutive cycles around a visit that
       releases six entries read ahead, with three of the four held in
       alternate rounds. The coverage report lists the visitor's retry path,
       which a stale read or a pointer mismatch takes, as never taken. A
       visit never reads the tail that it knows, an append writes only the
       reserved tail or a newly taken entry, and an entry that the visitor
       read returns to the free map only through its own release, so we have
       found no input that reaches the case.
     - Listed. The fix is in the RTL, and no input has reached the case.
   * - R4
     - A QP at 4,000 B/tick that once went into debt keeps a pending list
       while 64 B descriptors arrive at two in three cycles. Each arrival
       then needs an append and a release, 1.33 operations a cycle on a
       pipeline that takes one, and the intake falls to half rate.
     - medium
     - An arrival that meets the visitor's next release of its QP at the
       issue point issues with it as one merged operation, which releases
       the head that the visitor read ahead and appends the arrival, so the
       pair takes one issue slot. A visit also reads its list one entry a
       cycle instead of one in two, up to seven ahead, and reads on to the
       tail that each release reports. Before the change (commit e0e067f),
       666 of the 667 descriptors offered per 1,000 cycles were accepted and
       430 delivered.
     - ``debt`` checks the delivered rate (666 of 667 per 1,000 cycles,
       passes), that the pool never runs short (passes) and that the list
       has drained when the stream ends (fails, see M1 below)
     - Fixed for throughput. The drain is listed under M1.
   * - R5
     - A late wheel release refills to the slot's tick and resets the
       last-refill tick, and the next arrival on that QP, served from the
       bypass, gets at most one tick of refill, so the rest of the credit is
       lost.
     - medium
     - Release operations refill at the current tick. The slot's tick only
       chooses wheel slots.
     - ``debt``: an arrival right behind a late release
     - Fixed. ``debt`` fails only its drain check (M1).

Merged operation
----------------

The fix for R4 changes the slice's architecture, so it was read in the same
way before its RTL was written, against the specification and the change
alone, with each case worked cycle by cycle on a single-QP model of the
change's latencies. Workloads are named by what the slice sees in three
cycles: ``q,q,-`` is two arrivals on the recovering QP and a free cycle, and
``q,q,p`` fills the free cycle with another QP of the slice.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - Under ``q,q,-`` an appended entry can be released no sooner than
       seven cycles after it was appended, and the arrivals never pause that
       long, so the list stays at four to seven entries and the QP never
       returns to the fast path.
     - high
     - Not fixed in the RTL. Forwarding each appended entry to the visitor,
       with a pool write queue so that the visitor's reads win their bank,
       drains the list while the stream lasts, but it took the slice from
       30,023 to 37,361 cells, which at the start utilization would take
       the slice past its outline goal (an estimate from the cell count; no
       floorplan was made). Two changes without the write queue are
       described below (*Forwarded appends* and *Forwarded appends with a
       wait budget*). The specification states the limit.
     - ``debt`` fails on the descriptor sent after the stream (65 cycles
       against 13, QP still pending), and so do the streams on QP 406 that
       start at each phase of the tick (49 to 57 cycles)
     - Listed, for the bench and gate-level simulation.
   * - M2
     - Under ``q,q,p`` every cycle carries an arrival, so q's releases only
       ride merges, one for each of q's arrivals, and the backlog from the
       debt never shrinks.
     - medium
     - None. The specification states that the list keeps its length until
       the slice has free issue slots.
     - not run
     - Open. A stated limit with no test, not listed.
   * - M3
     - Back-to-back arrivals on a pending QP lose one release for every
       conflict between a chained visitor read and a pool write in the same
       bank, about one read in four, so the list grows and the pool fills.
     - high
     - Not fixed in the RTL, for the same reason as M1 (the pool write
       queue is part of the larger change). The port offers at most two
       descriptors in three cycles on average, so a back-to-back run is a
       burst: the list grows during it and shrinks after it, and only a run
       longer than the pool can hold would fill the pool.
     - not run
     - Open. No test, not listed.
   * - M4
     - A visit's chained reads take the pool's read port ahead of the other
       visits, so another pending QP of the slice waits for the whole run.
     - medium
     - None. The specification states it.
     - not run
     - Open. A stated limit with no test, not listed.
   * - M5
     - The change claimed that every arrival on q merges. Under ``q,q,-``
       about a third do not, and q takes 0.9 of the slice's issue slots.
     - medium
     - The claim was dropped. Delivery still reaches the offered rate.
     - ``debt``: ``recovery_out_per_kcycle`` 666
     - Fixed.
   * - M6
     - The fallback for a merged operation whose QP is not pending inserted
       the QP at the current tick, which can be the slot being visited.
     - low
     - The fallback inserts at the next tick, or at the hold's release
       tick, within the 1 to 255 ticks that every insert keeps.
     - never reached in any run
     - Fixed. Never reached.


Forwarded appends
-----------------

A third change for M1 forwarded each arrival on a visited QP into the visit's
release queue as it issued, with the arrival's descriptor in the queue place
that a pool read would have filled and a small record in the pipeline of where
the append went, so that its entry could be released from the next cycle on.
An arrival that found its visit still behind on the list waited at issue, for
at most 32 cycles, while the visit read ahead. It was built in the RTL and
bench-tested but not taken in. Run ``debt`` drained QP 401 during the stream
and found it idle after it, but the probe after the stream took 15 cycles
against 13, because the intake FIFO had left its bypass behind the tenant
hold of the 16,000 B descriptor. Every other bench run passed on both levels,
and the slice synthesized to 31,540 cells against 30,023, about 52.9% start
utilization against the 53% that the outline allows. A reading of the change
against the specification alone, before it was kept, found these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - F1
     - Forwarding starts only at an arrival that finds a release of its QP
       queued. With one arrival every two to six cycles each release is
       offered in a free cycle and leaves on its own, so no arrival ever
       finds one queued, and the list never empties while the QP is fed.
     - high
     - Start when an arrival finds every reported entry read, and keep the
       last release back for the waiting arrival to merge with.
     - not run
     - Open. The change was not taken in.
   * - F2
     - An append in flight when the walk reads the QP word writes back
       before the visit starts, so the visit never hears of it. The next
       arrival is forwarded behind a stale tail, its release fails its
       pointer check, and the visit ends without a reinsert, leaving the QP
       pending on no wheel slot.
     - high
     - Count a probe that the visit still owes against being caught up, or
       report appends to the visit from the walk's read on.
     - not run
     - Open. The change was not taken in.
   * - F3
     - Held arrivals are never forwarded, and each one makes the next
       arrival wait seven to eight cycles, which stops the whole slice. With
       held and plain descriptors alternating on a forwarding QP the slice
       takes 222 descriptors per 1,000 cycles against the 667 offered.
     - medium
     - Forward held arrivals too, or end forwarding without a wait when one
       issues.
     - not run
     - Open. The change was not taken in.
   * - F4
     - A forwarded release that issues alone ends forwarding for the visit
       even when a plain append is still behind it, so the list does not
       empty and M1 returns for the rest of the visit.
     - medium
     - End forwarding only when that release is the last one and no plain
       append of the QP is in flight or unread.
     - not run
     - Open. The change was not taken in.


Forwarded appends with a wait budget
------------------------------------

A fourth change took the third one further and is kept on branch ``m1r`` of
the repository, not taken in. It adds a one-word skid register to the top's
intake, so that one idle cycle brings the FIFO's bypass back (the cause of the
15-cycle probe), lets a held arrival issue at once, and limits the wait at
issue. An arrival waits only when the visit's last continue result left tokens
for 64 more descriptors of the released length, the QP has been fed at least
every third cycle and the visit is behind, and a slice waits for at most 8
counted cycles in a row, followed by 24 cycles without a wait. A forward takes
the release queue ahead of another visit's pool data. Every bench run passes on
it at both levels. In run ``debt`` QP 401 delivers 666 of 667 per 1,000
cycles, its list drains while it is fed, and the descriptor after the stream
takes 13 cycles with the QP idle.

A second reading of the change against the specification alone found these
cases, and the bench gained a case for the first three. The cases for G1 and G2
are in run ``pool`` of the frozen design's bench too, where they pass (a QP
over its rate beside conforming traffic on every slice, 1,000 of 1,000 words a
cycle taken, conforming descriptors within 14 cycles and 20 in the same slice,
and two lists visited at once in slice 1, 750 of 750 taken).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - A QP fed above its rate with a list longer than one visit releases
       makes each of its arrivals wait until the visit's uncovered release,
       which stops the arrival port, and through the tenant stage all four
       slices, for about 28 cycles of every tick.
     - medium
     - Wait only when the last continue result shows tokens for 64 more
       descriptors, which a QP over its rate never has at an on-time visit.
     - ``pool``: QP 700 at 32 descriptors a tick against 25. Before the fix
       804 of 1,000 words taken and every conforming descriptor late
     - Fixed on the branch. Not taken in.
   * - G2
     - A visit that has caught up but finds no queue place, because another
       visit's pool data comes back, makes its arrival wait.
     - medium
     - No queue place means a plain issue, and a forward wins the queue
       over pool data, whose read is made again.
     - ``pool``: QPs 805 and 809 visited at once. It failed on the change
       through the ordinary wait, not this case, which no case reaches
     - Fixed on the branch. Not taken in.
   * - G3
     - A held arrival mid-drain ends forwarding for the rest of the visit,
       and the list keeps its length while fed.
     - medium
     - A held arrival that finds the visit behind leaves forwarding on and
       starts the rest.
     - ``debt``: QP 410 with a held descriptor 100 to 200 words into each
       of six streams. Before the fix the next descriptor took 149 to 173
       cycles
     - Fixed on the branch. Not taken in.
   * - G4
     - The specification and the interface did not describe forwarding or
       the wait.
     - low
     - Both describe them on the branch.
     - not run
     - Fixed on the branch. Not taken in.
   * - G5
     - A cycle blocked for another reason (an output stall) counted against
       the wait limit and forced the rest.
     - low
     - Only cycles that the wait alone blocks are counted.
     - not run
     - Fixed on the branch, with no case.
   * - G6
     - The added compares lie on the issue path.
     - low
     - Timing without wires at SS: the issue path at 249 ps of slack against
       294 ps on the frozen design, and the top's intake into the tenant
       stage at -79 ps against -116 ps, both before placement repair.
     - synthesis only
     - Measured on the branch, not placed.

The change was not taken in, for these reasons. The slice synthesizes to
31,665 cells against 30,023, about 165 over the count that the outline takes
at its start utilization. The list drains while fed only on a QP whose burst
holds at least 64 of its descriptors; any other drains only when its QP pauses,
as on the frozen design. The limits of 8 and 24 cycles rest on bench cases with
one cycle of margin (a run of 7 leaves QP 401 one cycle short). A wait still
stops the slice's whole arrival port, in at most one cycle in four. Coverage,
mutants, gate-level simulation and the physical flow were not run on it; on
the third change's RTL the slice's benches caught 25 of 30 mutants, under the
bar of 26, with the survivors in the new release-queue tag compare.


Reading of the RTL against the specification
---------------------------------------------

When the specification was corrected to the arbitration, queues, sweeps and
merge as the RTL builds them, the reading found these cases. None of them loses
or reorders a descriptor. The specification states each one, and each now has a
directed case in a bench run that checks the stated outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 19 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - A charge below the floor or a full slice buffer freezes the tenant
       stage for as long as it lasts. A tenant at 1 B a tick with the
       smallest allowed burst that sends two descriptors of 16,383 B back
       to back stalls for 16,383 ticks.
     - medium
     - The tenant sweep goes on beside the frozen stage. The read
       register's word is parked in the written register and refilled
       there, and the sweep writes in slots whose stored word is already
       in its bank, so every tenant word is refilled within 1,024 ticks
       however long the freeze lasts.
     - ``tenant``: a floor stall of 2,063 ticks at prescaler 16, after
       which tokens reads of two words left at -16,376 are credited the
       whole span (one below its burst, one capped at it)
     - Fixed in the RTL.
   * - S2
     - When the top answers a configuration packet every other cycle, slice
       0 takes every cycle between them in the merge and slices 1 to 3 wait,
       because an answer resets the round robin to slice 0.
     - low
     - None. Configuration traffic at that rate is outside normal use, and
       the specification states the priority.
     - ``config``: slice 0 takes all 45 cycles between answers two cycles
       apart, and the 24 words of slices 1 to 3 leave after the answers stop
     - Accepted as specified.
   * - S3
     - One QP that fills its slice's pool stops dispatch for all four slices,
       because the tenant stage freezes on the full slice.
     - medium
     - None. The specification states it. Run ``debt`` shows the pool never
       full under the port's minimum-frame rate.
     - ``debt`` (pool never full); ``pool``: 511 held descriptors on one QP
       fill slice 0's pool, and descriptors for slices 1 to 3 wait 2,132
       cycles, leaving after the QP's first release
     - Accepted as specified.
   * - S4
     - A profile write changes no QP word, so the new rate and burst apply
       over each QP's whole span since its last refill (300 ticks at a new
       8 B a tick credit 2,400 B, against 300 B at the old rate).
     - low
     - None. The specification states it and gives the example.
     - ``config``: 300 ticks after a charge on 16 QPs, a profile write from 1
       to 8 B a tick credits no QP more than the new rate over its span, and
       the QPs that the sweep had not reached get all of it (2,424 B). Six
       of 16 is the least that the sweep order allows, and the check sits at
       that bound with the default seed.
     - Accepted as specified.
