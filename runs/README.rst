=================
Erica-RBU Runs
=================

1 Run table
===========

Each run that decided something has a record beside this file. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty,
hold at the fast corner. Placement runs time ideal clocks, so their hold
figure is indicative only. A dash marks a figure that the stage does not
give.

================================  =========  ===================  =======  ========  ========  ========  ========  =====  ==========
Record                            Level      Stage reached        Cells    WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC    Area (um2)
================================  =========  ===================  =======  ========  ========  ========  ========  =====  ==========
``rbu_slice_place_1``             slice      detailed placement   19,882   +55.1     0         -0.4      0.10      -      3,282
``rbu_slice_place_2``             slice      detailed placement   19,987   +75.2     0         -0.4      0.10      -      3,293
``rbu_slice_place_3``             slice      detailed placement   20,000   +73.2     0         -0.5      0.10      -      3,295
================================  =========  ===================  =======  ========  ========  ========  ========  =====  ==========

Area is standard-cell area without the SRAMs. Overflow is the global
placer's final density overflow.

2 Other records
===============

The records below hold runs that are not layouts.

=====================  ==============================================================
Record                 Content
=====================  ==============================================================
``model``              reference model: queue depths and ``rays_per_cycle`` by ``BINS``
``sizing``             slice cell counts at ``BINS`` = 8, 16 and 32, and the choice
=====================  ==============================================================
