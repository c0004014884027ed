=========================================
Slice Placement Run 3: Outline and SRAMs
=========================================

1 Run
=====

Run 3 gave the slice an outline 30 um wider than high, in place of 29 um.
The top stands its slices 2 um in from the die edge, and with those
margins a 2:1 top needs width minus height of 30 um (Erica-RBU
Specification, section 5.4). The RTL was resynthesized as it stood,
still without the slice's ``age_limit`` port. The slice's abstract (LEF
and three Liberty views) was written from this placement.

2 Results
=========

The table compares runs 2 and 3.

=========================  ===============  ===============
Figure                     Run 2            Run 3
=========================  ===============  ===============
cells                      19,987           20,000
cell area                  3,293 um2        3,295 um2
core                       125.712 x 96.660 126.144 x 96.120
die                        126.792 x 97.740 127.224 x 97.200
utilization                50.7%            50.8%
setup WNS / TNS            +75.2 ps / 0     +73.2 ps / 0
hold WNS (ideal clocks)    -0.4 ps          -0.5 ps
SLVT share                 16.2%            16.2%
density overflow           0.10             0.10
=========================  ===============  ===============

Utilization is 2.2 points under 53% before the clock tree and hold
buffers, as planned by the 10% growth allowance in the outline.

.. image:: rbu_slice_place_3.png

3 Worst paths
=============

No path fails. The two families nearest the limit are listed below, with
their RTL construct.

===========================  ===========================  =====  =======  ========================================
Start                        End                          Cells  Slack    RTL construct
===========================  ===========================  =====  =======  ========================================
``u_ray_queue/pending_q``    ``u_close_queue/read_q``     17     73.2 ps  queued-write count of a bin gates the
                                                                          close queue's read request, the SRAM
                                                                          port picks read or write
                                                                          (``read_issue = read_ready && room``)
                                                                          and the read pointer advances, all in
                                                                          one cycle
``u_tag/stage_inst_q``       ``u_ray_queue/waiting_q``,   15     85.5 ps  tag match of the staged instance ID
                             ``pending_q``, ``stage_q``                   against all bins and free-bin pick,
                                                                          then the queue's accept and per-bin
                                                                          counts in the same cycle
===========================  ===========================  =====  =======  ========================================

The first family's excerpt follows.

::

    u_ray_queue/pending_q[48]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   82.0
    u_close_queue/_5034_/Y (AOI21x1_ASAP7_75t_R)                    385.9
    u_sram_port/_42_/Y (NAND2x2_ASAP7_75t_SL)                       405.8
    u_close_queue/_4840_/Y (OR3x1_ASAP7_75t_R)                      637.1
    u_close_queue/read_q[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)     761.9
                                                         73.2   slack (MET)

4 Finding and fix
=================

A new floorplan check found the SRAMs 12 nm above the core's top edge.

::

    [INFO MPL-0035] Macro u_sram_port/u_sram/g_macro\[0\].u_ram placed.
      Bounding box (0.540um, 54.672um), (17.260um, 96.672um). Orientation MY
    FAIL u_sram_port/u_sram/g_macro\[0\].u_ram flush with the top edge

``place_macro`` moves a macro so that its pins sit on the 48 nm M4 grid,
and it rounded the requested row up. The macro script now rounds down to
that grid itself, which keeps each SRAM inside the core and less than a
row below its top edge. The next run carries the fix.

5 Not checked
=============

The abstract's timing rests on placement parasitics and ideal clocks, so
the top reads its slices' port timing as an estimate. Clock tree, routing
and the shift mode were not run.
