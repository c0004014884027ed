=======================================
Top Placement Run 2: First Placed Top
=======================================

1 Run
=====

Run 2 repeated run 1 with one empty row beside each slice row. Global
placement took 20 minutes, most of it in 13 routability passes.

::

    [INFO GPL-1012] Total routability artificial inflation: 1933.03 (+32.51%)
    [INFO GPL-1001] Global placement finished at iteration 5377
    [INFO RSZ-0038] Inserted 6168 buffers in 3806 nets.
    [INFO FLW-0012] Placement violations .

2 Results
=========

The table compares the two runs. Run 1's timing is from resizing, run 2's
from detailed placement. The target was a WNS of -44 ps or better at the
slow corner.

=========================  =====================  =====================
Figure                     Run 1                  Run 2
=========================  =====================  =====================
stage reached              resizing               detailed placement
cells                      38,367                 38,721
cell area                  6,267 um2              6,293 um2
setup WNS / TNS            -17.9 ps / -134.7 ps   -8.4 ps / -21.4 ps
failing endpoints          -                      5
hold WNS (ideal clocks)    +0.8 ps                +0.8 ps
slew violations            -                      7
density overflow           0.10                   0.10
tiles over capacity        34.5%                  33.3%
=========================  =====================  =====================

The placer's congestion estimate counts every tile over a slice, where
only M7 is free, so its share says little about the spine. Routing will
tell.

.. image:: rbu_top_place_2.png

The input stage sits at the west end, the lanes to the east and the fetch
unit at the spine centre. The M9 straps are drawn, the lower grid is not.

3 Worst paths
=============

Every failing endpoint starts at the L1 response input and ends in the
fetch unit's in-order tracker.

=====  ==========================================  =====  ======  ======
Slack  End                                         Cells  Span    Wire
=====  ==========================================  =====  ======  ======
-8.4   ``u_fetch/u_tracker/after_head[1]``         8      158 um  160 um
-6.5   ``u_fetch/u_tracker/count[0]``              8      148 um  150 um
-3.4   ``u_fetch/l1_rsp_ready``                    10     134 um  152 um
-1.8   ``u_fetch/u_tracker/count[4]``              9      141 um  148 um
-1.3   ``u_fetch/u_tracker/after_head[2]``         9      150 um  167 um
=====  ==========================================  =====  ======  ======

The L1 pins are on the north edge over the middle channel, and the
tracker is at the spine centre, 150 um away across an upper slice. In the
RTL the handshake ``l1_rsp_valid && l1_rsp_ready`` pops the tracker in the
same cycle: the raw input moves the count, the read pointer and the next
two head entries, and the next ``l1_rsp_ready``. Of the 888.88 ps period
the port's budget takes 480 ps, the 23 fF wire from the pin to the input
buffer in the spine and that buffer 120 ps, and the 8 to 10 gates the rest.

::

    480.0  480.0 v input external delay
     69.3  549.3 v l1_rsp_valid (in)                              23.1 fF
     50.7  600.0 v input466/Y (BUFx2_ASAP7_75t_L)
     28.7  628.6 ^ u_fetch/_3457_/Y (NAND2x1_ASAP7_75t_R)
     ...
     35.6  848.6 v u_fetch/u_tracker/_0823_/Y (AO221x2_ASAP7_75t_SL)
    -23.6  840.3   library setup time
                    -8.4   slack (VIOLATED)

4 Findings and fixes
====================

The 7 slew violations are on long spine wires that legalization made
longer, up to 353 ps against 320. Two of them drive a slice's
``ray_data`` pin 130 um away, whose capacitance in the abstract is 14.6 fF:
the slice's input buffer stood far from its pin, and the pin wire went
into the view. Two fixes follow, and the next runs carry them.

- Every port buffer is moved to the core edge at its pin after global
  placement (``flow/lib/port_buffers.tcl``), at both levels.
- At the top, ``repair_design`` runs again after detailed placement, with
  a 10% margin, and the new buffers are legalized
  (``flow/lib/legalized.tcl``). On this run's database it left 2 of the 7
  violations, each under 2 ps.

The ``l1_rsp_valid`` paths are in the RTL and stay as they are.

5 Not checked
=============

The slices' views come from a placement without a clock tree, and their
clock pin loads 481 fF, so every top figure here is an estimate. The clock
tree, routing and the shift mode were not run.
