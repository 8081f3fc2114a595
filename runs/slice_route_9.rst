Slice slew by Vt on the routed wires, and the state-bank pins
=============================================================

Run 53 left the slice open on one slew pin and three router violations. Run 56 took run 53's routed
database through the ECO stage again, with two additions, and then through a new stage.

The repair of the ECO is the same as run 53's and gave the same database: the extracted wires read
-25.3 ps of setup at SS and -51.8 ps of hold at FF before repair, the repair found 176 slew violations,
52 setup and 542 hold endpoints, and added 177 buffers and 514 hold buffers. The route from the guides
ended with the same three M4 violations at the state banks' pins, again after some 60 passes with three
left::

    violation type: Short
      srcs: inst:g_state_bank\[1\].u_state.u_macro net:g_state_bank\[1\].u_state.read_data\[27\]
    violation type: Metal Spacing
      srcs: net:g_state_bank\[3\].u_state.read_data\[36\] net:VSS

Setting the cut layers' resistance before extraction, as sign-off does, changed nothing: the SPEF of the
routed slice was the same byte for byte, since the rules file gives the vias their resistance. The
setting was taken out of the flow again.

A second route of the nets with violations
------------------------------------------

The ECO then destroyed the wires of the two nets named in the report and ran the detailed router again
in the same session. Each of its passes walked the whole slice (12 minutes a pass at 6 threads), and its
first pass left 18 violations against the 3 it started from::

    eco: 3 violations on 2 nets, which are routed again
    [INFO DRT-0199]   Number of violations = 18.

We stopped it in its second pass, kept the ECO's first database (written before the second route) and
took the second route out of the script. A fresh session on run 53's ECO database with the two nets'
wires destroyed did worse still: 544 violations in its first pass, 529 of them M1 and M2 spacing all over
the slice. The three violations stay open.

Slew by Vt
----------

The one slew pin of run 53 (329.6 ps at SS on ``_47923_/A2``) sits on a net that ``_27011_``, an OR3x1,
drives to seven loads over some 60 um. The ECO's design repair runs before its hold repair, which can add
load to a net after the slew was judged. A new stage, ``5_vt`` (``flow/lib/eco_vt.tcl``), reads the
ECO's database, extracts it in a session of its own, and gives every driver with a load within 5% of the
320 ps limit its SLVT flavor, which has the same footprint and pins, so no wire moves::

    vt: _27011_ OR3x1_ASAP7_75t_L to OR3x1_ASAP7_75t_SL
    vt: 1 drivers over 304.0 ps at a load, 1 taken to SLVT

On run 53's ECO database with the same swap the pin reads 287.4 ps, and no slew or capacitance limit is
missed. The finish stage takes the slice from ``5_vt``. The views that the finish stage wrote are the same
byte for byte as run 53's.
