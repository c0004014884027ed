====================================================================
Top Route Run 15: Port Registers as Signoff Counts Them, Split Gates
====================================================================

1 Run
=====

Route 15 is route 13's placement, clock tree, route and threshold-voltage
stage with the hold ECO of commit fda2f76 (section 3). Its build folder
was a copy of route 14's, which holds route 13's stages up to
``5_4_eco_swap.odb`` and its extraction ``5_eco.spef``.
``flow/lib/eco.tcl`` and ``flow/lib/eco_apply.tcl`` are unchanged, so
that stage stands as route 13 made it; the two hold rounds and
``do-5_route.sdc`` were run with the commands of the ECO recipe in
``mk/flow.mk`` (``flow_run``, 8 threads), and ``make`` made the stamps
alongside and then ``make final-rbu_top``. The new ECO script reran the
slice's ECO, final and abstract stages (section 5).

2 Route 14's Misses, Read Again
===============================

Port register skew. Signoff counted 2,217 port registers in route 14,
the ECO's selection 2,205. The ECO took every data port but the scan
ports, and signoff takes the scan ports too. The one register over the
bar, ``u_fetch/column_desc[1791]``, is the last flop of a scan chain: it
drives ``scan_out[38]`` (signoff's path list in
``timing/func/SS/sta.tsv``) and reaches no other port, so the ECO never
timed it. It hangs below ``u_fetch/_5876__clone_173``, two buffer levels
under the gate, which shares the leaf net ``clkbuf_leaf_69`` with clones
241 and 172. Route 14's record named clone 172; the trace of route 14's
final database through buffers from the register's clock pin ends at
clone 173. With the scan ports counted and only the ports under case
analysis left out (``scan_en`` and ``test_mode``), the ECO finds 2,218
port registers on route 13's swap stage and clone 173's latest 68.0 ps
after the mean.

Clock pin slew at TT. The 20 pins over 60 ps hung on clone 396, an
ICGx8DC driving 35 registers over 95.7 um of wire (26 um on M2, 40 um on
M3, 52.3 um between its pins). The ICGx8DC's clock pin is 6.39 fF and
the ICGx5's 2.35 fF (the kit's SLVT TT Liberty), and the kit's TT table
gives an ICGx5 on 23 fF 35.6 ps at its pin, an ICGx8DC on 46 fF 40.8 ps.

Slew. Of route 14's 41 pins at SS, 25 were clock gates' ``SE`` pins and
one the input of ``wire40671``, and all 26 hang on one net, ``net40672``:
a BUFx24 (``wire40672``) driving 37 gates' test enables and
``wire40671``, 247.3 um of wire with 178 um on M3, for 84.9 um between
its pins. Repeaters along that net do not shorten the wire to each load.
Five more were on nets driven by input ports, led by ``input276/A``
(411.5 ps); ``l1_rsp_data[335]`` and ``[406]`` ran 245.4 and 209.7 um,
mostly on M5, from the pin to their first cell (``wire48958`` and
``hold44099``, 369.2 and 377.0 ps). The remaining ten were at most 9.1
ps over, on nets that the ECO's repair had left under the limit.

Flat hold in shift mode. The 39 endpoints of ``make flat-sta`` at SS in
shift mode (-42.3 ps) are not inside the slices, as route 14's record
said: they are the top's ``reg_wdata`` inputs into
``u_reg_block/wdata_seen`` on ``clk_reg``. Their input delay counted from
``u_reg_block/u_snap_ack_sync/stage1`` at 158.2 ps, where signoff counts
from ``u_reg_block/counts[130]`` at 235.0 ps. The flat script set the
clock gates' ``SE`` to 0 after reading the SDC, so with ``scan_en`` at 1
every gated register was unclocked when the SDC took the mean arrival,
and the mean was that of the ungated registers alone.

3 Changes
=========

- **Port registers as signoff counts them**
  (``eco_clock_port_registers`` in ``flow/lib/eco_clock.tcl``): every
  data port but the clocks and the inputs under case analysis.
- **Flat gates split** (``FLOW_ECO_CLOCK_GATE_FANOUT`` = 18,
  ``FLOW_ECO_CLOCK_GATE_CELL`` = ICGx5): a gate driven flat with more
  than 18 registers is split by place, halving across the longer side of
  the registers' box, and each group gets a copy of the gate (same clock,
  enable and test enable) at the middle of its registers.
