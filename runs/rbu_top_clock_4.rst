=================================================
Top Clock Tree Run 4: the Clock Port's Own Net
=================================================

1 Cause
=======

In the release run the slice clock pins came 338.4 to 362.7 ps after the
``clk`` port at SS, against 266.7 to 277.5 ps in top route 6, and the
top's own registers 70 to 100 ps later as well (record ``release_1``).
The trunk of both runs was read with the same script, from the routed
database before the hold ECO and the flow's own extraction of it
(``5_eco.spef``), at the slow corner. Every stage of the trunk after the
port buffer adds the same delay in both runs to within 10 ps. The whole
difference starts on the port's own net, from the ``clk`` pin at the
south edge to the port buffer at the spine::

    route 6   clock_port_buffer/A  arrival 23.1 ps  slew  53.8 ps   net 4.3 fF, 0.2 fF of it coupling
    release   clock_port_buffer/A  arrival 89.4 ps  slew 246.0 ps   net 24.4 fF, 21.3 fF of it coupling

In both runs the net runs about 100 um up the channel between the middle
slices on M3, with 3.4 to 3.5 kOhm of wire. In the release run two
register-port wires ran beside it for that length at the minimum spacing,
each with 9.8 fF of coupling (``reg_ack`` and ``reg_wdata[3]``). Commit
26a58e2 had taken the trunk's rule off this net, because its double width
met the M7 pin with router violations, and with it the double spacing.

2 Fix
=====

``flow/rbu_top/clock.tcl`` gives the port's net a rule of its own with
four times the spacing on M2 to M6 and the default width, so that the pin
on M7 keeps its width and no signal can run beside the wire in the
channel (commit 81d9483).

3 Result
========

Top route 9 (``make final-rbu_top`` at commit e182303 with the RTL of
ced69c6) was read the same way:

=================================  ============  ============  ============
Figure (SS, flow's extraction)     Route 6       Release run   Route 9
=================================  ============  ============  ============
port buffer input, arrival         23.1 ps       89.4 ps       42.0 ps
port buffer input, slew            53.8 ps       246.0 ps      104.1 ps
port net, coupling / total         0.2 / 4.3 fF  21.3 / 24.4   5.4 / 10.0
slice clock pins                   268.6-279.3   344.2-364.3   285.0-297.0
=================================  ============  ============  ============

The rule took 47 ps off the port net and 59 to 67 ps off the slice clock
pins. The net still carries 5.4 fF of coupling, 2.1 fF of it to one
neighbour at four times the spacing, and is 19 ps slower than in route 6.
A wider M3 wire, or the port buffer moved to the pin at the south edge,
would take the rest, but the channel below the spine has no rows.
