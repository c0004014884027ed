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
8        15,854      4,796   54           2,396
16       19,567      5,390   78           2,872
32       27,325      6,780   126          3,893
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

The drain buffer (2,803 cells), the packet unit (about 2,200) and the SRAM
port (50) do not depend on ``BINS``.

3 Reading
=========

At the planned 16 bins the slice synthesizes to 19,567 cells, 18% below the
plan's 24,000. Of the three allowed values, 32 bins (27,325) comes nearest
24,000, 3,325 above it, against 4,433 below it at 16. The swap to scan
flops adds no cells, and placement added 433 buffers at 16 bins (20,000
cells placed, section 1 of the placement record ``rbu_slice_place``).

The counts rest on the RTL as it stood at its first lint-clean synthesis,
which was still being written, so they move with it.
