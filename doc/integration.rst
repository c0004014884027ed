===========================
Erica-RBU Integration Notes
===========================

1 Deliverables
==============

Erica-RBU is delivered as the hardened top level ``rbu_top``, which holds
eight copies of the hardened partition ``rbu_slice`` and 32
``fakeram_256x64`` SRAM macros of the ASAP7 kit. Its ports, registers and
their timing are given in Erica-RBU Ports, Registers and Timing, and its
design, floorplan and clocking in Erica-RBU Specification. The newest
layout of both levels is the one that ``make signoff`` built in Top Route
Run 19. Its slice is signed off. Its top is not: hold in shift mode on the
reset inputs misses, and flat timing misses hold at FF and clock skew.
Those items and their figures stand in
``signoff/pending`` and in the README. The L1 unit makes at most one
request and one response handshake every second cycle, and the slice
loads its descriptor a cycle after ``desc_valid`` (Erica-RBU Ports,
Registers and Timing).

1.1 Views
---------

``make views`` writes the views of each level from that level's final
database (the flow's ``6_final``) into ``build/views/LEVEL/``, where LEVEL
is ``rbu_slice`` or ``rbu_top``. ``make signoff`` runs it once both levels
have reached GDS. It runs no stage of the flow, so after a change of the
design it must follow ``make final``. The Liberty views, mean arrivals and
LEF are written by ``flow/lib/abstract.tcl``, the netlists and pin map by
``flow/lib/views.tcl`` and the SDC views by ``flow/lib/views_sdc.tcl``.
The table gives each view, what writes it and what it rests on.

=====================  ==========================  ================================  ==========================================
View                   File                        Made by                           Rests on
=====================  ==========================  ================================  ==========================================
GDS                    ``LEVEL.gds``               the flow's merged                 the kit's cell layouts and, at the top,
                                                   ``6_final.gds``                   the slice's GDS. The kit has no layout
                                                                                     for ``fakeram_256x64``, so its cell is
                                                                                     empty.
LEF                    ``LEVEL.lef``               ``write_abstract_lef`` in the     the layout alone. It holds the signal
                                                   slow Liberty session              pins, the ``VDD`` and ``VSS`` pins and an
                                                                                     obstruction over every layer used.
Liberty                ``LEVEL_slow.lib``,         ``write_timing_model``, one       the kit's SS, TT and FF cell models, the
                       ``LEVEL_typical.lib``,      session a corner with only        one extraction corner, mode ``func``, the
                       ``LEVEL_fast.lib``          that corner's libraries, its      SDC's derates in the checks, and at the
                                                   checks then moved by the SDC's    top the slice's own Liberty views. SRAM
                                                   derates                           arcs use the typical-only model.
mean arrival           ``LEVEL_CORNER.latency``    ``mean_clock_arrival clk`` in     the same session as the Liberty view
                                                   each Liberty session
netlist                ``LEVEL.v``                 ``write_verilog`` without taps,   the database alone
                                                   fill and decaps
netlist with supplies  ``LEVEL_supplies.v``        ``write_verilog                   the database alone
                                                   -include_pwr_gnd``, every cell
SPEF                   ``LEVEL.spef``              the flow's ``6_final.spef``       the platform's OpenRCX rules, which hold
                                                   (OpenRCX)                         one corner, so one SPEF serves all three
                                                                                     timing corners
SDC                    ``LEVEL.func.sdc``,         ``write_sdc`` after the mode's    the SPEF and the slow and fast cell
                       ``LEVEL.shift.sdc``         SDC is read on the extracted      models, which pick the register that the
                                                   database                          port budgets refer to
pin map                ``LEVEL_pins.txt``          a query of the database's pins    the database alone
=====================  ==========================  ================================  ==========================================

Each Liberty view is written from the routed database with its extracted
parasitics and propagated clocks, in a session that loads only its own
corner, because with several corners loaded every view took the slow
corner's clock to output. The SDC is read with ``FLOW_VIEWS`` set, which
leaves the clock ports without a driving cell, because the timing model
would otherwise count that cell into every arc. In the top's slow view
this moves the ``clk`` arcs by up to 34.5 ps and the ``clk_reg`` arcs by
up to 31.9 ps (record ``views_1``). The timing model lists ``VDD`` and
``VSS`` as plain inputs without arcs.

``write_timing_model`` leaves the SDC's derates out of every arc. A level
that instantiates the block derates the view's delays as it derates any
cell, 0.95 early and 1.05 late, as the top's SDCs do for the slices and as
signoff requires of every cell. A check is not a cell delay, and no derate
at the level above reaches it, so each setup and hold value is moved in
the session that writes the view: by the change that the derates make in
its port's worst slack, with the input timed from its clock alone. The
checks therefore carry the 5% variation in full, and the delays carry
none. The flow reports the ratio of every output's arrivals with and
without the derates (FLW-1064). On the slice's clock tree stage each was
1.05 late and 0.95 early (record ``views_2``), so the level above
reproduces them exactly. The kit models the SRAM macro at one
typical corner only (0.7 V, 25 C), with a 10% derate in the slice's
constraints, so every arc that passes through an SRAM is an estimate.

Each setup and hold value counts from the pin. The SDC's ``BUFx4``
driving cell on the data inputs stands for the driver of the level above,
which that level times itself, so its delay is taken out of each value,
as the earliest arrival at the port's first pins. Its slew stays: each
value is a scalar taken at the slew that the ``BUFx4`` gives the pin's
load. Where the level above drives a pin more slowly, up to the view's
limit of 100 ps, the first cell inside is slower than the view assumes:
on top route 19's swap stage the setup into a slice read 1.3 to 7.6 ps
above flat timing (record ``rbu_top_route_19``).

Each output has one clock-to-output table, which the level above reads
for setup and for hold. Each table is moved so that at the SDC's output
load (5 fF) it gives the output's arrival without derates: the latest in
the slow and typical views and the earliest in the fast view. The fast
view therefore times hold at FF and is optimistic for setup there, and
the slow view times setup at SS. Hold at SS and TT through an output
reads the latest arrival, on the optimistic side: on top route 19's swap
stage 11.8 ps above flat timing at SS (record ``rbu_top_route_19``). The
flow reports the move of each view (FLW-1069).

The top's reset inputs ``rst_n`` and ``rst_reg_n`` are bounded in the SDC
by ``set_max_delay -ignore_clock_latency`` with no hold check. The timing
model holds no such bound: it gives their setup as that of a plain input
of the clock, at its synchronizer's first register, less the clock's
latency, and no hold value. Their derate is taken on the same timing. The
SDC views keep the bound.

Each SDC view holds the committed constraints of its mode as the final
netlist needs them: every clock propagated, every name as in the netlist,
and each port budget's reference register written out as a pin. The clock
ports keep their ``BUFx4_ASAP7_75t_R`` driver here. The written reasons
for the exceptions stay in the committed constraints under
``constraints/``. The top's SPEF holds the top's nets only. For flat
timing it is read with each slice's SPEF under the slice's instance path
(``u_slice_0`` to ``u_slice_7``).

1.2 Checks
----------

``make views`` fails when a view is missing or empty, or when one of the
checks below fails. ``scripts/check_views.tcl``, ``scripts/check_gds.py``
and ``scripts/check_view_timing.tcl`` run on every call.

- The netlist links on the kit's slow cells and the macros' views that the
  level's flow read.
- The SPEF annotates every driver that has a load. Only the clock tree's
  dummy loads, unread inputs and unused slice outputs stay without one.
- Each SDC view reads on that netlist without a warning.
- Each Liberty view holds the block with exactly the netlist's signal
  ports, and timing arcs.
- The LEF holds the same signal pins, ``VDD``, ``VSS`` and obstructions.
- The netlist with supplies has ``VDD`` and ``VSS`` ports and more cells
  than the plain netlist.
- The GDS has the block as its top cell, with the LEF's outline.
- Every setup and hold value of the slow and fast Liberty views agrees
  within 2 ps with the same check timed at its port in the level's derated
  session, from the port's first pins, and each clock-to-output table at
  the SDC's output load within 2 ps with the output's arrival without
  derates, the latest in the slow view and the earliest in the fast view
  (``scripts/check_view_timing.tcl``).

The checks were seen to fail on a missing database, an emptied Liberty
view and a Liberty view with one pin removed (record ``views_1``). The
timing check failed on all 3,008 setup and hold values of a slow slice view
written without the derates, on the slice's clock tree stage (worst
33.3 ps on ``rst_n``). On the views of Top Route Run 18, written with the
driving cell in the values and the output tables as written, it failed on
the top's reset inputs (``rst_n`` at SS: -304.3 ps in the view against
180.6 ps under the bound), and then on 3,239 of the slice's 3,610 values
and tables at SS (worst 22.2 ps, ``desc_data[105]`` setup) and 2,606 at FF
(worst 16.3 ps, the ``pkt_rays[0]`` table). The views written from the same
databases since pass (record ``rbu_top_route_18``).