- **Slew clusters** (``eco_slew_clusters`` in ``flow/lib/eco_hold.tcl``,
  ``FLOW_ECO_SLEW_CLUSTER_SIZE`` = 8, ``FLOW_ECO_SLEW_CLUSTER_CELL`` =
  BUFx4f): after the drivers' sizing, a net still over the limit with
  more than 8 loads has its loads split by place into groups of at most
  8, each behind its own buffer at the group's middle; a net from an
  input port gets one buffer at its pin, so that the repeaters that
  follow can split the long net behind it. A net with less than 100 ps of
  setup slack at its driver and no port is left to the repeaters.
- **Slew margin**: the ECO's slew steps work 20 ps inside the limit
  (``FLOW_ECO_SLEW_MARGIN``), as the threshold-voltage pass does.
- **Flat timing** (``scripts/sta/flat_sta.tcl``): in shift mode the
  gates' ``SE`` case value is set before the SDC is read. Rerun on route
  14's final stage in shift mode, hold passed at SS (+17.4 ps) and FF
  (+1.1 ps), where it had read -42.3 and -37.9 ps.

Each new setting was seen to stop the ECO on a bad value, on a folder of
links to route 13's swap stage::

    [ERROR FLW-1024] FLOW_ECO_SLEW_CLUSTER_SIZE is 'eight', not a count of loads.
    [ERROR FLW-1025] FLOW_ECO_SLEW_CLUSTER_CELL is 'BUFx99_ASAP7_75t_R', not a cell of the kit's libraries.
    [ERROR FLW-1032] FLOW_ECO_SLEW_CLUSTER_SLACK is 'lots', not a slack in ps.
    [ERROR FLW-1033] FLOW_ECO_SLEW_MARGIN is '-5', not a margin in ps.
    [ERROR FLW-1030] FLOW_ECO_CLOCK_GATE_FANOUT is 'half', not a count of registers.

A first start of this run at commit 2c35839 left the port nets out of
the clusters, since their drivers had less than 100 ps of setup slack;
it was stopped in its first round's hold repair, and commit 67dd70a
takes port nets whatever their slack.

4 Hold ECO
==========

The first round, on route 13's swap stage::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 485.5 ps; 167 later than 30.0 ps after it, below 7 gates.
    [INFO FLW-0960] Before hold ECO round 1, slow: hold -12.8 ps, 42 endpoints below 2.0 ps; setup -48.6 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -21.9 ps, 344 endpoints below 2.0 ps; setup 89.2 ps.
    [INFO FLW-1009] Clock ECO: gate u_fetch/_5880__clone_241 (ICGx4_ASAP7_75t_SL, now ICGx5_ASAP7_75t_SL) drives 32 registers flat, 5 buffers removed.
    [INFO FLW-1023] Clock ECO: gate u_fetch/_5880__clone_241 split into 2 gates of 16, 16 registers.
    (clones 338, 342, 396, 398 and 400: 35 registers each, split 17 and 18;
     u_fetch/_5876__clone_173: 28 registers, 3 buffers removed, split 14 and 14)
    [INFO FLW-0981] After slew sizing round 1: 148 pins over the slew limit on the estimate.
    [INFO FLW-1028] Slew clusters: 14 nets over the slew limit with more than 8 loads or on a port, 39 buffers.
    [INFO FLW-1029] After slew clusters round 1: 75 pins over the slew limit on the estimate.
    [INFO FLW-1011] Slew buffering: 36 nets over the slew limit, 65 repeaters at most 60 um apart.
    [INFO FLW-1017] After slew buffering round 1: 8 pins over the slew limit on the estimate.
    [INFO FLW-0962] Hold ECO round 1: 617 cells inserted (BUFx16f_ASAP7_75t_R 1 BUFx2_ASAP7_75t_L 51 BUFx2_ASAP7_75t_R 506 BUFx2_ASAP7_75t_SL 13 BUFx4f_ASAP7_75t_R 39 ICGx5_ASAP7_75t_SL 7), 102 cells resized.
    [INFO DRT-0199]   Number of violations = 33817.   (then 5,029, 4,109, 271, 26, 3, 3, 0)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 12.9 ps, 0 endpoints below 2.0 ps; setup -5.5 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -3.4 ps, 31 endpoints below 2.0 ps; setup 112.6 ps.

