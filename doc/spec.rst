Irshad-QRL specification
========================

Irshad-QRL is a receive-side rate limiter for RDMA queue pairs (QPs). It sits
between the packet parser on its west edge and the DMA engine on its east edge
and paces the 64-bit receive descriptors that pass between them. Every
descriptor is charged twice: once to the token bucket of its tenant, kept in the
top level, and once to the token bucket of its QP, kept in one of four slices.
A descriptor whose buckets cover it leaves after a fixed pipeline. The others
wait on their QP's pending list until a timer wheel in the slice finds the QP's
bucket full enough. Nothing is dropped, and the descriptors of one QP leave in
the order in which they arrived.

The design runs on one clock, ``clk``, at 893 MHz (period 1119.8 ps) in the
ASAP7 kit. Reset is synchronous and active low (``rst_n``), and every flip-flop
is on a scan chain. The DPU carries two instances, one per 400GbE port. 893 MHz
is 1.5 times the minimum-frame packet rate of such a port, and the spare third
of the cycles is what the wheel's releases and the background sweep use.

The ports, the configuration words and the outcome of every collision are
tabled in the interface document (*Irshad-QRL interface*). This document gives
the behaviour and its arithmetic, the structure and the physical plan.

Normal operation
----------------

A descriptor enters on ``desc_in`` and is registered at the west edge. It goes
through the 256-word intake FIFO, which it bypasses when the FIFO is empty, and
then through the tenant stage. The tenant stage reads the tenant's word, refills
the bucket from the time since its last update, charges the descriptor's length
and writes the word back. If the bucket did not cover the length, the
descriptor is marked *held* and carries the tick at which the tenant's debt is
repaid. Dispatch then sends it to the slice given by the QP's low two bits.

In the slice the QP's word goes through the same read, refill and charge steps.
A descriptor that is not held, whose QP has no pending descriptor and whose QP
bucket covers it takes the *fast path*: it is charged and put into the slice's
output queue. Otherwise it is appended to the QP's pending list, and the QP is
put on the timer wheel. When the wheel reaches the QP, its head descriptor is
released if the bucket covers it by then, and the QP goes back on the wheel at
the tick when the next head will be covered. The four slices' released
descriptors are merged round robin, with the top's own configuration answers
ahead of them, and leave through a two-entry skid buffer on ``desc_out``.

A descriptor on an idle QP and tenant, with no other traffic, is presented on
``desc_out`` exactly 13 cycles after the cycle in which ``desc_in`` accepted it.
With contention it may take longer. Both ports move one word per cycle in
steady state, including runs of back-to-back descriptors on one QP or on one
tenant. A held descriptor costs one cycle more, because the tenant stage keeps
it a second cycle while dispatch forms its release tick. The slice, which writes
the hold entry and then the descriptor, issues no arrival in the cycle after it,
so a run of held descriptors moves at one every two cycles. The background
sweeps can also take a share of the issue slots, as given under *Time base and
background sweep*.

A waiting answer of the top always goes first at the merge, because the answers'
buffer at dispatch holds two words and a full one freezes the tenant stage,
while each slice has an output queue behind its merge input. The slices are
served in turn, 0 to 3, starting after the last one served, and after an answer
of the top the turn starts again at slice 0. While the top answers every other
cycle, slice 0 therefore takes every cycle between the answers whenever it has a
word, and the other slices wait until the answers stop.

Descriptor
----------

==========  ======  ===================================================
bits        field   meaning
==========  ======  ===================================================
63          kind    0 for a descriptor, 1 for a configuration word
62:52       qp      QP number, 0 to 2,047
51:44       tenant  tenant number, 0 to 255
43:30       length  length in bytes, 0 to 16,383
29:0        handle  buffer handle, passed through unchanged
==========  ======  ===================================================

QP bits 1:0 select the slice and bits 3:2 the state bank inside it, so
consecutive QPs spread over the slices and the banks. Bits 10:2 are the QP's
number inside its slice (0 to 511).

A descriptor of length 0 is charged nothing, passes whenever its buckets are
not in debt (a cover needs tokens of at least 0), and otherwise keeps its place
in its QP's order like any other.

Buckets
-------

Both kinds of bucket use the same units and the same two operations.

============  =======================  ==========================================
quantity      unit                     field
============  =======================  ==========================================
tokens        1/8 byte, signed         27 bits in a tenant word, 18 in a QP word
rate          1/8 byte per tick        15 bits, 1 to 32,767 (0.125 to 4,095.875 B)
burst         16 bytes                 10 bits, 1 to 1,023 (16 to 16,368 B)
tick          ``prescaler`` cycles     12-bit tick counter ``now``, wrapping
============  =======================  ==========================================

*Refill.* With ``elapsed = (now - last) mod 4096``, the tokens become
``min(burst x 128, tokens + elapsed x rate)`` and ``last`` becomes ``now``. The
sum is formed at full width, so nothing is rounded. A tokens value above the
burst, left by a configuration write that lowered the burst, is brought down to
it by the next refill.

*Cover.* A bucket covers a length L when ``tokens >= min(L, burst x 16) x 8``.
A descriptor longer than the burst therefore passes from a full bucket and
leaves it in debt.

*Charge.* ``tokens = tokens - L x 8``.

Refill and charge are exact, so a reference model that applies them at the same
ticks gets the same tokens, bit for bit. The tick at which a bucket is refilled
is the value of ``now`` in the cycle of its charge stage. A time base read
reports ``now`` of the cycle before its charge stage.

The background sweep refills every tenant word and every QP word at least once
every 1,024 ticks, and ``last`` never moves backwards. ``elapsed`` is therefore
below 1,100 and never wraps, however long the tenant stage is frozen (see
*Time base and background sweep*).

