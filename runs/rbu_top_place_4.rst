==============================================
Top Placement Run 4: Slice Views, Setup Repair
==============================================

1 Run
=====

Run 4 placed the top with run 3's settings, in a variant of its own, on
the views of a slice placement that matched slice run 5 exactly (same
database). Two changes came first. The slice's timing views had their
clock tree paths zeroed, and after legalization the top ran one round of
setup repair.

::

    make place-rbu_slice abstract-rbu_slice VARIANT=views
    make place-rbu_top report-rbu_top VARIANT=views SLICE_VARIANT=views

2 Finding: slice outputs arrived before the clock
=================================================

The worst paths of runs 2 and 3 were all L1 input paths, and none started
at a slice, although close, packet and descriptor signals cross up to
300 um of spine into the arbiters at its centre. A slice output path of
run 2 showed why.

::

     0.0    0.0 ^ u_slice_0/clk (rbu_slice)
  -880.2 -880.2 v u_slice_0/close_valid (rbu_slice)
  ...
          -133.5   data arrival time
           968.8   slack (MET)

The view's clock to ``close_valid`` arc is 168 ps, but the view also gave
the clock pin a ``max_clock_tree_path`` of 1,057 ps (808 ps falling). The
slice has no clock tree yet, so each clock gate drives hundreds of flops,
and ``write_timing_model`` counted that delay as the block's insertion.
With ideal clocks the top took it off every output arc, so every slice
output path read about 1 ns of false slack. The abstract script now sets
both clock tree path values to zero while the views come from a stage
before the clock tree (``flow/lib/abstract.tcl``).

The table below gives the worst path of each family on run 2's database,
timed with the views as written and with the tree paths zeroed. Span is
the straight distance from the slice pin to the endpoint.

=====================================================  ======  =====  ===========  ==========
Family                                                 Span    Cells  As written   Zeroed
=====================================================  ======  =====  ===========  ==========
``u_slice_0/pkt_valid`` to ``u_lanes/next_rays``       273 um  14     +921.6 ps    -135.4 ps
``u_slice_4/close_valid`` to ``u_fetch/closes_held``   302 um  16     +937.3 ps    -119.7 ps
``u_slice_0/close_valid`` to ``u_fetch/closes_held``   270 um  16     +968.8 ps    -88.2 ps
``u_slice_0/out_data`` to ``u_lanes/merge_beat``       280 um  3      +1,344.8 ps  +287.8 ps
``u_slice_0/desc_ready`` to ``u_fetch/ready_seen``     212 um  2      +1,494.1 ps  +437.1 ps
=====================================================  ======  =====  ===========  ==========

With those paths seen, timing-driven placement pulled the packet and close
arbiters between the columns, and they closed on run 4.

3 Results
=========

The table compares runs 3 and 4 at detailed placement. Run 3's figures
rest on the views as written, so its slice output paths were not timed in
effect.

=========================  =====================  =====================
Figure                     Run 3                  Run 4
=========================  =====================  =====================
slice views                tree path 1,057 ps     tree path 0
cells                      38,479                 38,586
cell area                  6,297 um2              6,312 um2
utilization (with slices)  -                      69.8%
SLVT share                 14.5%                  14.5%
setup WNS / TNS            -19.4 ps / -94.6 ps    +2.0 ps / 0
hold WNS (ideal clocks)    +0.9 ps                +0.9 ps
slew, cap, fanout misses   1                      0
density overflow           0.10                   0.10
tiles over capacity        -                      33.4%
global placement time      21.5 min               21.4 min
=========================  =====================  =====================

Before the setup repair run 4 stood at -23.1 ps (TNS -124.2 ps over 30
endpoints), all on the L1 inputs. One round of ``repair_timing -setup``
after legalization cleared them.

::

    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    [INFO FLW-0012] Placement violations .

.. image:: rbu_top_place_4.png

Blue boxes are flops, green logic, orange buffers and grey the slices.
The input stage is at the west end, the column descriptor registers along
the spine's upper edge and the lane merge registers and port FIFOs in its
lower half, east of the centre. The thin vertical lines are tap columns.

4 Worst paths
=============

The table gives the worst path of each family that comes within 40 ps of
failing, from ``flow_3_place/worst_paths.txt``.

===================  ===================================  =====  ======  =======
Start                End                                  Cells  Span    Slack
===================  ===================================  =====  ======  =======
``l1_rsp_valid``     ``u_fetch/u_tracker/after_head``     8      163 um  +2.0 ps
``l1_req_ready``     ``u_fetch/u_close_queue/stored``     8      171 um  +6.8 ps
``l1_req_ready``     ``u_fetch/u_tracker/count``          9      148 um  +16.0 ps
``u_slice_3``        ``u_lanes/next_rays``                15     250 um  +23.4 ps
``u_slice_0``        ``u_fetch/close_mask``               15     277 um  +24.8 ps
``u_slice_0``        ``u_fetch/closes_held``              16     277 um  +34.0 ps
===================  ===================================  =====  ======  =======

Both kinds come from the RTL.

- The L1 paths are run 2's: the response handshake pops the in-order
  tracker in the same cycle, and the request ready moves the close queue,
  after the port's 480 ps budget and a 150 um crossing of an upper slice.
- The packet and close paths use the slices' ``pkt_valid`` and
  ``close_valid`` flops directly in the round-robin arbiters
  (``rbu_lanes``, ``rbu_fetch``). The grant picks the packet length
  ``pkt_rays[pick_index]`` or updates the close mask and count in the
  same cycle. The slice SDC gives the top 250 ps after each slice output
  for the wire and a flop's setup. These paths use about 670 ps there.

::

  147.3  147.3 v u_slice_0/pkt_valid (rbu_slice)
   90.4  278.4 v u_lanes/place18556/Y (BUFx6f_ASAP7_75t_L)
   89.8  368.2 v u_lanes/_8671_/Y (AND2x2_ASAP7_75t_R)
   66.7  621.9 v u_lanes/u_pick_0/_67_/Y (AO32x2_ASAP7_75t_R)
   22.2  817.3 v u_lanes/_8561_/Y (AO21x1_ASAP7_75t_SL)
         817.3   data arrival time
          23.7   slack (MET)

The other long crossings hold more margin at placement: the west input
stage to the east bus stage (283 um, 3 cells) +437 ps, a west merge
register to port FIFO 0 (255 um, 4 cells) +376 ps and the L1 port
register to a column descriptor register (232 um, 3 cells) +477 ps, all
read on run 2's database.

5 Not checked
=============

Run 4 ran in its own variant, so the base database was not changed by it.
The slices' views come from a placement without a clock tree, so every
figure here is an estimate, and the far-slice paths keep under 35 ps of
margin before the trees and routing. The clock tree, routing, the shift
mode and the floorplan check were not run on this database.
