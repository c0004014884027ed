=============================================
Slice Placement Run 4: Current RTL, Abstract
=============================================

1 Run
=====

Run 4 placed ``rbu_slice`` from the current RTL, which has the
``age_limit[14:0]`` input of the port contract (Erica-RBU Ports, Registers
and Timing, section 7) and the revised assertions. The settings were those
of run 3. Two constraint lines changed first: ``age_limit`` was not in
either slice SDC, so it would have been an unconstrained input. It now
shares the 250 ps spine budget of the reset copy in the functional SDC and
the functional port list of the shift SDC.

::

    make place-rbu_slice report-rbu_slice
    make abstract-rbu_slice

Timing was read on the detailed placement with the functional SDC, both
corners loaded, placement parasitics and ideal clocks. The scan flops, the
78 clock gates with their test enable, 5% OCV derates and 25 ps of setup
uncertainty were all in the timed netlist. ``check_setup -verbose`` printed
nothing, and the clock gates' enables were timed (worst ``ENA`` slack
+145.4 ps).

The floorplan and placement steps reported these lines.

::

    [INFO FLW-0901] Swapped 5390 flops for scan flops.
    [INFO FLW-0902] Joined 78 clock gates to scan_en | test_mode.
    [INFO FLW-0903] Cells 3265.1 um2 x 1.10, SRAMs 2809.0 um2, core 126.144 x 96.120 um at 53%.
    [INFO RSZ-0038] Inserted 309 buffers in 46 nets.
    [INFO GPL-1001] Global placement finished at iteration 1553
    [INFO GPL-1005] Routability final weighted congestion: 1.0617
    [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)

2 Results
=========

The table compares runs 3 and 4. The figures are the report's own
(``flow_3_place/figures.txt``). The placed slow-corner target was a WNS of
-44 ps or better.

=========================  ================  ================
Figure                     Run 3             Run 4
=========================  ================  ================
RTL                        no ``age_limit``  current
cells                      20,000            19,895
flops (all scan)           5,390             5,390
clock gates                78                78
cell area                  3,295 um2         3,286 um2
core                       126.144 x 96.120  126.144 x 96.120
utilization                50.8%             50.7%
setup WNS / TNS            +73.2 ps / 0      +91.9 ps / 0
hold WNS (ideal clocks)    -0.5 ps           -0.5 ps
SLVT share                 16.2%             16.3%
density overflow           0.10              0.10
slew, cap, fanout misses   0                 0
=========================  ================  ================

The outline did not change, because the cell area moved by 9 um2. The
floorplan check (``make check-floorplan``) passed every item, with the
SRAMs 36 nm below the core's top edge and the 5,390 scan flops planned on
four chains of at most 1,348.

.. image:: rbu_slice_place_4.png

Blue boxes are flops and clock gates, green logic, orange buffers, grey
the SRAMs, white the ports and the M6 supply straps.

3 Worst paths
=============

The worst endpoints fall in the same two families as in run 3. The table
gives each family's worst path, with the gates after the launching flop
and the distances from ``flow_3_place/worst_paths.txt``.

===========================  ===========================  =====  ======  ========  ========
Start                        End                          Cells  Span    Wire      Slack
===========================  ===========================  =====  ======  ========  ========
``u_ray_queue/pending_q``    ``u_close_queue/read_q``     16     10 um   23 um     +91.9 ps
``u_tag/stage_inst_q``       ``u_ray_queue/pending_q``    15     23 um   58 um     +105.0 ps
``u_tag/stage_inst_q``       ``u_ray_queue/tagged_q``     14     24 um   50 um     +111.4 ps
``u_tag/stage_inst_q``       ``u_age/older_q``            12     27 um   63 um     +125.2 ps
===========================  ===========================  =====  ======  ========  ========

Both are logic depth, not distance. The first is the read choice of the
SRAM port: a bin's queued-write count gates the close queue's read
request, the port picks read or write and the read pointer moves, all in
one cycle. The second is the one-cycle tag match and free-bin pick of the
specification, followed by the queue's accept and per-bin counts.

::

    u_ray_queue/pending_q[48]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)    82.7
    u_close_queue/_5034_/Y (AOI21x1_ASAP7_75t_R)                     376.4
    u_sram_port/_42_/Y (NAND2x2_ASAP7_75t_SL)                        396.7
    u_close_queue/_4840_/Y (OR3x1_ASAP7_75t_R)                       619.0
    u_close_queue/read_q[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)      743.6
                                                          91.9   slack (MET)

Hold at ideal clocks misses by 0.5 ps on ``desc_data`` inputs, whose
``-min`` input delay is 0. The clock tree and hold repair are still to
come.

4 Abstract
==========

The abstract was written from this placement (``ABSTRACT_STAGE`` =
``3_place``): ``rbu_slice.lef`` (127.224 x 97.2 um) and one Liberty view a
corner, each in an OpenROAD session that loaded only that corner's
libraries. The SDC was read with ``FLOW_VIEWS`` set, so the data inputs kept
their driving cell and the clock had none. The clock to
``out_valid`` arc, for example, starts at 113 ps (slow), 77 ps (typical)
and 57 ps (fast).

The slice's ``clk`` pin loads 481 fF in the views, since the clock has no
tree yet, so the top sees an unbuffered clock load until the slice is
rebuilt after its clock tree.

5 Not checked
=============

The clock tree, routing and the shift mode were not run. The abstract's
timing rests on placement parasitics and ideal clocks, so every top figure
that uses it is an estimate.