1.3 Sizes and clock figures
---------------------------

The views below were written by ``make views`` at commit 59d4f25 on the
results of Slice Route Run 3 and Top Route Run 5, in 6 min 24 s on two
threads (record ``views_1``). Sizes are in MB.

=======================  ===========  ===========
View                     rbu_slice    rbu_top
=======================  ===========  ===========
GDS                      38.3         140.9
LEF                      0.16         0.30
Liberty, each corner     0.76         1.36
netlist                  4.1          8.6
netlist with supplies    7.2          20.0
SPEF                     43.3         119.0
SDC ``func``             0.46         0.80
SDC ``shift``            0.45         0.83
pin map                  0.002        0.003
=======================  ===========  ===========

Both levels' views carry their clock trees. In the slow view the slice's
clock pin loads 6.7 fF, and the top's ``clk`` and ``clk_reg`` pins load
19.7 fF and 18.3 fF. The mean arrival of the registers below the ``clk``
pin is given below for each corner. At the slice it is the figure with
which the top balances its own registers to the slices' registers. At the
top it counts only the top's own registers, not the slices'.

==========  ====================  ====================
Corner      ``rbu_slice``         ``rbu_top``
==========  ====================  ====================
slow        220.05 ps             564.64 ps
typical     164.47 ps             447.09 ps
fast        133.15 ps             379.34 ps
==========  ====================  ====================

