Top at 1.6 : 1 with both stations in the spine
==============================================

Run 47 took the top of commit 966c84e from synthesis to global route at 3 threads, on the slice views in
``views/`` (the slice of run 37, ``make SLICE_VIEWS_FROM=committed``). It carries three changes: the
outline at 1.6 : 1 with the added width in the spine, both passing-bus stations in the spine, and a new
clock tree. The top's RTL has the SRAM ports driven by registers of their own (commit d0571c5).

::

    outline: die 370.224 x 231.390 um (1.6000 : 1, 85666 um2), slice 160.164 x 108.540 um, spine 33.90 um
    stations: west piece 179.9 um, middle 16.3 um, east piece 170.0 um

==========================================  ==================  ==================
item                                        run 34 to 36        run 47
==========================================  ==================  ==================
die                                         364.34 x 231.39 um  370.22 x 231.39 um
spine                                       28.0 um             33.9 um
global placement overflow                   0.21                0.195
setup after placement repair (SS)           -52.0 ps            0.0 ps
hold buffers of the tree                    n/a                 5,458
setup / hold after the tree (SS / FF)       -0.3 / +3.8 ps      -15.7 / +4.0 ps
global route                                overflow 0          stopped, not converged
==========================================  ==================  ==================

Global placement still diverged once and went back to an earlier iteration (GPL-0324, overflow 0.195),
and placement then legalized every cell. The tree met the clock-pin slew and port-register window at CTS
in the runs made while the tree script was written (worst clock-pin slew 84.0 ps on a single-load leaf, every one of the 1,293
port registers within 56 ps of the mean at SS and FF), and taps the slices at 142 to 145 ps against the
144.6 ps that their Liberty asks for.

The global route did not converge. It ran 50 rounds of congestion iterations and started a second set,
and it was stopped after 2 h 20 min in its 17th round of that set. A shorter route of the same floorplan,
stopped after three rounds, left an overflow of 1,009 (M6 620, M4 353, M2 36), of which 839 was the
passing bus over the slices and 115 the bus in the channel band. Over a slice, M6 leaves three tracks a
routing cell between the top's straps where the bus needs four, so some bits detour on M2 through the
channel or the edge gaps. On that short route 56 west and 39 east pieces were over the 320 ps slew limit,
and the west pieces missed hold by up to 29.6 ps at SS, which repair cannot mend because their nets are
kept from repair.

The cause is the bus's track demand over the slices. Fixes not yet tried are a wider M6 pitch between the
top's straps over the slices, or carrying part of the bus on M7.
