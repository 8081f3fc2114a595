Slice timing at placement, RTL restructured
===========================================

Each step below took the slice from a clean build through ``make place-slice THREADS=4
SETUP_ITERATIONS=20``, so the figures are setup at SS after detailed placement, with the placement
estimate of the wires, an ideal clock, scan flops and clock gates, 5% OCV, the 10% SRAM derate and
34 ps of uncertainty. The synthesis script did not change between the steps, and every step passed the
testbench (``signoff run signoff/qrl_slice.toml --only lock,design,bench``) before it was committed.

Cause
-----

At commit 9a6a313 the slice missed by 705.2 ps, and most of the miss was in the structure of the RTL
rather than in any one operator. The worst paths were::

    -705.2  u_allocator.popped[0]        g_state_bank[3].u_state.u_macro/ren_in
    -680.2  _43888_ (an unnamed flop)    g_state_bank[2].u_state.u_macro/wmask_in[9]
    -459.7  bank_write_address[2]        u_pipeline.epoch_count[20]
    -424.4  u_visitor.rotate[0]          u_visitor.state[1]

The first is the issue decision. The pool count, the output and insert rooms and the visitor's
rotating pick were all formed in the issue cycle, the grant then selected the QP, the QP was matched
against the four ops ahead, and only then was the bank's read port enabled and its address steered.
The walk and the sweep waited for that result before they could claim the same port. The second is the
state banks' write mask. All 30 mask bits of the tokens field are one function, so they became one net,
and design repair drove the row of macro pins through a chain of 30 buffers of about 26 ps each, behind
a select that itself depended on the link and sweep arbitration. The third is the charge loop. The
bypass compare, a 19-bit subtract and the decision ran in series, and synthesis shared each group of
adders behind a multiplexer of its operands, so the late select came ahead of every carry chain. The
refill multiply-add and the delay's products were single carry chains of 25 to 28 bits.

Fix
---

The arbitration now starts from flops. The pool count, both rooms and the visitor's offered QP are
registered, counted a cycle ahead, and the late grant and departures only pick among precomputed
outcomes. Both candidates are matched against the ops ahead before the grant, so the grant selects a
bank's read port through two gates, and the port is enabled by any request. The walk yields to a ready
candidate's claim rather than to the grant. Arrivals wait in a head register with a spare behind it, so
the oldest arrival and its QP come straight from flops.

On the write side, link writes are granted a cycle ahead into a register, which lets the three mask
classes of each bank load into flops. A held arrival's two pool writes go through one register, so the
pool write port and the charge stage's test against it come from flops as well.

The charge stage no longer computes its cover test. The refill stage forms it as a third sum beside the
cap test, and the op ahead on the same QP forms its follower's test against each result it can leave.
That op hands its tokens, cover test and list state straight into the follower's charge registers, one
rate later when the tick moves on. The sums that feed the next hand-over are formed for both sources,
the op's own refill and the tokens handed to it, and the source is selected after them. Selects in the
loop are written as and-or terms, which keeps synthesis from sharing the adders behind them, and the
remaining sums are split into three 7-bit parts, the upper two formed for both carries. The refill is
exact with only the low 21 bits of the product, because a product with a pair of set bits at positions
adding to 18 or more already reaches any cap. It is summed as a carry-save tree. The delay's product
leaves its first stage in carry-save form. The refill, delay and sweep sums were compared with the
original expressions on 1 to 2 million random operands each, outside the repository, with no
difference.

The read stage selects the profile field with a binary copy of the bank number, apart from the
heavily loaded one-hot select of the whole word, because the profile look-up and the length test
follow it. The allocator takes candidates from banks 0 and 1 in one cycle and 2 and 3 in the next, and
clears a free entry from its map in the cycle after the entry loads into the candidate register,
decoded from that register. The output queue's counts, the epoch counts and their zero tests are
selected from precomputed neighbours. The sweep registers its profile look-up and its refilled word.
The look-up also makes the first multiply step, and while words are owed the next read follows the
write at once, so a word still takes 15 cycles and the sweep keeps one word a tick at the smallest
prescaler of 16.

Results
-------

==========  ==========  ============  ============  ==========================================
commit      WNS (ps)    TNS (ps)      area (um2)    change
==========  ==========  ============  ============  ==========================================
9a6a313     -705.2      -493,105      8,512         start
d5c608c     -340.6      -181,981      8,628         issue and state-bank ports from flops
ef05ce3     -360.3      -55,882       8,602         list state and counts from flops
7cf28ab     -206.4      -5,192        8,591         carry-save products, charge hand-over
aafa6fe     -116.6      -538          8,594         arrival head register
3c61dd2     -15.0       -28.5         8,549         one pool write register
7da9403     -50.5       -474          8,529         sweep back to 15 cycles a word
7af7dbf     +1.5        0             8,617         hand-over sums per source, profile select
==========  ==========  ============  ============  ==========================================

