Irshad-QRL interface
====================

This document gives what is seen at the ports of ``qrl_top`` and of its
hardened slice ``qrl_slice``, the configuration words and their answers, and the
outcome wherever two requests meet on one QP, tenant, bank, pool entry or wheel
slot. The behaviour behind it is in the specification (*Irshad-QRL
specification*).

Top-level ports
---------------

Every handshake is valid/ready. A word moves in a cycle in which both are high
at a rising edge of ``clk``. A valid, once raised, stays high with its data
unchanged until the word moves.

==================  ===  =====  ====  ==============================================
port                dir  width  edge  meaning
==================  ===  =====  ====  ==============================================
``clk``             in   1      S     the only clock
``rst_n``           in   1      S     synchronous reset, active low, 8 cycles at least
``desc_in_valid``   in   1      W     a descriptor or configuration word is offered
``desc_in_data``    in   64     W     the word
``desc_in_ready``   out  1      W     from a register; low in reset and init
``desc_out_valid``  out  1      E     a descriptor or configuration answer
``desc_out_data``   out  64     E     the word
``desc_out_ready``  in   1      E     goes only to registers and their load enables
``pass_in_valid``   in   1      W     passing-bus beat
``pass_in_data``    in   576    W     512 data and 64 sideband bits
``pass_out_valid``  out  1      E     the beat, two cycles later
``pass_out_data``   out  576    E     the data, two cycles later
``scan_en``         in   1      S     scan shift, 0 in functional mode
``scan_in``         in   8      S     chain inputs
``scan_out``        out  8      S     chain outputs
==================  ===  =====  ====  ==============================================

``desc_in_ready`` may be high while ``desc_in_valid`` is low, and stays high
for as long as the intake has room for every word already in flight. The DMA
engine may hold ``desc_out_ready`` low for any time. Words are then kept, in
order, and nothing is lost. While ``desc_out_ready`` is low the intake fills and
``desc_in_ready`` falls. When the tenant stage holds a charge at its floor,
``desc_in_ready`` stays high until exactly 259 more words have been taken (the
intake FIFO's 256, its head register and the tenant stage's read and refill
stages), and falls in the cycle after. The passing bus has no back-pressure.

Both descriptor ports move one word a cycle in steady state. A held descriptor
costs one extra cycle, because the tenant stage keeps it one cycle longer while
dispatch forms its release tick, and the slice issues no arrival in the cycle
after it. A run of held descriptors therefore moves at one every two cycles.

Slice ports
-----------

``qrl_slice`` is placed four times (``u_slice0`` to ``u_slice3``), and slice
``n`` serves the QPs whose bits 1:0 equal ``n``. Every port is registered inside
the slice.

==================  ===  =====  ====================================================
port                dir  width  meaning
==================  ===  =====  ====================================================
``clk``             in   1      clock
``rst_n``           in   1      reset from the top's reset tree, active low
``arr_valid``       in   1      an arrival or a configuration word for this slice
``arr_data``        in   64     the word as it came in on ``desc_in_data``
``arr_held``        in   1      the tenant bucket did not cover the descriptor
``arr_release``     in   12     the tick at which the tenant's debt is repaid
``arr_ready``       out  1      from a register, low in reset and init and while
                                the slice's head register and its spare are full
``rel_valid``       out  1      a fast-path or released descriptor, or an answer
``rel_data``        out  64     the word
``rel_ready``       in   1      the top can take the word
``time_now``        in   12     current tick, from this slice's copy of the time base
``time_tick``       in   1      high in the first cycle in which ``time_now``
                                shows its new value
``scan_en``         in   1      scan shift
``scan_in``         in   2      chain inputs
``scan_out``        out  2      chain outputs
==================  ===  =====  ====================================================

A word taken on ``arr`` waits in the slice's head register, with one spare
register behind it, until the QP pipeline issues it. ``arr_ready`` falls when
both are full, which happens whenever the slice cannot issue arrivals for a few
cycles (the pool short, the output queue or the wheel's insert queue full, or a
configuration answer waiting with a second configuration word at the head).

``arr_held`` and ``arr_release`` are meaningful with a descriptor and zero with
a configuration word. A held descriptor writes a hold entry and then itself, so
the slice issues no arrival in the cycle after it. When arrivals come back to
back, ``arr_ready`` then falls for one cycle. On the fast path, an arrival taken
in cycle t is on ``rel`` in cycle t + 5 when ``rel_ready`` is high.