2 Outline and pins
==================

The die is a 2:1 rectangle of 549.234 x 274.860 um. It is derived from the
slice die of 127.224 x 97.200 um, 12 um channels (11.880 um on the routed
top), a 76.14 um spine and 2.16 um margins (Erica-RBU Specification,
section 5.4), with the width rounded up to whole placement sites, so it
changes only if the slice outline changes. Each interface has its pins on
one edge. The pin map below is taken by query from the routed database of
Top Route Run 5 (``rbu_top_pins.txt``). Positions are pin centres along
the edge in um, from the west end of the north and south edges and from
the south end of the east and west edges.

==========  ===========  ===========================================  =====  ===================
Edge        Layers       Ports                                        Pins   Position
==========  ===========  ===========================================  =====  ===================
north       M7           ``l1_rsp_data[511:0]``                       512    12.048 to 537.232
north       M7           ``l1_req_valid``, ``l1_req_ready``,          68     244.432 to 305.488
                         ``l1_req_addr[63:0]``, ``l1_rsp_valid``,
                         ``l1_rsp_ready``
east        M4, M6       ``ray_out0_*``, ``ray_out1_*``               520    103.692 to 145.740
south       M7           ``scan_in[39:0]``, ``scan_out[39:0]``        80     5.008 to 493.200
south       M7           ``scan_en``, ``test_mode``                   2      43.280 to 43.408
south       M7           ``reg_addr[7:0]``                            8      10.000 to 257.680
south       M7           ``reg_req``, ``reg_write``, ``reg_ack``,     67     254.480 to 264.592
                         ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
south       M7           ``clk``, ``clk_reg``, ``rst_n``,             4      264.720 to 284.560
                         ``rst_reg_n``
west        M4, M6       ``ray_in0_*``, ``ray_in1_*``                 564    111.760 to 157.712
==========  ===========  ===========================================  =====  ===================

The ray ports lie within the spine band (99.36 to 175.50 um), and the
clocks and resets within 10 um of the die's centre line. The L1 pins lie
at an even pitch, each on an M7 track between the supply straps, with the
response data bits in order from west to east and the request and
handshake pins in the middle. Every north and south wire crosses a slice
on M7, which has no room to turn sideways there, so the pins are spread
along the whole edge.