Tenant stage
------------

Every descriptor is charged to its tenant, whether or not the bucket covers it.
The bucket may go into debt down to a floor of ``-2047 x rate``. A descriptor
whose charge would take the tokens below the floor waits in the charge stage,
and is refilled again at each later tick until the charge fits. This stalls the
intake for every tenant, and it needs a backlog of more than 2,047 ticks of that
tenant's rate. It is one of two cases in which one tenant's traffic holds up the
others. The other is a slice whose pending pool is full (see *Pending list*).
The configuration rule below makes sure that a single descriptor of the largest
length always fits eventually.

A descriptor that the bucket did not cover before the charge is *held*. The
debt after the charge is ``D = -tokens`` (in 1/8 bytes, positive), and the hold
is the number of ticks after which the refill has repaid it. The top sends the
release tick ``now + hold (mod 4096)`` with the descriptor.

The hold is computed without a divider, from a five-bit mantissa of the rate:

1. Let ``e`` be the position of the rate's leading one bit. For ``e >= 4`` the
   mantissa is ``m = rate >> (e - 4)`` (16 to 31) and the shift is
   ``s = e - 4``. Otherwise ``m = rate`` and ``s = 0``.
2. ``recip(m) = ceil(4096 / m)``, a 13-bit table.
3. ``hold = ceil(D x recip(m) / 2^(12 + s))``, limited to 2,047.

Because ``m x 2^s`` is never above the rate and ``recip(m)`` is rounded up, the
hold is never shorter than the exact ``ceil(D / rate)``. The mantissa loses
less than 1/16 of the rate and the table less than 1/128, so the hold is at most
``ceil(9/8 x ceil(D / rate))``. The floor limits the exact hold to 2,047.

For example, a tenant at 64 B/tick (rate 512, ``e = 9``, ``m = 16``, ``s = 5``)
that is 1,000 bytes short after a charge (``D = 8000``) gets
``hold = ceil(8000 x 256 / 2^17) = 16`` ticks, which equals ``ceil(1000 / 64)``.

QP stage
--------

A descriptor takes the fast path when it is not held, its QP has no pending
descriptor, and the QP's bucket covers it. It is then charged and sent to the
output queue. Otherwise it is appended to the QP's pending list and the QP's
tokens and ``last`` are left as the refill made them.

A held descriptor is appended behind a *hold entry* that carries its release
tick, so it takes two pool entries. A hold entry at the head of a list is taken
off when ``now`` has reached its tick, and the descriptor behind it is then
judged like any other head. The hold of one descriptor therefore never delays
an earlier descriptor of the same QP.

A held word can wait for any time before it is judged, so a 12-bit tick alone
would read as a future one after 2,047 ticks. While a held word waits in the
tenant stage's charge register, in a dispatch buffer or in a slice's head or
spare register, its tick is judged in every cycle, and the hold is dropped once
``now`` has reached it (``(now - t) mod 4096 < 2048`` for a tick ``t``). A held
word therefore never carries a tick that was reached more than a cycle before,
and a held arrival whose tick has been reached by its charge stage is not held.
Each slice counts the wraps of ``now`` in 20 more bits, and a hold entry carries
its tick in 32 bits. ``now`` has reached the tick of a hold entry when the
32-bit difference, modulo 2^32, is below 2^31.

The window of 2^31 ticks covers every wait that the design allows. At most
1,021 descriptor entries of the same QP stand ahead of a hold entry (the pool's
1,024 less the hold entry, its descriptor and the reserved tail). At the
smallest rate of 1/8 byte a tick each of them takes at most 16,383 x 8 =
131,064 ticks, and a bucket at its lowest tokens of -131,072 adds one such wait,
so the hold entry reaches the head within 1.34 x 10^8 ticks, just below 2^27.
The visitor's lag comes on top of that, with 16 times the bound to spare. At a
prescaler of 16, 2^31 ticks are 38 s.

Pending list
~~~~~~~~~~~~

The pending pool of a slice holds 1,024 entries of 64 bits.

========  ============  ========================================================
bits      field         meaning
========  ============  ========================================================
63        hold          1 for a hold entry, 0 for a descriptor entry
62        epoch         configuration epoch of a descriptor entry, 0 in a hold entry
61:52     next          index of the next entry of the list
51:0      descriptor    bits 51:0 of the descriptor (tenant, length, handle)
31:0      release tick  in a hold entry, in place of the descriptor bits (51:32 zero)
========  ============  ========================================================

A pending QP owns one *reserved* entry, its list's tail, which is written only
by the next append. An append writes the new entry into the reserved entry with
``next`` set to a newly taken entry, which becomes the new reserved tail. No
pool word is ever read and written back. A QP takes its reserved entry when it
becomes pending and returns it when its list empties. A QP is pending exactly
when ``head != tail`` in its word.

Each slice counts its free entries. An arrival takes the entries that it may
need (two, or three when held) when it issues into the QP pipeline, and returns
those that it did not use, so an append never waits inside the pipeline. When
fewer entries are free, arrivals wait at issue and releases go on. A word taken
on ``arr`` waits in the slice's head register, with one spare register behind
it, and ``arr_ready`` falls only when both are full. Dispatch's two-entry
buffer for the slice then fills, and the next word for that slice stops in the
tenant stage's charge register. The stage has one charge register and keeps
the input order, so it freezes, dispatch stops for every slice, and the intake
fills behind it. Words already in the other slices' buffers go on. The pool
drains at the QPs' rates, and the intake resumes once the slice takes a word
again. One QP that fills its slice's pool therefore holds up the traffic of all
four slices until its releases make room.

Timer wheel
-----------