``time_now`` advances by one at most once in 16 cycles, and ``arr_release``
lies at most 2,047 ticks after ``time_now`` or has already been reached, at
most 2,046 ticks before ``time_now``, in the cycle in which the word moves on
``arr``. A release tick further back reads as a future one. The top keeps to
this because a held word that waits in its charge register or in a dispatch
buffer drops its hold as soon as its tick is reached. The slice does the same in
its head and spare registers, so a word may wait there for any time.

A slice has no input for its own number. It keeps QP bits 1:0 of the last
descriptor that it took on ``arr`` (0 after reset) and writes them back into
bits 53:52 of every descriptor that it sends on ``rel``. The top must therefore
send a slice only the QPs whose bits 1:0 equal its instance number, which
dispatch does.

The slice registers ``time_now`` three times, once for each stage of its QP
pipeline, and an operation is judged at the tick that ``time_now`` showed in
the cycle before the operation's read. A slice's tick therefore changes three
cycles after the tick of the top's own copy. A descriptor that reaches its
slice in the last three cycles of a tick is refilled at the older tick. It sees
at most one tick of refill less than at the top, and the QP loses no credit,
because its last-refill tick is the older tick as well.

Configuration words
-------------------

A configuration word has kind 1.

======  ==========  ============================================================
bits    field       meaning
======  ==========  ============================================================
63      kind        1
62:60   opcode      0 read setting, 1 write setting, 2 read tokens
59:57   target      0 time base, 1 tenant, 2 QP, 3 profile
56:46   index       tenant 7:0, QP 10:0, or profile (slice in 1:0, profile in 6:2)
45:14   data        32 data bits, zero on a read
13:0    tag         returned unchanged
======  ==========  ============================================================

The answer has kind 1, the request's opcode, target, index and tag, and the
data below. A refused request is answered with opcode 7 and the request's data,
and changes nothing. A request whose opcode and target have no row below is
refused by the top, and its answer's order is free. Every other QP or profile
request, refused or not, is answered by the slice that the index names. A time
base index other than 0, a tenant index above 255, a profile index with any of
bits 10:7 set, and a read or tokens request with any data bit set are refused.

=======  ============  ============================================================
target   opcode        data
=======  ============  ============================================================
0        0 read        prescaler 15:0, ``now`` 27:16
0        1 write       prescaler 15:0 (16 to 65,535); answer echoes it
1        0 read        rate 14:0, burst 24:15
1        1 write       rate 14:0, burst 24:15; answer echoes it
1        2 tokens      the tenant's tokens refilled to the current tick, sign-extended
2        0 read        profile 4:0, pending 5
2        1 write       profile 4:0; answer echoes it
2        2 tokens      the QP's tokens refilled to the current tick, sign-extended
3        0 read        rate 14:0, burst 24:15
3        1 write       rate 14:0, burst 24:15; answer echoes it
=======  ============  ============================================================

A read is answered with the word as it stands when the request passes its
pipeline, after every earlier descriptor of the same tenant or slice. For
example, a QP read that follows a descriptor which was appended to that QP's
list, and not yet released, shows pending as 1.

Writes are refused on a rate of 0, a burst of 0, a tenant with
``burst x 16 + 2047 x rate / 8 < 16383``, a profile number at or above
``PROFILE_COUNT``, and a prescaler below 16. Reading tokens refills the word and
writes it back, which changes nothing that a later charge would see.

Answers for the time base and tenants come from the top. A slice's answer leaves on
``desc_out`` after every descriptor of that slice that ``desc_in`` accepted
before it.

Where requests meet
-------------------

Each shared word, port and queue serves one request a cycle. The tables below
give the outcome wherever two requests meet on one of them, unit by unit. In
the slice an *op* is an arrival, a configuration word, or one of the visitor's
release and probe operations. Cycle counts in the slice are at its issue point,
where one op issues a cycle.

Tenant stage
~~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
two descriptors on one tenant in consecutive   The second takes the state that the first leaves, through the
cycles                                         bypass around the charge stage, with one rate added when a
                                               tick begins between their charges. Both can pass.
two descriptors on one tenant two or three     The second takes the first's result from the write registers
cycles apart                                   in place of the SRAM word, with the same outcome.
tenant write and descriptors on that tenant    The write keeps its place in the stage's order. It refills the
                                               word at the current tick under the old rate and burst, then
                                               sets the new ones. Descriptors taken on ``desc_in`` before it
                                               are charged under the old setting, and those after it under
                                               the new one, including one in the very next cycle. Tokens
                                               above a lowered burst are cut to it by the next refill.
