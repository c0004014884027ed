=========================================
Slice Placement Run 1: Scan Enable Net
=========================================

1 Run
=====

This was the first placement of the real ``rbu_slice`` RTL, at ``BINS`` =
16, with ``make place-rbu_slice report-rbu_slice``. Synthesis was
hierarchical with inferred clock gates, the flops were swapped for scan
flops before the floorplan, and the outline came from 53% utilization.
Timing was read on the detailed placement with both corners loaded,
functional SDC, ideal clocks.

2 Results
=========

The figures below are the report's own (``flow_3_place/figures.txt``).

=========================  ==============
Figure                     Run 1
=========================  ==============
stage reached              detailed placement
cells                      19,882
scan flops / flops         5,390 / 5,390
clock gates                78
SLVT share                 16.3%
cell area                  3,282 um2
core                       125.712 x 96.660 um
utilization                50.6%
setup WNS / TNS            +55.1 ps / 0
hold WNS (ideal clocks)    -0.4 ps
density overflow           0.10
slew violations            5,390 pins
=========================  ==============

The worst path runs from the staged instance ID of the tag stage into the
ray queue, 14 cells after the flop.

::

    Startpoint: u_tag/stage_inst_q[18]$_DFFE_PP_
    Endpoint: u_ray_queue/stage_q[2]$_SDFFE_PN0P_
        11   15.0  190.3  136.7  136.7 ^ u_tag/stage_inst_q[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    1.3   15.5   25.6  225.8 ^ u_tag/_2348_/Y (XNOR2x2_ASAP7_75t_SL)
        17   12.0  133.1   66.1  469.6 ^ u_tag/_2716_/Y (NAND2x1_ASAP7_75t_SL)
                                 780.4   data arrival time
                                  55.1   slack (MET)

.. image:: rbu_slice_place_1.png

Blue boxes are flops and clock gates, green logic, orange buffers, grey
the SRAMs, white the ports and the M6 supply straps.

3 Cause and fix
===============

The scan enable reached every one of the 5,390 ``SE`` pins unbuffered.

::

    Pin                                    Limit    Slew   Slack
    u_drain_buffer/data_q[1014]$_DFFE_PP_/SE  320.00 27205.03 -26885.03 (VIOLATED)
    [INFO RSZ-0034] Found 1 slew violations.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, and ``repair_design`` leaves a constant net alone, while the
timer still reports its slew. The flow now releases the case analysis in
the hooks ahead of global placement and resizing
(``flow/lib/test_free.tcl``), so both nets are buffered like others. Run 2
carries the fix.

4 Not checked
=============

Clock tree, routing and hold were not run. The SDC then had no delays on
the scan ports, which ``check_setup`` reported and which was fixed before
run 2.
