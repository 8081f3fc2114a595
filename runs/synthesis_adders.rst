Carry trees in synthesis
========================

Runs 4 and 5 took both levels through ``make place-top`` at commit eca5f9b, and runs 6 and 7 repeated them
with one change to ``flow/lib/synth.tcl``: the carries of every adder and comparator are mapped as
Sklansky prefix trees (``techmap -map +/choices/sklansky.v``) in place of the stock Brent-Kung trees.

The worst top path in run 5 shows why. It starts at the tenant stage's freeze register and spends
about 1,100 ps in one long chain of AO21 cells, the carry of the charge arithmetic::

    0.0    u_tenant.freeze$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    89.8   u_tenant.freeze$_DFF_P_/QN
    ...
    694.5  _17913_/A2 (AO21x1_ASAP7_75t_L)
    731.2  _17913_/Y (AO21x1_ASAP7_75t_L)
    ...
    1247.8 _17951_/Y (OA21x2_ASAP7_75t_L)

Brent-Kung has about twice the logic depth of Sklansky for the same width, and on these 27 to 29-bit
sums that depth was most of the path.

========  =========  ===========  ============  =============
level     run        cells        WNS (ps)      TNS (ps)
========  =========  ===========  ============  =============
slice     4 (BK)     24,233       -717.8        -386,882
slice     6 (SK)     24,409       -639.2        -202,123
top       5 (BK)     14,381       -797.3        -106,404
top       7 (SK)     14,447       -712.3        -88,488
========  =========  ===========  ============  =============

The change costs under 1% of cells and gains about 80 ps on both levels, and half of the slice's TNS.
What is left is the RTL's: the top's worst path still runs from the freeze register through the
charge-stage sums into ``u_tenant.store_word``, and the slice's from the allocator's ``popped`` count
through the issue decision into the state banks' read ports.