The wheel of a slice has 256 slots, one per tick, each holding a list of QPs.
A pending QP is on the wheel exactly once. The visitor serves the slot of
``now`` when the tick begins, reads the slot and clears it before it visits the
slot's QPs, and serves every slot in order. A visit is a series of release
operations, each of which issues into the QP pipeline with the head entry read
from the pool beforehand:

* If the head entry is a hold entry whose tick has not been reached, the QP is
  reinserted at that tick.
* If it is a hold entry whose tick has been reached, it is taken off the list.
* If it is a descriptor entry and the bucket, refilled at the current tick,
  covers its length, the descriptor is charged, taken off and sent to the
  output queue.
* Otherwise the QP is reinserted at the tick when the bucket will cover the
  head, ``delay = max(1, ceil((need - tokens) x recip(m) / 2^(12 + s)))`` ticks
  after ``now``, with ``need = min(L, burst x 16) x 8`` and the profile's ``m``
  and ``s`` as in the hold computation.

A release operation checks that its head pointer still matches the QP's word,
and judges the list empty against the tail as bypassed from younger appends, so
an append in flight is never lost. When an append writes an entry that the
visitor has already read for a later release, that read is marked stale and the
release that carries it does nothing. Once the visit's other releases are back,
the visit probes the QP through the pipeline and reads the list again from the
head and tail that the probe returns. The visit of a QP ends when its list is
empty, which takes the QP off the wheel, or when it is reinserted.

Probes and releases leave the visitor through one port. When a probe and a
release wait together they issue in turn, and waiting probes take turns in a
fixed rotation of the visits, so at most seven probes of other visits and eight
releases issue ahead of a visit's probe.

A visit reads its list ahead of its release operations, up to seven entries,
and never reads the list's reserved tail. When the data of a read comes back,
the visit can read the entry that its ``next`` names in the same cycle, so one
visit reads one entry a cycle. Each release operation that leaves the list
non-empty reports the list's tail as bypassed, and the visit reads on up to
that tail. Entries appended during a visit are therefore released by the same
visit, without a new probe.

A reinsert lands at most 255 ticks after the slot being visited and never in
that slot. Inserts go to the head of the slot's list, and a register that holds
the last slot written lets a run of inserts into one slot cost one wheel write
each. A late visit refills at the current tick, so it loses no credit.

The visits that a tick must hold follow from the port. At 893 MHz the port
offers at most two descriptors in three cycles, 42.7 in a tick of 64 cycles,
and QPs spread over the four slices by their low bits, so a slice releases at
most about 10.7 descriptors a tick. If each of them needs a reinserting visit of
its own, a slice must hold 10.7 reinserting visits a tick. The testbench run
``overload`` offers exactly that load over 128 QPs and carries it with no lag.
Under overload a slice releases about 18.5 descriptors a tick at the default
prescaler (same run). Beyond what a tick holds the visitor falls behind,
catches up later, and never skips a slot.

Traffic that the wheel must release and that falls in one slice alone is
limited by the visitor. The same load as above with every QP in one slice is
carried at about 13.6 visits a tick, 215 descriptors per 1,000 cycles, and the
wheel falls about 6 ticks behind (run ``overload``).

Merged operation
~~~~~~~~~~~~~~~~

When an arrival and the visitor's next release operation are for the same QP in
the same cycle, they issue together as one *merged operation*. It takes one
issue slot, one state read (or the bypass) and one write-back. The release part
is judged first, by the rules above, and the arrival is then appended to the
list that the release part leaves. Because the QP is pending, the arrival never
takes the fast path and never puts the QP on the wheel. The operation outputs
at most the head descriptor and makes at most the release part's reinsert.

If the released head was the last entry before the reserved tail, the arrival
is written into that reserved tail in the same step. Only the head is freed,
the arrival becomes the head, and the visit goes on. A release part that does
nothing, because its pointer no longer matches or its read was discarded, still
lets the arrival append. A merged operation whose QP is found not pending
appends the arrival as a new list, puts the QP on the wheel at the next tick
(or at the arrival's release tick when held, within the 1 to 255 ticks that
every insert keeps, so never in the slot being visited) and ends the visit.
This is not expected, since only a visit's own releases take entries off its
list.

Only the release at the head of the visitor's queue is compared with the
arrival, and none while a probe is on offer. Arbitration is otherwise
unchanged, and an arrival on another QP still wins the slot.

Per-QP order
~~~~~~~~~~~~

A QP's word is changed only by its slice's single read-modify-write pipeline.
Arrivals and release operations issue into it in one order, an operation whose
QP is still in flight takes its state from the bypass, and results apply in
issue order. The fast path and the releases enter one output queue in that same
order, so a fast-path descriptor can never overtake a release of its QP.

Arrivals and the visitor's operations share one issue slot a cycle for the
whole slice, so the pipeline reads at most one state bank a cycle. An arrival
wins the slot. A visitor operation waits at most 15 cycles behind arrivals and
issues in the 16th, and the arrival waits that cycle. The count runs while the
operation is on offer, including the cycles in which it waits for room in the
output queue or in the wheel's insert queue, so a release that waits for room
keeps its place.

Each state bank has one read and one write port. The issued operation reads
its bank unless it takes its word from the bypass. The visitor's walk of a
wheel slot reads a QP word in a cycle in which no ready operation claims that
bank, and the sweep reads last. The walk has no age limit, so a run of
operations that read one bank in every cycle (five or more QPs of that bank in
turn) holds the walk, and every visit behind it, until the run ends.

