==========================================================
Top Clock Tree Run 6: The Trunk's Wire in the Balance
==========================================================

1 Cause
=======

Top route 12 (``make final-rbu_top`` at commit 8c6452c, record
``rbu_top_route_12``) put the top's registers after the slices' registers
at its route stage. The clock was read at SS in func mode on two of its
databases: the tree stage's ``4_cts.odb`` with the placement estimate and
the tree builder's M4/M5 wire model, and the route stage's
``5_4_eco_swap.odb`` with its extraction ``5_eco.spef``. A script walked
the tree from the ``clk`` port and read the latest rising arrival at every
pin, with the SDC's 5% late derate, as in record ``rbu_top_clock_5``.

==================================  ========  =========  ======
Pin (route 12, SS, late)            Estimate  Extracted  Change
==================================  ========  =========  ======
``clock_port_buffer/A``             62.1      38.8       -23.3
``clock_trunk_root/A``              100.7     74.1       -26.6
``clock_trunk_half_0/A``            171.9     132.9      -38.9
``clock_trunk_column_0/A``          223.1     176.4      -46.7
``u_slice_0/clk``                   285.1     233.8      -51.3
``u_slice_3/clk``                   283.6     243.4      -40.1
slice clock pins, mean of 8         284.3     239.3      -45.1
``flow_register_root/A``            190.9     151.1      -39.8
top registers, mean of 9,723        529.1     504.9      -24.2
==================================  ========  =========  ======

The balance of ``flow/rbu_top/clock_balance.tcl`` builds the top's
registers to the slice clock pins' mean plus the centre of the slice's own
window (215.5 ps, from its slow view). On the estimate it stopped with the
top's registers 12.8 ps after that target (495.8 against 483.0 ps, the
mean of early and late arrivals, ``FLW-0917``). Extracted, they came 50.1
ps after it (504.9 against 239.3 + 215.5 ps, late arrivals): 91 of the
port registers lay more than 44.4 ps after the port registers' own mean,
and none before it.

The trunk's nets are routed on M4 and M5 under their rule of double
spacing (``flow/rbu_top/clock.tcl``). The estimate takes them as plain M4
and M5 wire. Read from ``5_eco.spef``, against the routed length in the
database:

==============================  ======  =========  =========  ===========
Net (route 12)                  Length  Layers     ohm/um     fF/um
==============================  ======  =========  =========  ===========
``clk`` (port net)              110.5   M5 92%     19.4       0.106
``clock_port_buffer_clk``       47.6    M5 79%     24.5       0.125
``clock_trunk_root_clk``        286.0   M4 >99%    18.9       0.143
``clock_trunk_half_0_clk``      143.2   M4 99%     20.1       0.122
``clock_trunk_half_1_clk``      143.3   M4 99%     19.4       0.140
four ``clock_trunk_column_*``   76 ea.  M5 98%     21.1-21.4  0.101-0.127
all ten                         1,035   -          20.1       0.127
M4/M5 model                     -       -          19.8       0.181
==============================  ======  =========  =========  ===========

The port net has four times the spacing below M7, the trunk's nets twice
the spacing on M4 to M7. The model is the mean of the platform's M4 and
M5 layer figures.

The wire's resistance agrees with the model, and its capacitance is 30%
below it. The slice clock pins, behind four to five trunk nets, gain
twice what the top's registers gain behind two of them, and the balance
set the top late by that difference.

The port net itself does not follow the clock wire model: its delay to
the port buffer read 62.1 ps on both models tried below, against 38.8 ps
extracted. That part lies ahead of both the slices and the top's
registers, so it moves the insertion delay and not the balance.

The top's latest registers are one more class. They sit on the branch's
east end and under register groups whose subtree has two levels of
buffers:

==============================================  ========  =========
Latest registers (route 12, SS, late)           Estimate  Extracted
==============================================  ========  =========
``u_reset_tree/centre_rst_n`` (group 19)        589.7     566.9
``u_lanes/packets[1]`` (group 31)               586.7     565.1
``u_fetch/port_data[391]`` (gate clone 240)     552.1     557.9
``u_fetch/port_data[348]`` (gate clone 238)     542.8     545.0
==============================================  ========  =========

