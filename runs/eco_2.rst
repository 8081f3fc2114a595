ECO of the routed slice, without margins
========================================

Run 49 took the routed slice of run 46 (commit dda7cf7, RTL fc9faf8) through the slice's ECO stage
(``flow/qrl_slice/eco.tcl``) at 8 threads, finished it and ran the whole ``signoff`` on it. The stage
repairs slew, setup and hold against the extracted wires and then routes every signal net again from
the updated guides.

The repair saw little to do::

    corner SS: setup WNS -30.1 TNS -324.3, hold WNS 0.3
    corner FF: setup WNS 266.0 TNS 0.0, hold WNS -6.4
    [INFO RSZ-0034] Found 105 slew violations.
    [INFO RSZ-0038] Inserted 100 buffers in 105 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 67 hold buffers.

The detailed route that followed ended with 0 violations after 1 h 10 min. On its new wires the slice
came out worse than it went in:

==========================================  =======================  =======================
item (whole sign-off run)                   run 46, no ECO           run 49, ECO
==========================================  =======================  =======================
setup at SS                                 -30.1 ps, 19 endpoints   -121.9 ps, 34 endpoints
hold at FF                                  -6.4 ps, 14 endpoints    met
pins over the 320 ps slew limit at SS       543 (worst 504.6 ps)     83 (worst 810.9 ps)
port registers outside the skew window      1 (queued_qp[12])        1 (queued_qp[12])
static drop on VDD                          0.823%                   0.821%
==========================================  =======================  =======================

The worst setup path is the state bank's read address again, now from ``head_data[20]`` through an
AO21x1 that drives 10.4 fF of new wire into ``raddr_in[5]``. The repair had sized its paths against
the old wires with no margin, and the nets were then routed again on other tracks, so the slack
that the repair left at zero went negative. The worst slew pin, ``_36693_/C``, was already over the
limit before the ECO (448.5 ps) and came out at 810.9 ps, so the repair either left its net alone or
the new route undid it. Which of the two was not traced.

The ECO stage now repairs with margins of 20% on slew and capacitance and 40 ps on setup, so that the
route after it has room (commit e534c61, taken by run 48). The port register and the drop are not
ECO matters; their causes and fixes are in *Slice grid and scan ends*.
