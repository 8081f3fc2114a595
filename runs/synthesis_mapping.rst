ABC mapping for delay
=====================

Both levels were taken through ``make place-top-early`` at commit 9a6a313, once with the stock ABC call
of ``flow/lib/synth.tcl`` (``abc -D 1119.8``) and once with the delay script that replaces it. The RTL,
constraints and the rest of the flow are the same in both runs.

Cause
-----

Yosys's default script ends in ``&nf`` with area recovery and nothing after it, so every gate comes out
at its smallest size and no net is buffered. The delay target does not help: ``abc -D 400`` gives a
netlist identical to ``abc -D 1119.8``, cell for cell. Placement repair then fixes slew and capacitance
but never resizes for timing, and the slice's worst path shows the result, an inverter driving 34 loads
and a chain of x1 gates behind it (fanout, cap, slew, delay, time)::

    27   22.8   71.8   79.5   79.5 v u_allocator.popped[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    ...
    34   31.7  135.4   70.5  303.9 ^ _22895_/Y (INVx3_ASAP7_75t_L)
    ...
               100.8   15.3 1741.0 v g_state_bank[3].u_state.u_macro/ren_in (fakeregfile_128x64)
    ...
                            -705.2   slack (VIOLATED)

Fix
---

The new script restructures the AIG for depth (``&syn2``, ``&if -g`` and ``&synch2``), maps with
``&nf``, then buffers and sizes the mapped netlist against the Liberty tables (``buffer -c``, ``upsize
-c``, ``dnsize -c``). A constraint file gives ABC a BUFx2 driver on its inputs and 3 fF on its outputs.
After sizing, ABC puts its own worst path at 926 ps in the slice and 723 ps in the top, with no wires.
Flop names, clock gates, ties and ``check -assert -mapped`` are unchanged.

We tried the other scripts on the slice first, each from the same pre-ABC netlist and placed with
``make place-slice``. The cells leave out the SRAMs.

============================================================  ======  ========  ==========  =========
ABC script                                                    cells   WNS (ps)  TNS (ps)    area um2
============================================================  ======  ========  ==========  =========
stock, ``abc -D 1119.8``                                      25,978  -705.2    -493,104    8,512
restructure and ``&nf``, no buffering or sizing               26,983  -777.1    -355,773    8,606
restructure, ``&nf``, buffer and size (chosen)                29,128  -353.7    -72,525     8,605
the platform's ``abc_speed.script``                           29,615  -420.6    -89,886     8,647
``strash; dch; map -B 0.9``, buffer and size                  32,753  -349.2    -51,938     8,833
restructure, then ``map -B 0.9``, buffer and size             32,039  -365.6    -100,046    8,653
the chosen script on the prefix trees alone, then the rest    30,846  -553.2    -781,048    8,766
============================================================  ======  ========  ==========  =========

Most of the gain comes from buffering and sizing, because restructuring alone leaves the WNS worse than
the stock script's. The ``map -B 0.9`` script has the best TNS, but it costs 3,600 more cells and widens
the slice by 4.4 um against 2.3 um for the chosen script (the floorplan sizes the core from the
netlist's area), so we took the smaller one.

Mapping the Sklansky trees in an ABC run of their own, so that ABC could not rebuild them as ripple
chains, was far worse. Its worst path starts with a BUFx3 and five BUFx2 in series on
``u_visitor.rotate[0]``, most likely because each run buffers the inputs that both share, and the second
run also takes the carries as arriving at time zero.

Results
-------

==========================  ===============  ===============  ===============  ===============
figure                      slice, stock     slice, new       top, stock       top, new
==========================  ===============  ===============  ===============  ===============
cells after synthesis       25,978           29,128           16,549           17,219
buffers among them          3                2,148            19               749
die (um)                    156.55 x 106.11  158.87 x 107.73  357.10 x 226.53  361.75 x 229.77
area after placement (um2)  8,512            8,605            70,961           73,034
setup WNS at SS (ps)        -705.2           -353.7           -486.6           -808.8
setup TNS at SS (ps)        -493,104         -72,525          -45,777          -58,734
failing endpoints           2,409            733              200              164
==========================  ===============  ===============  ===============  ===============

Cells leave out the SRAMs and the slices, and the top's area counts the slices as macros. Each top was
placed on the first abstract of its own slice. The slice halves its WNS and loses 85% of its TNS for 1.1%
more placed area. Its worst path now stays inside the visitor::

     7    5.1   73.9   84.0   84.0 ^ u_visitor.rotate[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
                15.0    0.0 1416.2 v u_visitor.state[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
                            -353.7   slack (VIOLATED)

The top does not gain. Its worst paths run from ``u_tenant.refill_follows`` through the charge into
``charge_word`` and ``u_tenant.store_word``, and on this layout most of their delay is in wires. Single
loads of 17 to 29 fF hang on x1 and x2 gates, with repeaters that placement added. Across four scripts with the same
RTL, each on the stock slice's abstract, the top's WNS lay between -487 ps and -1,062 ps, so at this
stage its figure follows the placement of those nets more than the mapping.

Weaknesses
----------

- The top's WNS is 322 ps worse and its TNS 28% worse than with the stock script.
- ABC recovers area on every path up to the delay of its own worst path, so a carry off that path can
  come back as a ripple chain. The slice's charge picks ``tokens_later`` by the sign of a 20-bit sum,
  whose carry is now eleven MAJx2 cells among 16 gates in series (about 530 ps), and
  ``u_pipeline.write_tokens_later`` misses by 31 ps.
- ABC buffers to a fanout of 10 with BUFx2 cells and knows nothing of wires, so its trees on long nets of
  the top are weak until timing repair resizes them.
- Every cell is LVT. SLVT is left to timing repair.

Not checked
-----------

``signoff run signoff/qrl_slice.toml --only lock,design,size`` and ``--early`` on the slice's
``3_2_place_scan.odb`` pass (21,412 timed endpoints, 2 exceptions). The gate simulation of ``gatesim``
passes all twelve bench runs on the new synthesized slice, from three random starts and from all ones,
but the check itself fails because there is no final netlist yet. The ``equiv`` and ``rtl`` checks
compare a final netlist, so no proof of the new mapping exists. The top's ``size`` check could not run
without the slice's views in ``views/``, and the top was not simulated. Nothing was taken past
``3_place``, and hold at FF was not looked at.