There is no write queue for write-backs, which take their bank's write port
whenever they need it. Wheel link writes wait in one queue of four, shared by
the four banks and written in order, for a cycle in which the pipeline does not
write the bank of the queue's head. A link write that has waited 16 cycles stops
issue until it is written. The pipeline never uses the link field, so its bypass
has no need to search the queue. The walk, which follows the links, waits while
a link write for its QP is queued. Each field has its own writers, and it is
masked out of every other write: the link is written only by link writes, the
profile, head and tail only by write-backs, and tokens and ``last`` by
write-backs and the sweep.

A merged operation counts as one operation for the issue slot, the bank ports,
the output queue and the insert queue. It outputs the list's head in
its issue position, and the arrival that it appends is younger than every entry
on the list, so the order above holds.

Once a QP has a pending list, every later arrival on it is appended. An arrival
that meets a release of its QP at the issue point merges with it, so a pending
QP still takes and delivers up to one descriptor a cycle, and the spare cycles
shorten its list. A newly appended entry can be merged no sooner than seven
cycles after its own issue, so a QP fed at least once every seven cycles keeps
a list of at least that many cycles' arrivals, and those descriptors leave some
10 cycles later than on the fast path. The list empties once the QP pauses long
enough for the visit to read it out, and the QP's next arrival then takes the
fast path again. For example,
a QP at 4,000 B a tick that went 8,000 B into debt and then receives 64 B
descriptors at two in three cycles builds a list while the debt is repaid and
then delivers all 667 descriptors per 1,000 cycles. Its list does not shorten
while it is fed: the appends write the pool in two cycles of every three, and a
chained read that meets a write in its bank waits a cycle, so the visit reads
entries no faster than they arrive. In run ``debt`` the QP has up to 56
descriptors outstanding, and its list empties only once the stream ends.

Two limits remain. When every cycle of a slice carries an arrival, the
releases of a pending QP can only ride merges, one for each of its own
arrivals, so its list keeps its length until the slice has free issue slots.
And a visit's chained reads take the pool's read port ahead of other visits,
so another pending QP of the same slice waits until that run of reads ends.

Profiles
--------

Each slice holds ``PROFILE_COUNT`` rate profiles in flip-flops, each a rate and
a burst with the rate's mantissa ``m`` and shift ``s`` kept beside them.
``PROFILE_COUNT`` is 8. Any value from 8 to 32 works, and trial synthesis put
the slice nearest its planned size at 8 (about 110 cells a profile). A QP word names its profile. Tenants have their
rate and burst in their own word.

Words in memory
---------------

=============  ============  ==================================================
word           bits          fields
=============  ============  ==================================================
tenant         64            tokens 63:37, last 36:25, rate 24:10, burst 9:0
QP             64            tokens 63:46, last 45:34, profile 33:29,
                             head 28:19, tail 18:9, link 8:0
wheel slot     32            valid 31, head QP 17:9, tail QP 8:0
=============  ============  ==================================================

The QP word's ``profile`` field is five bits wide for every ``PROFILE_COUNT``.
``link`` is the slice-local number of the next QP in the same wheel slot.

Time base and background sweep
------------------------------

The time base counts cycles up to ``prescaler`` (default 64, allowed 16 to
65,535) and then advances ``now`` by one and pulses ``time_tick`` for one
cycle. Each slice and the top's own logic take ``now`` and ``time_tick`` from
their own copy of the register, placed beside their loads. The copies load
together, so the copies agree on the tick in every cycle. Inside a slice,
``now`` then passes through one register for each stage of the QP pipeline. An
operation is judged at the tick that the slice's copy showed in the cycle before
its read, so a slice's tick changes three cycles after the top's. A descriptor
that reaches its slice in the last three cycles of a tick is refilled at the
older tick, and its QP keeps that tick as its last refill, so no credit is lost.

The top has a sweep for the tenant words and each slice one for its QP words.
Each takes read slots that its pipeline leaves free, including the slot of an
operation served from the bypass, and writes in slots that it leaves free,
because a run of operations on one tenant or QP writes back only its last
result. A refill is dropped when an operation on the same word passes between
its read and its write, since that word is newer than the one read. In a slice
it is also dropped when a configuration word passes.

The tenant sweep refills the 256 tenant words in a round that starts every 512
ticks. From the round's 128th tick until the round is done, it also takes one
issue slot in 16 ahead of the intake. That finishes the round within 384 ticks
even at the shortest prescaler, so no tenant word waits more than 900 ticks for
a refill. The intake loses at most the round's 256 slots to the sweep, one cycle
in 128 at the default prescaler and one in 32 at a prescaler of 16, and none
when the free slots of the round's first 128 ticks were enough.

A freeze of the tenant stage, by a charge below the floor or by a full slice
buffer, has no bound. For example, a tenant at 1 B a tick with the smallest
burst that the configuration rule allows (14,336 B) that sends two descriptors
of 16,383 B back to back holds the second at the floor for 16,383 ticks, and
several such stalls can follow one another. The sweep therefore goes on beside
the frozen stage, and every word keeps the refill interval above:

* The words in the refill and charge registers are refilled at every tick of
  the freeze, by the stage itself.
* A word that waits in the read register is parked in the written register in
  the first cycle of the freeze, which leaves both banks to the sweep. When the
  sweep reaches that tenant it refills the parked copy instead of the bank.
* Every other word is refilled from its bank. The sweep writes in the slot of a
  stored word that was written in the cycle before and has not changed since,
  so that word is in its bank whether or not the freeze ends in that cycle.

A frozen round takes about five cycles a word, 1,280 cycles in all, which is 80
ticks at a prescaler of 16. A sweep turn that falls in a frozen cycle waits for
the next cycle that can issue, so short freezes delay the round but cannot skip
its turns.