Area is cells, taps and macros after repair, and the last row gives the worst slack, which is met.
Synthesis gave 25,987 cells at the start and 26,730 at the end (2.9% more), most of the growth in the
second set of hand-over sums. The hold slack with the ideal clock is -7.9 ps at the start and -6.4 ps
at the end, which clock tree synthesis repairs. The step to ef05ce3 lost 20 ps of WNS because its third
multiply-add lengthened the refill path, which the carry-save rewrite then recovered. The step to
7da9403 touched only the sweep. Its worst path is the charge hand-over, which moved by 35 ps with the
placement alone.

Runs between the last two commits showed the same spread. Two trials that were not kept, with the
hand-over's source in three one-hot flops and in two flops beside the cap select, gave -56.8 and
-142.1 ps. The sweep and profile-select changes of 7af7dbf, placed before the sums per source were
added, gave -66.7 and -83.6 ps, each on a path that the change did not touch. Two figures within about
50 ps of each other therefore do not rank two versions of the RTL.

At 7af7dbf the closest paths are::

    +1.5   u_pipeline.charge_over       u_pipeline.charge_handed_tokens[15]
    +5.2   u_pipeline.refill_rate[0]    u_pipeline.charge_over
    +16.9  u_pipeline.refill_rate[0]    u_pipeline.charge_cover_sum

The first is the own source's cap select, a split adder, two selects and the hand-over. The other two
are the refill's carry-save tree and split adders. All three are bucket arithmetic in the refill and
charge stages, which the specification gives one cycle each, so little is left to move there without
another pipeline stage.

The testbench figures are unchanged except three: ``bench_bank_lag_ticks`` went from 5 to 4,
``bench_wheel_lag_ticks`` from 68 to 67 and ``bench_recovery_out_per_kcycle`` from 447 to 430. The
latency stays at 13 cycles and every throughput figure at 1000.

Coverage and mutants
--------------------

``signoff run signoff/qrl_slice.toml --only coverage,mutants`` on 7af7dbf passed coverage and failed
the mutant bar of the ``all`` draw by one mutant:

==========================  ================================  ==========
item                        result                            limit
==========================  ================================  ==========
lines                       99.8% (1,286 of 1,289)            90%
branches                    98.4% (478 of 486)                90%
mutants, all                83.3% (25 of 30, 4 equivalent)    85%
mutants, control            80.0% (16 of 20, 2 equivalent)    70%
==========================  ================================  ==========

The survivors of the ``all`` draw::

    rtl/qrl_slice_pipeline.sv:151    charge_over_kept[19] stuck at 1 in a split adder's upper part
    rtl/qrl_slice_wheel.sv:152       bit 0 of a queued link's position stuck at 0
    rtl/qrl_slice_output_queue.sv:80 bit 3 of the count kept through a select that is stuck at 1
    rtl/qrl_slice_sweep.sv:217       the sweep's conflict test while it waits to write stuck at 0
    rtl/qrl_slice_sweep.sv:66        the sweep's urgent threshold raised from 256 to 288

and of the ``control`` draw::

    rtl/qrl_slice_pipeline.sv:1166   the waiting answer's age limit stuck at 0
    rtl/qrl_slice_visitor.sv:471     a context's tail loaded when it is not emitted
    rtl/qrl_slice_pipeline.sv:901    the handed-over source's cap test stuck at 0
    rtl/qrl_slice_pipeline.sv:419    the insert room's threshold with an issue stuck at 1

The first needs a profile whose rate exceeds its cap in one tick, and the eighth a follower across a
tick behind an op that leaves its bucket within one rate of the cap without charging it. The output
queue's count never reaches 8, so the third cannot be seen, and a count of three bits would remove it.
The others are a queued link write that the walk reads behind, a sweep that waits more than four cycles
for its write port, a sweep that falls 256 words behind, a context beyond the fourth in use, an answer
that waits 16 cycles and a full insert queue. None of these is reached by the testbench.

Not run and open
----------------

Only placement was run. The clock tree, routing and the FF corner were not, so none of these figures
include clock skew or routed wires. Many critical flops are SDFHx1 with fanouts above 20, and repair at
this stage does not resize them. Design repair still builds a long buffer chain wherever one net loads
a row of macro pins, and the mask flops now have the whole cycle for it.

``bench_recovery_out_per_kcycle`` fell in two steps, to 437 with the first commit and to 430 with the
allocator's fixed pairs and the visitor's bank test in 7cf28ab. The cause was not isolated. Candidates
in the first step are the probe picked a cycle ahead and the pool count that sees returned entries a
cycle late. The insert room now also counts an op in the write-back stage, which the count before
left out for one cycle, and the walk gives up a read port to a claim that is not granted, but neither
moved the figure when it landed.
