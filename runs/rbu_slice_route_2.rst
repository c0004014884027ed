=========================================
Slice Route Run 2: Hold Margin and Straps
=========================================

1 Run
=====

Run 2 repeated ``rbu_slice`` from placement with the two fixes that run 1
called for (record ``rbu_slice_route_1``):

- Hold is repaired at global route with a margin of 10 ps
  (``flow/rbu_slice/route.mk``). Run 1 repaired to zero slack on the
  router's estimate, and the extracted wires came out 5 ps faster at FF;
  flat timing across the hierarchy also reads a block's hold a few ps
  worse than the block alone.
- Each SRAM clock buffer (BUFx12) sits on the M5 supply strap nearest its
  SRAM's clock pin, outside the macros' 2 um halos
  (``flow/lib/clock_repair.tcl``). In run 1 it sat at the pin, at the end
  of a 15 um row between two SRAMs, and its current ran 4 um along the
  thin M1 and M2 rails to the next strap: 4.4 mV of the 4.4 mV worst drop.

::

    make final-rbu_slice abstract-rbu_slice
    signoff run signoff/rbu_slice.toml -j 4 --record

A first try from the tree stage kept the chain net names with the scan
port's brackets from run 1's placement database, which leave the chain
ends without parasitics, so the run began again at placement, where the
chains are stitched with the names without brackets.

::

    [INFO FLW-0915] u_sram_port/u_sram/g_macro\[2\].u_ram clocked from delaynet_19_clk by flow_sram_clock_buffer_2.
    [INFO RSZ-0046] Found 4375 endpoints with hold violations.      (global route, 10 ps margin)
    [INFO RSZ-0032] Inserted 3802 hold buffers.
    Design area 6758 um^2 56% utilization.
    [INFO DRT-0199]   Number of violations = 10154.   (then 1529, 1437, 108, 4, 3, 0)

Detailed routing took 43 minutes on 8 threads.

2 Results
=========

The figures come from the signoff run (SS for setup, FF for hold,
extracted parasitics) and the flow's report of ``6_final``.

==============================  ====================  ====================
Figure                          Run 1                 Run 2
==============================  ====================  ====================
placed cells (no fill or taps)  22,879                26,443
cell area                       3,636 um2             3,895 um2
utilization                     53.6%                 55.7%
SLVT share                      15.1%                 13.1%
setup WNS / TNS (SS)            +7.0 ps / 0           -7.2 ps / -7.2 ps
hold WNS (FF)                   -5.1 ps, 172 ends     +3.6 ps
clock latency (mean, SS)        241 ps                242 ps
clock skew                      54 ps                 53 ps
clock pin slew                  26.8 ps               25.9 ps
router violations               0                     0
power (workload)                15.24 mW              15.30 mW
static IR drop                  0.63% / 0.61%         0.25% VDD / 0.28% VSS
signoff                         slack, ir fail        slack fails (setup)
==============================  ====================  ====================

::

    FAIL  slack        35 of 37 items passed, 674 s
            fail setup/func/SS: -0.007226 ns (at least 0), u_close_queue/packet_q[1]$_SDFFE_PN0P_/QN to u_close_queue/next_inst[22]$_DFFE_PP_/D; 1 of 11154 endpoints miss, by 0.007226 ns in all
    FAIL  ir           2 of 3 items passed, 883 s
            drop/VDD: 0.25157 % (at most 0.5), 1.76 mV at input498 (30.591, 2.97)
            drop/VSS: 0.279 % (at most 0.5), 1.95 mV at clkbuf_2_0__f_clk_regs (45.792, 25.38)

The other two failing items were run 1's pending rows for hold and IR,
which no longer fail; the rows were removed.

.. image:: rbu_slice_route_2.png

3 Diagnosis
===========

The one setup miss is launched 57 ps after it is captured (271.5 against
214.5 ps of clock network delay) and passes a BUFx5 that drives 44 loads
(191 ps). Run 1 met it by 7.0 ps; the 3,802 hold buffers and the longer
wires they brought took that margin. Upsizing or splitting that buffer by
an ECO on the routed database, or less skew between the close queue's
registers, are the next steps.

The hold margin cost 3,564 cells and 2.1 points of utilization, against
the 53% planned for the partition.