The slew steps now work against 300 ps, and 243 pins stood over it
before sizing. The clusters took three nets with more than 8 loads: the
test enable ``net40672`` (38 loads in 8 groups), ``net40680`` (29 in 4)
and ``u_crossbar/net39292`` (108 in 16), and eleven ``l1_rsp_data``
nets got a buffer toward their pin. The L1 pins lie on the north edge
over the slices, 103 um from the spine's nearest row, so those buffers
were placed at the spine's edge: on the final database
``l1_rsp_data[335]`` runs 103.6 um from its pin to its buffer, where it
ran 245.4 um to its first cell in route 14. The route of every net took
32.5 minutes.

The second round sized drivers for setup (-4.8 to +7.2 ps on the
estimate) and slew (27 cells resized in all), gave seven more
``l1_rsp_data`` nets a buffer, and put 61 hold buffers. Its route of the 191 changed nets ended with no violation
(731, 35, 27, 0), so no fallback was taken::

    [INFO FLW-0960] After hold ECO round 2, slow: hold 12.9 ps, 0 endpoints below 2.0 ps; setup 6.1 ps.
    [INFO FLW-0960] After hold ECO round 2, fast: hold 1.9 ps, 1 endpoints below 2.0 ps; setup 134.7 ps.

=========================================  ===================  ===================
Figure (flow, on each round's extraction)  Route 14             Route 15
=========================================  ===================  ===================
hold at FF after round 1                   -3.1 ps, 18 < 2 ps   -3.4 ps, 31 < 2 ps
hold at FF after round 2                   +2.0 ps, 0 < 2 ps    +1.9 ps, 1 < 2 ps
setup at SS after round 2                  +4.8 ps              +6.1 ps
hold buffers, rounds 1 and 2               508, 28              506, 61
gates driven flat, gate copies             6, 0                 7, 7
slew buffers (clusters, repeaters)         0, 45                46, 65
router violations after the ECO            0 (route of every    0 (route of the
                                           net after round 2)   changed nets)
=========================================  ===================  ===================

The first start of this run at commit 67dd70a named each cluster
buffer's net as its instance. The netlist puts both in one scope, and
the timing groups of signoff, run alone on that run's final stage, found
no parasitics for the 44 cluster nets. Commit fda2f76 names the nets
apart, and the ECO was run again from route 13's swap stage; its rounds
gave the same counts and figures.

5 Final Stage and Signoff
=========================

The final stage followed (53,395 cells without taps, 8,528.6 um2 of cell
area, 486 clock gates; route 14: 53,294 and 8,518.7 um2). The slice's
ECO, final and abstract stages reran on the new script: its LEF, latency
files and Liberty views came out byte for byte the same, its GDS was
written anew, and its signoff was repeated with ``--record`` (SIGNOFF
PASS, 27 checks). The timing groups of the top's signoff were run alone
on the final stage first (``--only timing``), and ``signoff/pending``
was brought to what they found (commit 17264de).
``signoff run signoff/rbu_top.toml -j 8 --record`` was then run in the
run's own checkout at that commit.

It ended with SIGNOFF OPEN, 26 checks passed: setup, hold, clocks, DRC
deck, LVS, routing, IR, levels and mutants pass; open: electrical (one
slice input pin 0.1 ps over its slew limit) and goals (throughput); lock,
frozen, antenna, rebuilt, faults and record are not applicable in that
checkout. Its figures were written to ``runs/signoff.csv``.

=====================================  =====================  =====================
Figure (signoff)                       Route 14               Route 15
=====================================  =====================  =====================
setup, every mode and corner           passes (+3.7 ps)       passes (+6.0 ps)
hold, both modes, every corner         passes (+0.5 ps)       passes (+2.1 ps)
port register skew, func at SS         63.2 ps, 1 over        38.5 ps, none over
port register skew, func at TT / FF    52.6 / 46.9 ps         33.5 / 31.2 ps
clock pin slew at TT (60 ps)           64.7 ps, 20 pins       39.7 ps
pins over the slew limit, SS/TT/FF     41 / 29 / 52           1 / 0 / 0
IR drop, VDD / VSS (1.5%)              1.13% / 1.16%          1.13% / 1.16%
checks passed                          25                     26
=====================================  =====================  =====================

- The latest port register at SS is ``u_fetch/port_data[420]`` at 496.3
  ps against the mean 457.8 ps, below clone 241, now an ICGx5 on 16
  registers flat.
- The one pin over the slew limit is ``u_slice_7/desc_data[173]``, 100.1
  ps at SS against the 100 ps input limit of the slice's view
  (``flow/lib/abstract.tcl``). Its net runs from a BUFx12 (SLVT) at the spine's
  edge 74.0 um to the slice's pin, 72 um of it on M3; the driver is
  already large, and the wire's resistance sets the slew.

6 Flat Timing and Targets
=========================

``make flat-sta`` ran on the final stage with the flat script of commit
2c35839:

=====================================  ====================  ====================
Figure (flat)                          Route 14              Route 15
=====================================  ====================  ====================
setup, func at SS                      -20.8 ps, 15          -14.0 ps, 37
hold, func at SS / FF                  +17.4 / +1.1 ps       +12.9 / +2.1 ps
hold, shift at SS / FF                 -42.3 / -37.9 ps      +12.9 / +2.1 ps
insertion, func at SS (590 ps)         559.1 ps              559.4 ps
skew, func at SS (100 ps)              99.8 ps               101.1 ps
=====================================  ====================  ====================

Route 14's shift-mode column is its first run, before the flat script's
change; rerun on route 14 with the change, shift-mode hold read +17.4 ps
at SS and +1.1 ps at FF.

- Every flat setup miss starts at an input port: ``ray_in1_inst[23]``
  into ``u_crossbar/u_skid_1/head_slice[2]`` (-14.0 ps), and
  ``ray_out0_ready`` into ``u_lanes/u_port_fifo_0/out_data`` (-12.8 ps),
  whose registers now hang flat on split gates and so sit earlier. Their
  input delays count from the flat mean arrival, 511.1 ps, which the
  slices' registers set; the top's own signoff counts from its own
  registers' mean, 457.8 ps, and passes them (+6.0 ps worst). The flat
  figures are late arrivals with the 5% derate, so not all of the 53.3
  ps between the two references is clock placement; how much of it is
  was not read in this run.
- The skew runs from an SRAM of slice 4 (458.2 ps) to
  ``u_fetch/column_desc[1781]`` (559.4 ps), which hangs two buffer
  levels below clone 171 on the leaf net ``clkbuf_leaf_69``. That leaf
  net now drives seven gates, among them the two halves each of clones
  241 and 173. Against route 14 the latest sink came 0.3 ps later and
  the earliest 1.0 ps earlier.

``make targets`` followed on the record run's bench logs. Every target
passes but two. The clock target fails on the same skew (101.1 ps
against 100 ps; route 14 passed at 99.8 ps), with insertion at 559.4 ps
passing. Power stays open: idle 15.3% (13.91 of 90.66 mW) and a quarter
of the rate 61.5% (55.79 mW), against 15% and 40%. Utilization 52.9%,
channels 11.952 um, SLVT 13.9% and 16.0%, gating 99.2% flat, IR at the
exact factor 2.106% (VDD) and 2.131% (VSS) against 3%, and header
latency 7 cycles pass.

7 Open
======

- One slice input over its slew limit by 0.1 ps at SS
  (``u_slice_7/desc_data[173]``). The net's 72 um on M3 set the slew; a
  rule that keeps nets to the slices' pins on M4 and above, or a
  repeater at the slice's edge, is the next step. Not tried in this run.
- Flat setup on input ports (-14.0 ps), timed from the flat mean
  arrival, and flat skew (101.1 ps against 100 ps, in ``make flat-sta``
  and the clock target) on the leaf net ``clkbuf_leaf_69``, whose gates
  below two buffer levels set the latest sink.
- Power at idle and at a quarter of the rate, unchanged by the ECO.
- Each ECO change to ``flow/lib/eco_hold.tcl`` reruns the slice's ECO,
  whose GDS is then written anew, so the slice's signoff is repeated
  before the top's.