The slice has all 1,056 signal pins on its south edge, on M3 and M5, from
18.441 to 123.777 um (``rbu_slice_pins.txt``). In the top's lower row the
slices are mirrored (MX), so that edge faces the spine in both rows.

The block routes its signals on M1 to M7 and its power on M7, M8 and M9,
so no wire of the chip crosses it.

3 Clocks and resets
===================

The block has two clocks, asynchronous to each other. Both enter on the
south edge near the centre.

============  ==================  ===========  ==============================
Clock         Functional period   Shift        Loads
============  ==================  ===========  ==============================
``clk``       888.88 ps           10 ns        every slice and the top's core
                                               logic
``clk_reg``   5 ns                10 ns        the register block
============  ==================  ===========  ==============================

The insertion delay of ``clk`` inside the block, and its skew, are limited
as given in Erica-RBU Specification, section 4.2. The limit keeps the
block in balance with the traversal and shader units next to it, provided
that the chip's tree reaches the block's ``clk`` port at the same time as
theirs. Inside a slice the tree reaches the registers in 350 ps or less
(318.1 ps latest, flat at the slow corner). The top's tree and its figures
are given in the README and in the top's run records.

Both resets, ``rst_n`` and ``rst_reg_n``, are asserted low and may change
at any time, because each is synchronized inside the block. Each must be
held for the minimum length below (Erica-RBU Ports, Registers and Timing,
section 6.3), alone or with the other in any order.

==============  ======================
Reset           Minimum length
==============  ======================
``rst_n``       32 ``clk`` cycles
``rst_reg_n``   8 ``clk_reg`` cycles
==============  ======================

The ``rst_n`` minimum covers four ``clk_reg`` cycles, so the ``clk_reg``
clock must run during a core reset. Either clock may stop while its reset
is not asserted, and a transfer between the clocks then completes once it
runs again. Either clock may run slower than rated. ``rst_n`` is then held
for the longer of 32 ``clk`` cycles and three ``clk`` cycles plus four
``clk_reg`` cycles. The L1 and the traversal units on the
output ports must be reset with ``rst_n``, so that no response or packet
crosses a core reset. In mode ``shift``, ``test_mode`` bypasses both reset
synchronizers.

The chip connects the clocks and resets as follows.

- ``clk`` comes from the chip's core clock tree, which must reach the port
  at the same time as the neighbours' clock ports. The Liberty views take
  the clock ports without a driver, so the chip's tree sets the transition
  at the pin, and the block's own insertion is the mean register arrival
  of section 1.3.
- ``clk_reg`` comes from a source of its own, asynchronous to ``clk``,
  and must keep running through a core reset.
- ``rst_n`` and ``rst_reg_n`` come straight from the chip's reset
  sources, with no synchronizer outside the block.
- In mode ``shift`` the tester drives both resets and times them as data
  at 4 ns, as every other port.

Inside the block each slice's ``clk`` comes from its root clock gate at
its column tap, and its ``rst_n`` from the top's synchronized core reset.
The slice's views therefore time ``rst_n`` as a data input of ``clk``,
with the 250 ps spine budget of every slice port.

4 Port timing
=============

Every output of the block comes from a flip-flop. The port budgets below
apply in mode ``func``. Each is a delay outside the block, counted from
the mean clock arrival at the block's registers of the port's clock.

=====================  ==============  ===============  =====================
Ports                  Clock           Input delay      Output delay
=====================  ==============  ===============  =====================
``ray_in*``            ``clk``         400 ps           400 ps
``ray_out*``           ``clk``         355 ps           355 ps
``l1_*``               ``clk``         480 ps           480 ps
``reg_*``              ``clk_reg``     2.5 ns (50%)     2.5 ns (50%)
``scan_*``             ``clk``,        half the period  half the period
                       ``clk_reg``
=====================  ==============  ===============  =====================

In mode ``shift`` every port is timed at 4 ns, 40% of the 10 ns shift
period, for the tester. Every port is taken as driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The resets are bounded to one
``clk`` period from the port to their synchronizer's first stage.

