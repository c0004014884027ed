=================================
Slice Sizing Run: Cells by BINS
=================================

1 Run
=====

The slice was synthesized three times from the same RTL, once for each
allowed bin count. Each run read a run-time copy of ``rbu_pkg.sv`` under
``build/flow/package/`` in which only ``BINS`` differs, so the committed
package stayed at 16. The flow was the project's synthesis script
(hierarchical, inferred clock gates, ``DFFHQx4`` barred, ``LVT RVT SLVT``,
worst-case Liberty), run as below.

::

    make synth-rbu_slice
    make synth-rbu_slice BINS=8  VARIANT=bins8
    make synth-rbu_slice BINS=32 VARIANT=bins32

2 Results
=========

The counts are Yosys's own (``synth_stat.txt``, design hierarchy), for
the synthesized netlist before the scan swap. Cells include the 4 SRAM
macros. Standard-cell area leaves out the SRAMs' Liberty area of 4 x 688
um2.

=======  ==========  ======  ===========  ======================
BINS     Cells       Flops   Clock gates  Std-cell area (um2)
=======  ==========  ======  ===========  ======================
8        15,853      4,796   54           2,396
16       19,566      5,390   78           2,872
32       27,324      6,780   126          3,892
=======  ==========  ======  ===========  ======================

The units that grow with ``BINS`` are shown below (cells with their
submodules).

=======  =========  ============  ==========  =====================
BINS     Tag stage  Close queue   Age         Ray queue
=======  =========  ============  ==========  =====================
8        1,366      1,363         754         7,304
16       2,671      2,720         1,588       7,490
32       5,326      4,911         3,950       7,995
=======  =========  ============  ==========  =====================

The drain buffer (2,803 cells) and the SRAM port (50) do not depend on
``BINS``, and the packet unit moves little (2,205, 2,236 and 2,281 cells).

3 Reading
=========

At the planned 16 bins the slice synthesizes to 19,566 cells, 18% below the
plan's 24,000. Of the three allowed values, 32 bins (27,324) comes nearest
24,000, 3,324 above it, against 4,434 below it at 16. The swap to scan
flops adds no cells, and placement brought the slice to 19,895 cells at 16
bins (placement record ``rbu_slice_place_4``).

The counts were taken again on the RTL with the slice's ``age_limit`` port.
Each moved by one cell from the first synthesis, and the flop, clock gate
and area figures did not move.

4 Decision
==========

``BINS`` stays at 16. The count rule alone, nearest to 24,000 cells, would
pick 32, but that value breaks the chain plan and lowers the throughput.
The table below compares the two sizes. The throughput figures are the
lowest ones of the reference model record (section 6), for both queue
arrangements that it models.

=======================================  =========  =========  =========
Figure                                   16 bins    32 bins    Limit
=======================================  =========  =========  =========
slice flops                              5,390      6,780      6,000
flops per scan chain (4 chains)          1,348      1,695      1,500
lowest ``rays_per_cycle``, queues apart  1.577      1.487      -
lowest ``rays_per_cycle``, shared queue  1.591      1.538      -
=======================================  =========  =========  =========

Each slice has four scan chains of at most 1,500 flops, so it can hold
6,000 flops, and 32 bins gives 6,780. The model's lowest figure falls to
1.49 rays a cycle at 32 bins, and it is lower than at 16 bins with either
queue arrangement. Of the allowed values, 16 is the nearest to the count
rule's choice that keeps the chain limit and the throughput, and it is the
planned value. The slice then stays 18% below the plan's cell estimate.