The slice sweep refills one QP word for every tick, in QP order, so each QP is
refilled every 512 ticks while the sweep keeps up. A refill takes 15 cycles or
more (a read, a multiply by shift and add, and a write of tokens and ``last``).
The sweep counts the refills that it owes, and once 256 are owed it stops issue
in its read cycle and until its write is done. That happens only when operations
have kept its bank's ports busy for 256 ticks, for example arrivals at one a
cycle on five or more QPs of one bank in turn. The write then waits for the
write-backs of operations already issued to that bank, so a refill made by
priority stops issue for up to six cycles, and longer while link writes to that
bank are queued. At the default prescaler about one refill a tick is then made
by priority, about 6 issue cycles in 64. At a prescaler below 19 the refills run
back to back, about 6 issue cycles in 19. These shares are worked out from the
RTL and have not been measured.

Configuration
-------------

Configuration words ride the descriptor input with ``kind`` set and are answered
on ``desc_out`` by exactly one word of kind 1 each. They travel in descriptor
order. A descriptor that ``desc_in`` accepts after a write is charged at the
tenant stage and judged on its arrival in the slice under the new setting, and
one accepted before the write under the old one. A descriptor that waits on its
QP's pending list is judged again at each release, under the QP's profile and
that profile's rate and burst as they stand then. A QP or profile write
therefore also applies to the descriptors already pending on the QPs that it
changes, because a list entry holds only the descriptor and the QP has one
bucket for all of them. The tenant's part of a pending descriptor, its hold, was
fixed when the tenant stage charged it. The formats are in the interface
document. A write that would break a rule of this document is refused with an
error answer and changes nothing:

* A rate of 0 or a burst of 0.
* A tenant setting with ``burst x 16 + 2047 x rate / 8 < 16383`` bytes. Without
  this rule one descriptor of the largest length could wait below the floor for
  ever and stall the intake.
* A profile number at or above ``PROFILE_COUNT``.
* A prescaler below 16.

A write of a tenant's rate and burst, or of a QP's profile, refills the word at
the current tick with its old setting, then applies the new one. A profile write
refills none of its QPs, because it is a single operation and its QPs can be any
of the slice's 512 words. Each QP on the profile takes the new rate and burst
from its next operation or sweep refill, and that refill applies the new rate
over the whole span since the QP's last refill (at most 1,024 ticks) and caps
the tokens at the new burst. For example, a QP last refilled 300 ticks before a
write that raises its profile from 1 B to 8 B a tick is credited 2,400 B for
those 300 ticks at its next refill, up to the new burst, where the old rate
gave 300 B.

A slice answers a configuration word only after every earlier descriptor of
that slice has left, including those on its pending lists. The slice keeps a
one-bit epoch that every appended descriptor entry carries in bit 62, and counts
the entries of each epoch on its lists. An answer that finds entries of the
current epoch waits in a register of its own, and the epoch flips, so later
appends count against the other epoch. The answer leaves when the count of its
epoch reaches zero. Only one answer can wait in a slice, so a second
configuration word for the same slice stays at the slice's arrival port, with
the words behind it, until the first answer has left.

A slice has no input for its own number. It keeps QP bits 1:0 of the last
descriptor that it took and puts them back into the QP field of every
descriptor that it sends out. Dispatch sends a slice only the QPs whose bits 1:0
equal its number, so the field comes out as it went in.

Reset
-----

There is one clock domain, so a reset always resets the whole block. ``rst_n``
must be held low for at least 8 consecutive rising edges of ``clk``. It is
registered at the pin and then through a register tree of two more levels in
the top and two in each slice, so 8 edges leave every flip-flop reset with a
margin.

Counting the first rising edge at which ``rst_n`` is low as edge 1, the reset
clears the top's units at edge 4. ``desc_in`` can therefore take a word up to
edge 3, and ``desc_out_valid`` can be high up to edge 4. A slice counts from
its own ``rst_n`` in the same way and is cleared at edge 3, so at its ports
``arr_ready`` can be high up to edge 2 and ``rel_valid`` up to edge 3. A word
taken on ``desc_in`` or ``arr`` in those edges is discarded by the reset, like
every other word in flight, while a word that leaves on ``desc_out`` or ``rel``
in them is delivered. No port or buffer takes a word from the first edge at
which the logic behind it is in reset until init is done.

Reset clears every pipeline, queue and skid buffer and loads the defaults:
prescaler 64, ``now`` 0, every profile at rate 32,767 and burst 1,023. After
``rst_n`` rises, the top loads every tenant word with that rate and burst, full
tokens and ``last = 0`` (128 cycles, two banks at once), and each slice loads
every QP word with profile 0, full tokens, ``last = 0`` and an empty list, and
clears every wheel slot (256 cycles). ``desc_in_ready`` and
``desc_out_valid`` stay low until all of this is done. Traffic then passes
before any configuration.

The pass stations depend on the reset alone. ``pass_out_valid`` is low while
``rst_n`` is low, and the bus runs again two cycles after it rises. The parser
must not write while this block is in reset.

Passing bus
-----------

The parser's 576-bit write bus to the packet buffer (512 data and 64 sideband
bits, with a valid) crosses the outline from west to east. The middle channel
is too low for 577 bits, so each bit runs at its pin's height on M6 over the
slices, and both pipeline stations of 577 flip-flops stand in the spine, the
west one beside the register files and the east one at the east slices' halo.
A bit therefore runs in three pieces. A buffer at the west pin drives about
180 um over the west slice to the west station, a 16 um piece crosses the
spine, and a driver beside the east station drives about 170 um over the east
slice to a buffer at the east pin.

