Both levels placed again
========================

Runs 12 and 13 took a clean checkout of commit 2d0cbaf through ``make place-top-early``, which places
the slice, writes its first abstract and places the top on it. The RTL then held the slice's overlapped
wheel visits and the top's carry-save refill and carry-select charge.

The top's detailed placement first failed on one cell of the east passing-bus station::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  pass_out_data\[441\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The east strip is 8 um wide and holds 577 station flops with their buffers, and the default reach of
the legalizer (500 sites, 100 rows) found no free site for the last one. ``flow/lib/place_detail.tcl``
now gives ``detailed_placement -max_displacement {2000 400}``, and run 13 is the rerun with it. The
top's global placement ended at a density overflow of 0.21, twice the slice's, which says that the
strips and the spine are too full for the logic that the RTL now puts there.

=============================  ===========  ===========
figure                         slice (12)   top (13)
=============================  ===========  ===========
cells after synthesis          25,257       16,557
utilization before repair      50.8%        n/a
setup WNS at SS (ps)           -575.3       -561.0
setup TNS at SS (ps)           -156,172     -47,367
hold WNS, ideal clock (ps)     -7.3         -7.9
=============================  ===========  ===========

The worst paths, start and end::

    slice  -575.3  u_visitor.rotate[2]       g_state_bank[3].u_state.u_macro (read port)
    slice  -568.6  bank_write_address[3]     u_output_queue.count[3]
    top    -561.0  time_tick                 u_tenant.store_word[59]
    top    -550.1  time_tick                 u_tenant.store_word[58]

Both are still the RTL's. In the slice the visitor's context rotation decides the state banks' read
ports in the same cycle, and in the top the tick register drives the charge arithmetic through a long
buffered net. A further finding from this round is that ABC rebuilds the Sklansky prefix trees into
ripple chains when it maps, so hand-written carry-select sums in the RTL are what held, and a mapping
script that keeps the prefix structure is the next step for the flow. Neither level is near the round's
-56 ps.