read after a write of the same tenant          returns the written setting, or the tokens refilled under it
background refill and an op on the same        A refill made beside the pipeline is dropped when any op on
tenant                                         that tenant is in the stage between the refill's read and its
                                               write, so it never overwrites a newer word. A refill that
                                               takes an issue slot is an op like the others.
background refill and the intake, for the      The refill takes read slots that the intake leaves free,
issue slot                                     including the slot of a follower served from the bypass. From
                                               the 128th tick of each round of 512 ticks it takes one issue
                                               slot in 16 ahead of the intake until the round's 256 refills
                                               are done.
charge below the floor                         The stage freezes and repeats the charge at each tick until
                                               it fits. Every tenant waits behind it.
word for a slice whose arrival buffer is full  The word waits in the charge stage, which freezes, so words
                                               for the other slices and the top's answers wait behind it.
                                               Words already in the other slices' buffers go on.
=============================================  ==============================================================

QP pipeline
~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
two arrivals on one QP back to back, or up to  The second takes the state that the first leaves through the
three cycles apart                             bypass, with one rate added when the slice's tick moves
                                               between their charges. Both can take the fast path. Once one
                                               is appended, every later arrival on the QP is appended too.
arrival and the release at the head of the     They issue as one merged operation in one slot. The release
visitor's queue, same QP, same cycle           part is judged first, and the arrival is appended to the list
                                               that it leaves. The arrival never takes the fast path, and
                                               the operation outputs at most the released head. If the head
                                               was the last entry before the reserved tail, the arrival is
                                               written into that tail and becomes the head, and the visit
                                               goes on. A release part that does nothing (head pointer
                                               mismatch or a stale read) still lets the arrival append. If
                                               the QP is found not pending, the arrival starts a new list,
                                               the QP is inserted at the next tick (or at the release tick
                                               when held) and the visit ends.
arrival and a release on its QP that is not    Not merged. The arrival takes the slot by the issue rule
at the queue head, or a probe                  below, and the release or probe follows through the bypass.
                                               The release judges emptiness against the bypassed tail, so
                                               the appended entry stays on the list.
release issued before an arrival on its QP     The arrival sees the list that the release leaves. If the
                                               release took the last entry, the QP is no longer pending and
                                               the arrival may take the fast path. It leaves after the
                                               released descriptor, because both enter the output queue in
                                               issue order.
configuration word and a release on its QP,    Configuration words never merge. The configuration word
same cycle                                     takes the slot, and the release issues later under the new
                                               setting.
visit of a QP whose op is between issue and    The visit does not use the word it read. It probes the QP
write-back                                     through the pipeline and starts from the head and tail that
                                               the probe returns.
visit of a QP whose wheel link write is still  The visit's word read waits until the link write is done.
queued
=============================================  ==============================================================

State banks and the issue slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
arrival and a visitor op in the same cycle,    One op issues. The arrival goes first, unless the visitor's
any QPs of the slice                           op has been on offer for 15 cycles without issuing, in which
                                               case it issues in the 16th and the arrival waits that cycle.
                                               The count runs while the op is on offer, also while it waits
                                               for room in the output queue or the insert queue.
read port of one state bank                    The op that issued reads first, then the visitor's walk of a
                                               slot, then the background refill. The walk also yields to a
                                               ready op that lost the slot. An op whose QP is in flight
                                               takes the bypass and leaves the port to the others.
write port of one state bank                   The pipeline's write-back goes first, and of a run of ops on
                                               one QP only the last writes back. Wheel link writes wait in
                                               one queue of four for a cycle in which the pipeline does not
                                               write their bank, and one that has waited 16 cycles stops
                                               issue until it is written. The background refill writes
                                               last. Link writes change only the link field, the refill only
                                               tokens and last, and the pipeline every field but the link.
background refill and an op on the same QP     The refill's write is dropped when an op on that QP, or any
                                               configuration word, issues or is in flight between the
                                               refill's read and its write. The word keeps the op's result.
                                               With 256 refills owed, the refill stops issue in its read and
                                               write cycles.
=============================================  ==============================================================

Pending pool
~~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
append and a visitor read in one pool bank,    The append writes, and the visitor reads another bank or
same cycle                                     waits. Appends never wait.
append that writes an entry the visitor has    The release that carries the read finds it stale and does
read for a later release                       nothing. Once its other releases are back, the visit probes
                                               the QP and reads the list again. No testbench run has reached
                                               this case (design review R3).