The piece lengths follow from the slew limit, not from the budgets. The 500 ps
input and output delays leave about 480 ps for a piece after the uncertainty,
setup and the port registers' 56 ps clock window, and a piece takes about
150 ps of that. One buffer holds the 320 ps slew limit at SS over about 205 um
on the placement's wire estimate, so the floorplan refuses a longer piece. On
the global routes of the first build some bits lost their M6 track over a
slice to the top's straps and detoured on M2, and 56 west and 39 east pieces
went over the slew limit. The floorplan now gives each bit's cells a row of
their own, off the routing tiles under an M6 strap pair and at most two bits a
tile, and the top's global route uses CUGR, because FastRoute left M6 only about
three tracks a tile over a slice and did not converge (run 47). Run 50 routed
the bus that way with no global route overflow, in pieces of 179.7, 15.7 and
169.9 um. A beat that enters on ``pass_in`` in cycle c leaves
on ``pass_out`` in cycle c + 2, once. The valid flip-flops are reset and
clocked every cycle. Only the data flip-flops are clock gated, station 1 by
``pass_in_valid`` and station 2 by station 1's valid.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate has its test enable
on ``scan_en``. The top has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Each runs through a segment of the top's own flip-flops, then one of the two
chains of one slice (``scan_in[1:0]`` on the slice), and ends on one top
flip-flop, the ungated one nearest that slice's ``scan_out`` pin. The chains
are balanced within 10%. A slice's ``scan_out`` budget and the top port's each
give half of the cycle to the outside, so a wire from the pin straight to the
port would have no time at all (up to 59.4 ps short in run 62's flat run).
Both levels stitch their chains by location after global placement. The slice
stitches its two chains again after its clock tree is built, leaf by leaf: the
clock leaves are taken in bands of 25 ps of arrival at SS, latest band first,
and each leaf's flip-flops in turn. The exception is the ends of each chain,
which are the port registers of ``scan_in`` and ``scan_out`` and must sit in the
skew window. Each chain starts and ends on the two flip-flops of its piece whose
leaves come nearest the mean arrival, at the cost of one hop out of band at each
end for hold repair. A hop between flip-flops on one leaf shares
the whole clock path and keeps the flip-flop's clock to output as hold slack,
while on the slice's tree every hop that failed hold at FF ran between two
leaves. Shift runs at 100 MHz with ``scan_en`` high. In functional mode
``scan_en`` is held low.

Structure
---------

==============  ==========  =====================================================
unit            level       contents
==============  ==========  =====================================================
ingress         top, west   port register, registered ``desc_in_ready``
intake FIFO     top, spine  256 words in 2 x fakeregfile_128x64, bypass when empty
tenant stage    top, spine  256 words in 2 x fakeregfile_128x64, floor stall, hold
dispatch        top, spine  route by QP bits 1:0, skid for slice back-pressure
merge           top, spine  the top's configuration answers first, then 4:1 round
                            robin
egress          top, east   2-entry skid, so ``desc_out_ready`` meets a register
time base       top, spine  prescaler and ``now``, a copy for each slice
decoder         top, spine  decodes configuration words
pass stations   top, chan.  2 x 577 flip-flops
QP pipeline     slice       512 words in 4 x fakeregfile_128x64, one issue slot,
                            bypass
pending pool    slice       1,024 entries in 4 x fakeram_256x64, free map
wheel           slice       256 slots in 1 x fakeram7_256x32, visitor, insert queue,
                            link-write queue
profiles        slice       ``PROFILE_COUNT`` profiles in flip-flops
output queue    slice       fast-path and released descriptors, answers
==============  ==========  =====================================================

That is 9 SRAMs a slice and 4 in the top, 40 in all. Their kit views have all
signal pins on one long edge on M4, and typical timing only (clock to output
218 ps, setup 50 ps), so every figure that depends on them is an estimate and
they are timed with a 10% derate.

Bucket pipeline
~~~~~~~~~~~~~~~

Each bucket takes three stages: the SRAM read, the refill into a register, and
the charge. Only the charge stage loops. A follower on the same QP or tenant in
the next cycle takes its state from the bypass around the charge stage, and its
refill then adds zero or one rate. The subtract, the cover test and the bypass
multiplexer close in one cycle. The refill's multiply (11 by 15 bits), the
minimum against the burst and the SRAM read would not fit in one cycle together
with the charge: behind an SRAM read at 239.8 ps (with the 10% derate) they come
to about 1,660 ps against the 1,085.8 ps left after uncertainty.

Idle latency
~~~~~~~~~~~~

==========================================  ======
stage                                       cycles
==========================================  ======
ingress register                            1
intake FIFO bypass (2 when it holds words)  0
tenant read, refill, charge                 3
dispatch register, slice input register     2
QP read, refill, charge and decision        3
slice output queue, merge input, merge      3
egress register                             1
total (limit 15)                            13
==========================================  ======

At the slice's ports, an arrival accepted on ``arr`` in cycle t leaves on
``rel`` in cycle t + 5 on the fast path, when ``rel_ready`` is high. The idle
path must take the FIFO's bypass, because without it the total would be
exactly the limit.

Clocking
--------

One tree is built from ``clk`` at the south end of the spine. At each level a
BUFx16f stands beside the clock port and takes every load of the port's net.
The port is where launch and capture clocks part, and no pessimism is given
back there. Driven straight from the port (by BUFx2 at sign-off), the roots of
run 62b's top saw 75.8 ps late against 43.2 ps early, and the whole spread fell
on the worst setup path. Each slice builds
its own tree, and the top's tree delivers ``clk`` to each slice's clock pin
early by the mean latency of the slice's flops, which the slice's views stage
writes beside each Liberty view, so slice and top registers see the same mean
arrival. The Liberty's ``max_clock_tree_path`` is the slice's latest flop, and a
tap by it (run 50) put the top's registers 84.6 ps after the mean of all
registers in the flat run. On the mean latency (276.9 ps at SS for run 48's
slice) the tree of run 54 puts the slice pins at 228.3 ps against 214.7 ps
asked, and in the flat run on runs 53 and 54 the top's registers arrive 18.6 ps
before the mean of all registers and each slice's within 9.1 ps of it. SRAM clock pins hang on the register tree. In the slice the pool and wheel
SRAMs are clocked two tree levels earlier than the flops, because their inputs
have over 200 ps of setup slack, and the earlier clock meets their 50 ps hold
time without buffers (found on the tree of run 40).

=====================  ===================================================
item                   value
=====================  ===================================================
functional mode        ``clk`` 1,119.8 ps (1 / 893 MHz), ``scan_en`` = 0
scan shift mode        ``clk`` 10 ns (100 MHz), ``scan_en`` = 1
setup corner           SS, 0.63 V, 100 C, 5% OCV on cells and nets
hold corner            FF, 0.77 V, 0 C, 5% OCV
timing views           SS, TT (0.70 V, 25 C) and FF
SRAM views             typical only, 10% derate
uncertainty            34 ps setup, 8 ps hold
port register window   56 ps either side of the mean (5% of the period)
=====================  ===================================================

Port budgets count from the mean clock arrival at the top's registers, so the
common tree latency cancels. Every port register must be clocked within 56 ps
of that mean, which the sign-off check takes as 5% of the period. The slice of
run 93 holds every port register within 43.5 ps of its mean. CTS builds the
top's gated and ungated flops as separate trees and left some gated subtrees
over 100 ps early (run 54), so the top's tree stage brings each clock gate's
flops near the mean arrival with delay buffers in front of the early gates,
and then moves late port registers onto buffers of their own further up their
branch. The routed top of run 93 holds every port register within 34.5 ps of
the mean at every corner.

The west passing-bus station's gate is left out of that alignment, so its
flip-flops stay early in the window. A path from an input port gets no
pessimism credit for the tree that it shares with the reference register, so
at SS the hold check on ``pass_in_data`` pays the 5% OCV on both clock paths,
about 45 ps. In run 61 two delay buffers in front of that gate put the station
38 ps after the reference register at SS, and the passing bus needed a delay
cell on almost every bit. Without them, two bits of run 62b miss hold at SS,
by 1.0 ps at most.

Every slice port is registered inside the slice, and every net from the top
into a slice starts at a top register, so each crossing gets nearly a whole
cycle. The slice's port budgets follow from that: an input arrives at most
600 ps after the clock (the top's clock to output, and up to 150 um of wire and
a repeater), and an output must be captured by the top at most 600 ps after it
leaves the slice's register. The values in ps are in the slice's constraints.

The budgets count from the mean clock arrival of the slice's flops, and their
minimum delays are 0, so at FF the top must hold each slice input until that
mean and must meet hold at its capture registers with each slice output
changing at that mean. The slice's timing view instead gives each port's own
register, which arrives later, so a top repaired on the view alone spent the
slice's inside margin (the flat run of run 62 found hold budgets at
``rel_data`` missed by up to 29.7 ps outside the slice). For its repair the
top therefore scales the slices' early arc delays so that the shortest output
arc at FF equals the slice's mean flop latency. Sign-off times the views as
written. The derate leaves the outputs with longer arcs, the ``scan_out`` pins,
short of their budgets, and the inputs as the view gives them. Setting every
output arc and input check to its budget instead (run 69) met every slice
port's budget in the flat run, but the top's own repair then added more hold
buffers in the spine, its global route overflowed and its own timing came out
worse.

