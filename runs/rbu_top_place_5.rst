=========================================
Top Placement Run 5: Base with Core Inset
=========================================

1 Run
=====

Run 5 placed the base top with every change of runs 3 and 4: port buffers
at their pins, net and setup repair after legalization, slice views with
the clock tree paths zeroed, and the core inset of run 3's finding. The
slice was placed again first, since the placement settings' hash had
changed, and gave slice run 5's database and the views of run 4.

::

    make place-rbu_top report-rbu_top

The inset first stopped the macro placement of an earlier attempt, because
the floorplan rounded the core's width down to whole sites and cut it
short of the eastern slices.

::

    [ERROR MPL-0034] Cannot place u_slice_3 at (419.832, 175.5) (547.056, 272.7),
      outside of the core (2.16, 2.16) (547.02, 272.7).

The slices and channels are now rounded up to whole sites before the
margins are added, so the die grew by 18 nm and the core reaches
547.074 um.

::

    [INFO FLW-0908] Slice 127.224 x 97.200 um, top 549.234 x 274.860 um (1.998:1), spine 76.14 um.
    [INFO GPL-1001] Global placement finished at iteration 4216
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO FLW-0012] Placement violations .

2 Results
=========

The table compares runs 4 and 5 at detailed placement. The target was a
WNS of -44 ps or better at the slow corner.

=========================  =====================  =====================
Figure                     Run 4                  Run 5
=========================  =====================  =====================
variant                    own                    base
core                       549.180 x 274.860 um   544.914 x 270.540 um
cells                      38,586                 38,317
cell area                  6,312 um2              6,290 um2
utilization (with slices)  69.8%                  71.4%
SLVT share                 14.5%                  15.5%
setup WNS / TNS            +2.0 ps / 0            -1.2 ps / -4.0 ps
failing endpoints          0                      4
hold WNS (ideal clocks)    +0.9 ps                +1.4 ps
slew, cap, fanout misses   0                      0
density overflow           0.10                   0.10
tiles over capacity        33.4%                  30.8%
global placement time      21.4 min               17.7 min
=========================  =====================  =====================

The floorplan check passed every item on this database, with only M9
supply pins (22 for each rail), the slices R0 above and MX below the
spine, and the top's 9,680 ``clk`` and 456 ``clk_reg`` scan flops planned
on 7 and 1 chains of at most 1,383.

.. image:: rbu_top_place_5.png

Blue boxes are flops, green logic, orange buffers and grey the slices.
The input stage is at the west end and the port FIFOs east of the centre.
The fetch unit and the column descriptor registers fill the middle of the
spine, and the thin vertical lines are tap columns.

3 Worst paths
=============

The four failing endpoints are the packet length register of lane 0,
reached from the most eastern upper slice. The other families follow.

===================  ===================================  =====  ======  =======
Start                End                                  Cells  Span    Slack
===================  ===================================  =====  ======  =======
``u_slice_3``        ``u_lanes/next_rays``                19     285 um  -1.2 ps
``l1_rsp_valid``     ``u_fetch/u_tracker/after_head``     10     124 um  +12.5 ps
``u_slice_4``        ``u_fetch/closes_held``              16     304 um  +16.9 ps
``u_slice_4``        ``u_fetch/close_mask``               15     310 um  +18.5 ps
``l1_req_ready``     ``u_fetch/u_tracker/count``          9      124 um  +20.4 ps
``u_slice_3``        ``u_lanes/granted``                  19     301 um  +22.7 ps
===================  ===================================  =====  ======  =======

The worst path spends 160 ps in the slice, 220 ps crossing from column 3 to
the lane arbiters near the centre, 265 ps in the round-robin pick and 197
ps selecting ``pkt_rays[pick_index]`` into ``next_rays``.

::

  160.3  160.3 v u_slice_3/pkt_valid (rbu_slice)
   77.0  303.7 v u_lanes/place18496/Y (BUFx10_ASAP7_75t_SL)
   75.8  379.5 v u_lanes/_8683_/Y (AND2x2_ASAP7_75t_R)
   73.2  644.7 v u_lanes/u_pick_0/_67_/Y (AO32x2_ASAP7_75t_R)
   25.1  841.9 v u_lanes/_9029_/Y (AO21x1_ASAP7_75t_SL)
         841.9   data arrival time
          -1.2   slack (VIOLATED)

This is the RTL construct of run 4: ``pkt_valid`` and ``close_valid`` of
every slice enter the round-robin arbiters in ``rbu_lanes`` and
``rbu_fetch`` without a register, and the grant selects the packet length
or updates the close mask and count in the same cycle. The slice SDC
leaves the top 250 ps after each slice output for the wire and a flop's
setup, and these paths take about 680 ps. The setup repair brought the
endpoints to +1.5 ps in its own estimate, and the final legalization took
that back. Placement cannot shorten the crossing, since the arbiters
serve both ends of the spine and already stand between the columns.

4 Not checked
=============

The slices' views come from a placement without a clock tree, so every
figure here is an estimate, and the packet and close paths have no margin
left for the clock trees and routing. The clock tree, routing and the
shift mode were not run.