entry freed and taken again                    An entry returns to the free map at the write-back of the
                                               release that takes it off its list (with the reserved tail
                                               when the list empties), and is handed out again only after
                                               the free entries queued ahead of it. An entry that a visit has
                                               read ahead is freed only by that visit's own release.
arrival and the free count                     An arrival reserves two entries, or three when held, as it
                                               issues, and returns those it did not use after its charge
                                               stage, so an append never waits for an entry. With fewer
                                               free, arrivals and merges wait at issue and releases go on.
=============================================  ==============================================================

Timer wheel
~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
two inserts into one slot                      Inserts queue in order (eight entries), and each goes to the
                                               head of its slot's list. Both are kept, and the later one is
                                               visited first. A run into one slot costs one wheel write each.
insert and the visitor on the wheel port       An insert already taken from the queue completes first. The
                                               visitor then goes first whenever it asks for a slot, and no
                                               insert starts while it asks.
insert for the slot being visited or an        It goes into the slot after the one being visited.
earlier one
insert more than 255 slots ahead of the slot   It goes 255 slots ahead, and the visit then reinserts the QP.
being visited
visitor behind ``now``                         It serves every slot in order and skips none. A release
                                               refills at the current tick, so a late visit loses no credit.
insert queue full                              Arrivals and releases, which may insert, wait at issue.
=============================================  ==============================================================

Output, merge and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==============================================================
meeting                                        outcome
=============================================  ==============================================================
fast-path and released descriptors of one      They leave in issue order through the slice's one output
slice                                          queue.
slice answer and earlier descriptors of the    The answer waits in a register of its own until every
slice                                          descriptor appended before it has left. One answer waits at a
                                               time. A second configuration word for the slice waits in the
                                               head register without issuing, and the words behind it wait
                                               as well. A ready answer that has waited 15 cycles for a free
                                               output cycle stops issue until it leaves.
words of two or more slices at the merge in    The merge takes one word a cycle. A waiting answer of the top
the same cycle                                 goes first. Otherwise the next slice after the last one
                                               served goes, counting 0 to 3 and round again, and after an
                                               answer of the top the count starts at slice 0. The others
                                               keep their word in their two-entry input buffer, then in
                                               their output queues, and nothing is lost.
QP write and descriptors on that QP            The slice issues nothing for three cycles after a
                                               configuration word, so the next op sees the new word. The
                                               write refills the QP at the current tick under the old
                                               profile, then sets the new one. Arrivals after it are judged
                                               under the new profile, and so is every later release,
                                               including that of a descriptor that was pending before the
                                               write. A QP already on the wheel keeps its slot, so a raised
                                               rate takes effect at its next visit.
profile write and the QPs on that profile      Rate and burst change for every QP of the slice on that
                                               profile from the next op on each, with no refill at the
                                               write. The next refill of such a QP applies the new rate to
                                               the whole span since its last refill (at most 1,024 ticks)
                                               and caps at the new burst. Pending descriptors are released
                                               under the new profile. A QP already on the wheel keeps its
                                               slot, so a raised rate takes effect at its next visit.
read after a write of the same QP or profile   returns the written value
prescaler write and the tick under way         The write takes effect as its answer is queued at dispatch.
                                               The tick under way ends when its cycle count reaches the new
                                               prescaler, or at once if it has passed it already.
``desc_out_ready`` low                         Every word is kept in order. The merge's input buffers, the
                                               slices' output queues and then the pool fill, and
                                               ``desc_in_ready`` falls.
=============================================  ==============================================================

The rule that descriptors see a configuration write only if ``desc_in`` took
them after it holds for every decision made at the tenant stage and for every
arrival in the slice. A descriptor that waits on its QP's pending list is judged
again at each release, under the QP's setting at that time.

Order
-----

Only the descriptors of one QP have a fixed order, and a slice's answer leaves
after every descriptor of that slice that ``desc_in`` accepted before it; later
descriptors may leave before it. Everything else is free: descriptors of
different QPs, the top's answers against descriptors, answers from different
slices and the top against each other, and the visit order of the QPs in one
wheel slot. The merge's rule above decides which slice goes first in a given
cycle, but the interface fixes no order across slices.

The release cycle of a pending descriptor is free within these bounds. It is
not before the tick at which both of its buckets covered it (its QP bucket as
refilled at each tick, its tenant hold), and not later than the tick after the
one that the hold and delay formulas give (at most 9/8 of the exact wait,
rounded up), plus the visitor's lag.