Physical plan
-------------

The die is 1.6 : 1, with the long side east to west, and about 369 x 231 um.
The slice's outline follows from its content at the start utilization of 52%.
The first plan took 24,000 cells, and the slice now synthesizes to about
30,000:

====================================  ==============  ==============
item                                  plan (um2)      now (um2)
====================================  ==============  ==============
4 x fakeregfile_128x64 (8.36 x 33.6)  1,124           1,124
4 x fakeram_256x64 (16.72 x 42.0)     2,809           2,809
1 x fakeram7_256x32 (8.36 x 42.0)     351             351
standard cells before scan            3,600           3,908
total                                 7,884           8,192
core at 52%                           15,160          15,754
====================================  ==============  ==============

Four slices fill the quarters of the die. The top's own area is a plus shape:
a spine down the middle, a channel about 10 um high across it, and strips 8 um
wide on the west and east edges. The gaps between the slices and the die edge
are plain and at most 12 um. Slices face the spine with their pin edge:
north-west R0, south-west MX, north-east MY and south-east R180, so one
abstract serves all four (it carries ``SYMMETRY X Y``).

The outline follows from the netlist at RTL freeze. The slice with eight
profiles and the merged operation synthesizes to 30,023 cells (3,908 um2
before scan), and its floorplan sizes the core from the scanned netlist, the
macros and the taps at 52%:

=================================================================  ==============================
item                                                               value
=================================================================  ==============================
slice cells and macros after scan                                  8,545 um2
slice core at 52%, taps included, height at 1.46 : 1 on rows       157.84 x 106.11 um
slice die (1.08 um margin)                                         160.00 x 108.27 um, 17,323 um2
slice abstract (run 53), obstruction inside keep-outs              160.002 x 108.27 um
top die height (2 x 2.16 um gap, 2 slices, 10 um channel, rows)    230.85 um
top die width (1.6 x height, on sites)                             369.360 um
top die area                                                       85,267 um2
spine (width less two 8 um strips and two slices)                  33.36 um
=================================================================  ==============================

The slice figures are those of run 43's floorplan, which runs 46, 48 and 53
routed with the same outline. The top's are those of run 54. The slice keeps
its wires out of the core margin on its north, south and west edges with
routing keep-outs on M2 to M5, 1.03 um deep, because the top routes its
channels and spine along those edges. The east margin holds the pins. The
abstract's obstruction is the area inside the keep-outs, so the abstract that
the top is built on is the same file from the slice's placement to its final
route.

