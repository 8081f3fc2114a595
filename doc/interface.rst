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
``desc_out_ready``  in   1      E     goes only to a register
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

Slice ports
-----------

``qrl_slice`` is placed four times (``u_slice0`` to ``u_slice3``); slice ``n``
serves the QPs whose bits 1:0 equal ``n``. Every port is registered inside the
slice.

==================  ===  =====  ====================================================
port                dir  width  meaning
==================  ===  =====  ====================================================
``clk``             in   1      clock
``rst_n``           in   1      reset from the top's reset tree, active low
``arr_valid``       in   1      an arrival or a configuration word for this slice
``arr_data``        in   64     the word as it came in on ``desc_in_data``
``arr_held``        in   1      the tenant bucket did not cover the descriptor
``arr_release``     in   12     the tick at which the tenant's debt is repaid
``arr_ready``       out  1      low during reset, init, and while the pool is short
``rel_valid``       out  1      a fast-path or released descriptor, or an answer
``rel_data``        out  64     the word
``rel_ready``       in   1      the top can take the word
``time_now``        in   12     current tick, from this slice's copy of the time base
``time_tick``       in   1      high for one cycle when ``time_now`` advances
``scan_en``         in   1      scan shift
``scan_in``         in   2      chain inputs
``scan_out``        out  2      chain outputs
==================  ===  =====  ====================================================

``arr_held`` and ``arr_release`` are meaningful with a descriptor and zero with
a configuration word. A held descriptor occupies the arrival port for two
cycles (``arr_ready`` falls for one cycle after it is taken), because it writes
a hold entry and then itself. On the fast path, an arrival taken in cycle t is
on ``rel`` in cycle t + 5 when ``rel_ready`` is high.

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

One configuration answer can wait in a slice at a time. While it waits for the
slice's earlier descriptors to leave, the next configuration word for that slice
is not taken on ``arr`` (``arr_ready`` stays low for it), and the words behind it
wait as well.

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
and changes nothing. An unknown opcode or target, an index out of range and
any data bit set outside the fields below are refused as well.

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

Answers for the time base and tenants come from the top, and those for QPs and
profiles from the slice that the index names. A slice's answer leaves on
``desc_out`` after every descriptor of that slice that ``desc_in`` accepted
before it. The top's answers are not ordered against descriptors, and answers
from different slices and the top are not ordered against each other.

Collisions
----------

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
back-to-back descriptors on one QP             the second is judged on the state that the first left, with
                                               at most one tick of refill between them; both can pass
back-to-back descriptors on one tenant         the same at the tenant
arrival while its QP is visited                the arrival is appended behind every pending descriptor, and
                                               a release that was issued before it still sees the list as
                                               it was; nothing is lost, duplicated or reordered
arrival writes an entry already read for a     the visitor's read is discarded and repeated after the write
release
arrival and release on one state bank          the arrival takes the read port; the release waits, for at
                                               most 16 cycles, then stalls arrivals for one cycle
two inserts into one wheel slot                both are kept; the later one is at the slot's head
insert while the visitor lags                  never into the slot being visited, at most 255 ticks ahead
                                               of it
configuration write and descriptors on the     descriptors accepted before the write see the old setting,
same tenant, QP or profile                     those after it the new one
configuration read and a write of the same     read after write returns the written value
word
pool full in a slice                           ``arr_ready`` of that slice falls; dispatch holds the word
                                               for that slice, the intake behind it fills and
                                               ``desc_in_ready`` falls; releases continue
tenant charge below the floor                  the intake stops for every tenant until the refill lifts the
                                               charge above the floor
``desc_out_ready`` low                         every word is kept in order; the slices' output queues and
                                               then the pool fill, and ``desc_in_ready`` falls
=============================================  ==============================================================

Order across QPs is free: only the descriptors of one QP, and a slice's answers
against that slice's descriptors, have a fixed order. The release cycle of a
pending descriptor is free within these bounds: it is not before the tick at
which both of its buckets covered it (its QP bucket as refilled at each tick,
its tenant hold), and not later than the tick after that plus the visitor's lag.