``l1_rsp_valid`` is the tightest input. Inside its 480 ps budget it
crosses an upper slice on M7 from its north pin to the L1 unit at the
spine centre, where it sets only the L1 port register's valid flip-flop and
the ``l1_rsp_ready`` flip-flop. The port register's data loads in every
cycle in which ``l1_rsp_ready`` is high, so ``l1_rsp_valid`` drives no
clock gate. The unit makes at most one handshake every second cycle on
each L1 channel (Erica-RBU Ports, Registers and Timing, section 3.4).
In the RTL of commit 9ff454e ``l1_rsp_valid`` also enabled the port
register's clock gates and popped the tracker in the cycle of the
handshake, and the top's worst setup paths started there. In Top Route
Run 6, from the RTL of commit 4d43e13, the worst setup paths lie inside
the output lanes.

5 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. They are fed
from one bump array at 50 um pitch on M9, shared by both rails in a
checkerboard: six rows at y = 12.43 + 50 j um and 11 columns at x = 24.62 +
50 k um from the die's lower left corner, with ``VDD`` where j + k is even
and ``VSS`` elsewhere, 33 bumps for each rail (Erica-RBU Specification,
section 5.5). Each bump is taken as a source on the centre line of its
rail's M9 strap under the pad (``signoff/rbu_top.toml``). The block's M9,
M8 and M7 straps join the slices' M6 supply pins, so the slices need no
connection of their own.

Each slice has the supply pins below, 0.288 um wide, across its width from
0.540 to 126.684 um.

=======  =======  ======  =======  ====================
Net      Layer    Straps  Pitch    Centres (y)
=======  =======  ======  =======  ====================
``VDD``  M6       18      5.4 um   1.437 to 93.237 um
``VSS``  M6       18      5.4 um   1.053 to 92.853 um
=======  =======  ======  =======  ====================

The static IR drop inside the block, from the bumps to every cell, and its
share between the levels are given in Erica-RBU Specification, section 6.
The slice alone drops 0.25% on ``VDD`` and 0.24% on ``VSS`` (Slice Route
Run 4), and the top 1.29% and 1.41% (Top Route Run 6). The drop in the chip's bumps and package comes on top of the
block's.

6 Scan
======

The block has 40 scan chains, numbered as given in Erica-RBU Ports,
Registers and Timing, section 3.6. They shift at 100 MHz with ``scan_en``
and ``test_mode`` high, both clocks running at the shift period. Each chain
stays inside one clock domain, holds at most 1,500 flip-flops and is
stitched by location on the placed database. A scan shift simulation
through every chain of both levels passes on the routed netlists (``make
scan-shift``, 40 chains and 53,256 flip-flops at the top). The planned
chain lengths below come from the placed databases of Slice Placement Run
5 and Top Placement Run 3.

==========  ===========  ==================  ==================
Chains      Clock        Scan flip-flops     Longest chain
==========  ===========  ==================  ==================
0 to 31     ``clk``      5,390 per slice     1,348
32 to 38    ``clk``      9,680               1,383
39          ``clk_reg``  456                 456
==========  ===========  ==================  ==================

The four flip-flops of the two reset synchronizers are on no chain.

The tester connects to the scan ports as follows.

- ``scan_en`` and ``test_mode`` must be held low in functional operation,
  as the ``func`` constraints assume. Both are high for shift.
- Chain k shifts in at ``scan_in[k]`` and out at ``scan_out[k]``, on the
  clock of the table above. Chains 0 to 31 run through slice k / 4
  (rounded down) as that slice's chain k mod 4.
- The scan flip-flops (``SDFH``) have only an inverted output, so a chain
  inverts its data when it holds an odd count of flip-flops and inverters.
  ``make scan-shift`` reads each chain's polarity from the final netlist.

In mode ``func`` the scan ports carry no data and are timed at half the
clock period, so the chip may hold ``scan_in`` at any value outside test.

7 Estimates
===========

The figures below rest on estimates, and are replaced by measured ones
where a better model exists.

- every timing and power figure that includes an SRAM, because the macro
  has only a typical model, and so every Liberty view arc that passes
  through an SRAM, at the slice and, through the slice's views, at the top
- the IR drop, because the SRAM power is taken as 4 mW times the
  testbench's enable fraction

The throughput is measured on the RTL. The testbench's sustained workload
gives ``rays_per_cycle`` = 1.540 (``test=workload`` at seed 1, ``make
bench`` at commit a8835d6), below the target of 2.0, which stays open
(Erica-RBU Specification, section 2.9).
