===========================
Erica-RBU Integration Notes
===========================

1 Deliverables
==============

Erica-RBU is delivered as the hardened top level ``rbu_top``, which holds
eight copies of the hardened partition ``rbu_slice`` and 32
``fakeram_256x64`` SRAM macros of the ASAP7 kit. Its ports, registers and
their timing are given in Erica-RBU Ports, Registers and Timing, and its
design, floorplan and clocking in Erica-RBU Specification. The views below
are delivered for each level, built from its routed database.

==============  ==============================  ==========================
View            ``rbu_top``                     ``rbu_slice``
==============  ==============================  ==========================
GDS             flat, slices and SRAMs merged   own layout
LEF             abstract of the die             abstract of the partition
Liberty         timing model, slow and fast     timing model, slow and fast
netlist         Verilog, slices as instances    Verilog
SPEF            top nets                        slice nets
SDC             modes ``func`` and ``shift``    modes ``func`` and ``shift``
==============  ==============================  ==========================

The Liberty views are written from an SDC without the clock port's driving
cell, one corner per session, because the timing model would otherwise
count that cell into every arc. The kit models the SRAM macro at one
typical corner only (0.7 V, 25 C), so every timing and power figure that
includes an SRAM is an estimate.

2 Outline and pins
==================

The die is a 2:1 rectangle of 548 x 274 um (estimate until the RTL is
frozen, Erica-RBU Specification, section 5.4). Each interface has its pins
on one edge, as given below.

=====================  =====  =============  ===================================
Interface              Edge   Layers         Position
=====================  =====  =============  ===================================
ray inputs             west   M4, M6         within the 76 um spine band
ray outputs            east   M4, M6         within the 76 um spine band
L1                     north  M7             centred on the die
register port, test    south  M7             centred on the die
clocks and resets      south  M7             centred on the die
=====================  =====  =============  ===================================

The block routes its signals on M1 to M7 and its power on M8 and M9, so no
wire of the chip crosses it.

3 Clocks and resets
===================

The block has two clocks, asynchronous to each other. Both enter on the
south edge at the centre.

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
theirs.

Both resets, ``rst_n`` and ``rst_reg_n``, are asserted low and may change
at any time, because each is synchronized inside the block. Their minimum
lengths are given in Erica-RBU Ports, Registers and Timing, section 6.3.
The L1 and the traversal units on the output ports must be reset with
``rst_n``, so that no response or packet crosses a core reset. In mode
``shift``, ``test_mode`` bypasses both reset synchronizers.

4 Port timing
=============

Every output of the block comes from a flip-flop. The port budgets below
apply in mode ``func``, and each counts from the mean clock arrival at the
block's registers.

=====================  ==============  ===============  =====================
Ports                  Clock           Input delay      Output delay
=====================  ==============  ===============  =====================
``ray_in*``            ``clk``         400 ps           400 ps
``ray_out*``           ``clk``         355 ps           355 ps
``l1_*``               ``clk``         480 ps           480 ps
``reg_*``              ``clk_reg``     2.5 ns (50%)     2.5 ns (50%)
=====================  ==============  ===============  =====================

Every port is taken as driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF. The scan ports are timed in mode ``shift`` only.

5 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. They are fed
from bumps at 50 um pitch for each rail on M9, about 50 bumps per rail
over the die (estimate). The block's M9 and M8 straps join the slices'
M6 straps, so the slices need no connection of their own.

The static IR drop inside the block, from the bumps to every cell, and its
share between the levels are given in Erica-RBU Specification, section 6.
The drop in the chip's bumps and package comes on top of it.

6 Scan
======

The block has 40 scan chains, numbered as given in Erica-RBU Ports,
Registers and Timing, section 3.6. They shift at 100 MHz with ``scan_en``
and ``test_mode`` high, both clocks running at the shift period. Each chain
stays inside one clock domain and holds at most 1,500 flip-flops
(Erica-RBU Specification, section 7). The reset synchronizers are not on
any chain.

7 Estimates
===========

The figures below rest on estimates and are replaced by the measured ones
at sign-off.

- the die and slice outlines, from the kit's mean cell area
- cell and flip-flop counts, and the scan chain lengths
- the number of bumps per rail
- the IR drop, because the SRAM power is taken as 4 mW times the
  testbench's enable fraction
- the expected ``rays_per_cycle``, which comes from the reference model
  until the testbench measures it
- every timing and power figure that includes an SRAM, because the macro
  has only a typical model