Groups 19 and 31 were as late on the estimate (about 60 ps after the top's
mean there); the balance delays early groups and has no step for late
ones. The gate clones 238 and 240 hang below ``wire38279``, a BUFx5 that
the long-net repair of the tree's nets (70 um) put in: it drove 57 um to
two leaf buffers with 97.4 ps of slew extracted against 50.6 ps
estimated, and that stage came 18.1 ps later than estimated, the largest
single change in the tree. Groups 19 and 31 hang below
``max_length38277``, a BUFx3 from the same repair (62.1 ps of slew
extracted). The repair put in 7 buffers: BUFx3, BUFx4f, BUFx5 and BUFx6f
(twice) on SLVT, against the BUFx12 of the tree builder.

2 Fix
=====

Commit eb5989c:

- The balance times the slice clock pins, and the trunk's part of the
  top's registers up to ``flow_register_root/A``, on the trunk's wire
  (``FLOW_CLOCK_TRUNK_RC`` = 0.0201 kohm/um and 0.127 fF/um, the figures
  of all ten nets above), and the branch below that pin on the tree
  builder's model, in two estimates for each step.
- The long-net repair's buffers are made the tree's own buffer
  (BUFx12 SLVT).
- The first step of the delay ahead of the slice gates is taken as 15 ps
  (a BUFx2 that drives one gate clock pin), so that a top 8 to 15 ps late
  gets it; the root's first step stays 30 ps.

On route 12's own tree (``4_cts.odb``) the trunk's wire put the slice
clock pins at 253.7 ps and ``flow_register_root/A`` at 174.8 ps (190.9 on
the M4/M5 model). The top's registers then come to 529.1 - (190.9 -
174.8) = 513.0 ps against slices at 253.7 + 215.5 = 469.2 ps: 43.8 ps
late, against the 50.1 ps of the extraction, where the old estimate
said 29.3 ps. The rest (6.3 ps) is the branch, 15.5 ps slower extracted
than estimated below the root, against 9.3 ps for the trunk's path below
the root.

What was not done: the late register groups get no step of their own,
and the port net's estimate was not corrected. The route run that carries
the fix is top route 13 (record ``rbu_top_route_13``).

3 Route 13
==========

Top route 13 (record ``rbu_top_route_13``) carries the fix. Its tree
stage logged::

    [INFO FLW-0988] Clock nets over 70 um: 6 buffers, 6 of them made BUFx12_ASAP7_75t_SL; 9 trunk nets kept.
    [INFO FLW-0917] Top registers at 473.9 ps, slice registers at 456.7 ps, 0 delay buffers at the top.
    [INFO FLW-0922] Top registers 17.2 ps after the slice registers, 0 delay buffers at each slice gate.
    [INFO FLW-0922] Top registers -11.6 ps after the slice registers, 1 delay buffers at each slice gate.

The buffer ahead of each slice gate took 28.8 ps, not the 15 ps of the
first step, and the register groups' delays that follow raised the top's
mean by a further few ps. On the route stage's extraction (same walk,
late arrivals at SS):

==================================  ==============  ==============
Figure (route stage, extracted)     Route 12        Route 13
==================================  ==============  ==============
slice clock pins                    233.8 to 245.3  266.8 to 279.3
``flow_register_root/A``            151.1           106.8
top registers, mean                 504.9           488.6
top registers, range                471.4 to 571.5  460.0 to 559.4
top minus slices' centre            +50.2           +2.4
port registers over 44.4 ps of      91              62
their own mean
==================================  ==============  ==============

The top's registers now sit 2.4 ps after the slices' centre. The slice
clock pins went 31.4 ps later (the gate buffer), and the top's registers
16.3 ps earlier (no delay buffer at the root). Slices 3 and 7 are the
latest pins (279.3 and 278.1 ps against 266.8 to 270.0 ps): the global
router dropped the trunk rule from ``clock_trunk_half_1_clk`` to reduce
congestion (GRT-0273, twice), which route 12 did not. The latest port
registers are the gates with the deepest trees below them, the L1 port
register's clone 241 (559.4 ps) and port FIFO 1's clone 400 (552.0 ps),
about 70 ps after the port registers' mean; a trial that cut the gates
at 16 registers instead of 32 (773 clones) and one that moved late groups
one tree level up both widened the spread on the estimate (standard
deviation 14.2 and 17.0 ps against 12.6 ps) and were dropped.