The die grew from the plan's 336 x 210 um because the slice holds about a
quarter more cells than the first estimate of 24,000 (scan flops, the hand-over
sums of the charge stage and the delay mapping's buffers). The planned size is
now the measured count of about 30,000 cells.

Inside a slice a macro's pins all lie on one 42.0 um (or 33.6 um) edge, and
only two macros fit in a 100 um column. Macros therefore stand in facing pairs
of columns with their logic in a channel of about 12 to 15 um between them. The
pool banks form one pair at the far edge, with the pool logic and the free map
between them. The state banks form another pair around the arrival pipeline
nearer the pin edge, with the wheel beside them. The state banks stand 4 um
off the core's north and south edges, so that wires between the logic on
either side of a state-bank column can pass at its ends as well as between its
two banks. With the banks flush to the edges the only way past a column was the
gap between its banks, and with 6 um at each end the gap of the east column
overflowed once repair had added its buffers, so 4 um leaves the most room
where the wires cross. Edges without pins get 2 um halos. The register file
macro draws its pins as 0.024 um squares at its edge and its M4 supply bars from
0.048 um in, so M5 is closed over the strip from 0.048 to 0.2 um in along each
state bank's pin edge: with a via allowed into that strip the router jogged on
M4 into a supply bar or the macro's obstruction: every marker of the slice's
routes from run 53 to run 78 whose place was written lay there, and runs 81 and
83 routed with none. That leaves a pin one way up, the M5 track through its
square, so each state-bank column stands on the site, within four of the
planned one, that puts an M5 track nearest its pins' centre line: on the track
for the east column, 0.002 um off it for the west. With the track 0.006 um off
the squares' edge the detailed route of run 97 stopped at shorts on the pins
of the north-east bank. Slice pins
lie on M4 along the spine edge, in an order that the pin-order file gives.

The top is 1.6 : 1 around the slices. Its height is two slices, the 10 um
channel and two 2.16 um edge gaps, snapped to rows, and its width is 1.6 times
that. The strips stay 8 um wide, and the spine takes the rest, which is where
the top's own logic was crowded (global placement overflow 0.21 with a 28 um
spine). Around slices of 160.002 x 108.27 um the die is 369.36 x 230.85 um
(85,267 um2) with a 33.36 um spine (run 54). The top's global placement is
timing-driven. Without timing weights the placer spread the tenant stage's
refill logic some 130 um along the channel, and run 62b's worst path crossed
that distance four times. The spine holds the intake FIFO
and tenant SRAMs in a column with their pin edges facing the spine logic, and
the two pass stations. The channel carries the descriptor buses between the
strips and the spine. The west and east edges carry 643 pins each, on M4 and
M6 in turn at a pitch of 0.32 um with none facing the channel, and the 577
pass-bus bits run on M6 over the slices. Clock, reset and scan pins are on M5
on the south edge beside the spine.

Slices route on M1 to M5 only. The top's signals go up to M7, over the slices
on M6 and M7, and M8 and M9 carry the top's supply mesh only. SLVT cells may be
at most 25% of the cells, and LVT is not restricted.

Power
-----

For static IR drop the SRAMs are taken at no less than 4 mW per fakeram_256x64,
2.5 mW per fakeram7_256x32 and 3.5 mW per fakeregfile_128x64 (estimates). The
kit's views count 1.345 pJ at each edge of each clock pin, 2.40 mW a pin at 893
MHz, and no SRAM clock is gated, so the sign-off configurations add 1.6 mW to
each fakeram_256x64 and 0.1 mW to each fakeram7_256x32, and a register file is
counted at the 4.80 mW of its two clock pins. A slice holds
four pool SRAMs, one wheel SRAM and four register files, so 4 x 4 + 2.5 +
4 x 3.5 = 32.5 mW, and the top's four register files add 14 mW, so
4 x 32.5 + 14 = 144 mW in all. Logic power comes
from the workload run of the testbench at TT. The whole sign-off runs put the slice at 45.5 mW and
the block at 212.8 mW, each slice counted at its own run's figure (run 105),
both estimates.

The 3% drop allowed on each rail is shared out as 0.8% in the slice and 2.2% in
the top, since the two add. At the 0.70 V of TT that is 5.6 mV in the slice and
15.4 mV in the top, 21 mV in all. With the strap
pairs below, the slice has 0.64% on VSS, its worse rail, and 0.60% on VDD (run
105). The top has 2.47% on VDD and 2.55% on VSS (run 105), over its share, and
the two add to 3.07% on VDD and 3.19% on VSS against the 3%. Both are estimates,
since they rest on the slice abstract and the SRAM powers above. The top's grid
is not yet repaired for them, so the block does not meet the limit.

The slice has M1 and M2 rails and M5 straps at 5.4 um over its cells and SRAMs
(whose supply pins are on M4), with its supply pins on the M5 straps. One more
M5 strap pair stands just beyond the halo on the pin side of each state-bank
column, two pairs in all. The top
has rails and M5 straps in its own rows, M6 and M7 straps at 10.8 um across the
die that drop onto the slices' M5 pins, and an M8 and M9 mesh at 10.8 um. The
M9 stripes are the block's supply pins, and the sign-off drop check feeds each
rail at them, which stands in for a chip grid that lands on every stripe. The
kit gives M8 and M9 no resistance, so the flow sets them to 8.4e-3 and 8.9e-3
ohm per square, the values of the kit's extraction rules. Note that the
sign-off check takes its resistances from the kit, not from the flow's
settings.
