RTL repairs after run 95
========================

Five faults were found at the ports of ``qrl_top`` and ``qrl_slice`` after run 95, each traced to its
cause in the RTL. Each repair has a bench case that fails on the RTL of commit 98da242 and passes on the
repaired RTL of commit 80960be. Both bench runs below used the bench of commit 9b35a23, once with the
RTL of 98da242 put in its place and once as it stands (``signoff run signoff/qrl_top.toml --only
design,bench``). Run 96 lays out the repaired RTL.

Faults and repairs
------------------

*Stale wheel link.* The visitor's link hazard check asks the wheel which link-queue entries are still
queued. ``queued_link`` formed the pointer distance inside a 3-bit size cast, so the subtraction was
done in 3 bits and an entry below the read pointer (the ring having wrapped) came out 4 too far and
read as not queued. The walk then read a QP word whose link write was still waiting, followed the old
link to QP 0 and read it for ever, and the slice stopped. The distance is now taken at the pointer's
width, modulo the ring, and then compared with the count. Every other queue, ring and tick subtraction
in ``rtl/`` was read for the same pattern (visitor queue and lag, wheel insert queue, output queue,
intake FIFO, allocator, pipeline ages and hold distance, sweep age, tenant tick difference, dispatch
release tick) and none had it. Case ``wheel_links_queued`` in run ``review`` puts every QP in state
bank 1 of slice 1, keeps the bank's write port busy so that three link writes wait at each visit, and
moves the link queue's read pointer round its wrap in four rounds.

*Release ticks judged modulo 4,096.* A held word carried a 12-bit release tick, judged reached when
``(now - t) mod 4096 < 2048``, but nothing bounded its wait before the judgement, in the tenant stage's
charge register behind a slice that takes no arrival, in a dispatch buffer, in a slice's head
register, in the pool behind slow descriptors of its own QP, or behind a visitor that lagged by more
than 2,047 ticks. After 2,047 ticks a reached tick read as a future one and the descriptor waited up to
4,096 ticks more. Now every register that holds a held word drops the hold once its tick is reached,
each slice counts the wraps of ``now`` in 20 more bits, a hold entry carries a 32-bit tick judged by
the sign of a 32-bit difference formed a stage ahead of the charge, and the visitor's due test and the
wheel's insert offsets no longer wrap at a lag of 2,048 ticks. Case ``held_after_long_wait`` in run
``hold`` holds one descriptor behind a slow one on its own QP and another in the charge register behind
a slice that takes no arrival, both across a wait of 2,100 ticks. The third input of the fault, a
visitor held behind for 2,100 ticks by a stream, needs a second wait of that length and has no bench
case; a scratch run on the slice's ports, outside the repository, released the held arrival 52 ticks
after its tick (within the order bound) where the old RTL had not released it.

*Starved probes.* The visitor offered a probe only while its release queue was empty. Under arrivals
near one a cycle into one slice it had one issue slot in 16, the other visits kept reading ahead into
the queue, and a visit that had to probe waited as long as the load lasted. A waiting probe and the
release at the head of the queue now issue in turn, and the probing visits take turns in a fixed
rotation, so at most seven probes and eight releases go ahead of a probe. Case ``probes_under_stream``
in run ``overload`` sends six QPs with a descriptor covered every 8 ticks into slice 2 with a stream of
2,304 words at one a cycle on 64 other QPs, and checks every release against a held marker of a later
slot.

*Tenant credit lost across a freeze.* The tenant sweep issued through the tenant stage and stopped
while the stage was frozen, and the refill counted ``elapsed`` in 11 bits, so a word left unrefilled for
more than 2,047 ticks lost the rest of its credit. The sweep now goes on beside the frozen stage: the
read register's word is parked in the written register and refilled there, and the sweep writes only
in slots whose stored word is already in its bank. Case ``tenant_freeze_refill`` in run ``tenant``
freezes the stage for 2,063 ticks at the floor and reads two tenants left at -16,376 tokens. The old
case in that run, a stall of 2,080 ticks, expected the credit modulo 2,048 and was taken out with the
repair. A freeze of more than 4,096 ticks has no bench case: the cycle budget of the bench allows about
one wait of 2,048 ticks a run.

*desc_in taken in reset.* ``desc_in_ready`` was cleared only by the intake's own reset and was high at
the edge at which that reset cleared the port register, so a word was taken and lost. The same held for
the merge's input buffers, the dispatch buffers, the answer buffer, the egress and a slice's
``arr_ready``. ``desc_in_ready`` now takes the reset from the tree's level above the intake's leaf and
stays a plain register, the two-entry buffers are not ready in reset, and ``arr_ready`` takes the
slice's first reset register. Case ``reset_under_valid`` in run ``reset`` offers a word in every cycle
through a reset and checks ``desc_in_ready`` low from edge 4 and ``desc_out_valid`` low from edge 5.

Bench
-----

On the RTL of commit 98da242 every new case fails::

    fail run/test=reset: BENCH FAIL cycle 25281: desc_in_ready high at edge 4 after rst_n fell, with the
      intake in reset from edge 4
    fail run/test=review: BENCH FAIL cycle 71168: not released within 192 cycles (waited 336):
      045a100400002969 (qp 69 tenant 161 length 16 handle 10601)
    fail run/test=overload: BENCH FAIL cycle 126666: qp 1666 descriptor 4 of 16 left 1259 cycles after
      the marker of a later slot
    fail run/test=tenant: BENCH FAIL cycle 75526: tenant 63 tokens -16256 after about 2063 ticks
      unrefilled behind a floor stall, expected 104 to 136
    fail run/test=hold: BENCH FAIL cycle 44288: not released within 33864 cycles (waited 34110):
      135400000000000d (qp 309 tenant 64 length 0 handle 13)

On the repaired RTL all of them pass. Run ``debt`` fails on both, at cycle 9612 with the same line as
before (design review M1). The twelve runs take 61 s in all, against 64 s before, over the 40 s that
keeps the gate-level and mutant groups short.

====================  ===============  ===============
synthesis             commit 98da242   commit 80960be
====================  ===============  ===============
``qrl_slice`` cells   30,023           30,363
``qrl_slice`` um2     3,908.2          3,949.0
``qrl_top`` cells     16,753           17,272
``qrl_top`` um2       2,371.7          2,438.1
====================  ===============  ===============

The slice's outline had been derived from its netlist at 52% start utilization. On the repaired netlist
that gave a die of 160.43 x 108.54 um, 17,413 um2, over the 17,400 um2 limit, so the floorplan now
takes the outline fixed at RTL freeze (160.16 x 108.54 um) and snaps the core inside it, which gives a
die of 160.11 x 108.54 um at 52.1% start utilization.

Not run: coverage and mutants, which ``signoff`` does not judge while a bench run fails, and the
gate-level runs, which follow the layout.
