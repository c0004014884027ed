==========================================
Top Placement Run 3: Port Buffers, Repair
==========================================

1 Run
=====

Run 3 placed the top with the two fixes of run 2, on the abstract of slice
run 5. The port buffers go to their pins after global placement, and
after detailed placement the nets are repaired again with a 10% margin
and the new buffers legalized.

::

    [INFO FLW-0909] Moved 1741 port buffers to their pins.
    [INFO RSZ-0034] Found 182 slew violations.          (resizing)
    [INFO RSZ-0038] Inserted 291 buffers in 182 nets.
    [INFO RSZ-0034] Found 107 slew violations.          (after legalization)
    [INFO RSZ-0038] Inserted 118 buffers in 106 nets.
    [INFO FLW-0012] Placement violations .

The north and south pins have no rows under them, so their buffers were
legalized into the spine edge nearest their pins.

2 Results
=========

The table compares runs 2 and 3, both at detailed placement.

=========================  =====================  =====================
Figure                     Run 2                  Run 3
=========================  =====================  =====================
cells                      38,721                 38,479
cell area                  6,293 um2              6,297 um2
SLVT share                 17.0%                  14.5%
setup WNS / TNS            -8.4 ps / -21.4 ps     -19.4 ps / -94.6 ps
failing endpoints          5                      9
hold WNS (ideal clocks)    +0.8 ps                +0.9 ps
slew violations            7                      1 (0.12 ps)
density overflow           0.10                   0.10
global placement time      20.7 min               21.5 min
=========================  =====================  =====================

The slew repair worked. The WNS moved by 11 ps within the target of -44
ps, on the same ``l1_rsp_valid`` paths as in run 2, now led by the next
``l1_rsp_ready``.

::

    slack_ps cells span_um wire_um  start -> end
       -19.4     9   135.9   158.4  l1_rsp_valid -> u_fetch/l1_rsp_ready$_SDFF_PN0_/D
       -17.4     9   141.2   151.4  l1_rsp_valid -> u_fetch/u_tracker/count[4]$_SDFFE_PN0P_/D
       -11.6     8   161.9   167.6  l1_rsp_valid -> u_fetch/u_tracker/after_head[1]$_DFF_P_/D

.. image:: rbu_top_place_3.png

The port buffers stand at the west and east edges. Supply straps are left
out of this picture.

3 Finding
=========

The floorplan check failed on the supply pins, which the power grid had
made on M1, M2, M6 and M8 as well as M9.

::

    FAIL supply pins on M9 {VDD M8} {VDD M8} {VDD M8} {VDD M8} {VDD M8}

The core was the whole die, so the rails and straps reached its edge. The
core is now inset by the slices' 2.16 um margin, and the next run carries
the change.

4 Not checked
=============

The slices' views come from a placement without a clock tree, so every
figure here is an estimate. The clock tree, routing and the shift mode
were not run.
