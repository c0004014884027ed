=============================
Bench Run: Throughput Window
=============================

1 Run
=====

The sustained workload measured ``rays_per_cycle`` over 2,000 cycles once
2,000 rays had entered. To find where the start-up ends, a build of the
bench at commit 6d00f52 that also printed the ray beats and the rays taken
in each 1,000 cycles ran ``+test=workload`` for 150,000 cycles after that
point at seeds 1 to 40, with the Verilator options of ``make bench-local``.
The window chosen from those runs went into the bench at commit f027524
(comment at a8835d6) and was then run as below.

::

    make bench
    make bench-store BENCH_JOBS=2
    signoff run signoff/rbu_top.toml -j 4 --only coverage,mutants
    signoff run signoff/rbu_slice.toml -j 2 --only coverage,mutants

Seeds 1 to 100 of the new window ran on a build of the same bench that
also printed each 1,000 cycles of the window.

2 Start-up
==========

The 64 live instances of the start begin together. Each one retires after
64 rays, about 2,600 cycles at the unit's rate, so the first instances
retire in waves, and the rate swings with them. The table gives the mean
rate over the 40 seeds in each 2,000 cycles after the first 2,000 rays.
One entry has a standard error of about 0.010.

===============================  ==========
Cycles after the first 2,000     Rays/cycle
rays
===============================  ==========
0 to 2,000 (the old window)      1.608
2,000 to 4,000                   1.563
4,000 to 6,000                   1.530
6,000 to 8,000                   1.570
8,000 to 10,000                  1.552
10,000 to 12,000                 1.553
12,000 to 14,000                 1.537
20,000 to 150,000, mean          1.548
===============================  ==========

From about 8,000 cycles after the first 2,000 rays, about 14,500 rays in
all, the means stay within the seeds' noise. The window opens once 16,000
rays have entered. In the first 1,000 cycles of the old window the unit
still fills: at seed 1 it took 373 more rays in than it sent over the
window.

3 Window length
===============

Past the start-up, the rate of one seed still varies from window to
window. The table gives the standard deviation over the seeds' windows
for each length, from the same runs.

==============  ==================
Window cycles   Standard deviation
==============  ==================
2,000           0.062
5,000           0.040
10,000          0.029
20,000          0.022
40,000          0.016
==============  ==================

A window of 40,000 cycles holds one seed's figure to about 1%. Halves of
that window differ with a standard deviation of 2.0%, so a check of its two
halves would fail at random, and one of 80,000 cycles or more would double
every run that repeats the workload. The bench checks instead that the
window neither fills nor drains the unit: the rays taken in must equal the
ray beats sent to within 2% of the ray beats. With the old window at seed
1 the check fails::

    FIGURE workload_held_change 373
    BENCH FAIL cycle 4701: workload: the unit holds 373 more rays at the
    window's end than at its start, not within 2% of the 3282 sent

4 Figures
=========

The table gives the figures before and after. The new seed 1 figure is
from ``make bench`` at commit a8835d6, the spread from the seeds 1 to 100
build and the store figures from ``make bench-store``.

==============================================  ==========  ==========
Figure                                          Old window  New window
==============================================  ==========  ==========
``rays_per_cycle``, seed 1                      1.641       1.540
mean, seeds 1 to 100                            1.601       1.551
standard deviation, seeds 1 to 100              0.047       0.016
lowest, seeds 1 to 100                          1.442       1.495
rays held, change over the window, seed 1       +373        +167
rays held, largest change, seeds 1 to 200       -           1.01%
ideal store gain, seeds 1 to 200                -0.004      -0.003
IR factor 1.25 x 2.0 / ``rays_per_cycle``       1.523       1.623
quarter run, rays a cycle offered and sent      0.410,      0.385,
                                                0.406       0.383
SRAM enable fraction, all slices and busiest    0.434,      0.385,
                                                0.470       0.389
==============================================  ==========  ==========

5 Run times
===========

The table gives the wall time of the runs that repeat the workload.
Gate-level times are from a build, outside signoff, of the bench with the
synthesized slice netlist (the layout flow's ``1_2_yosys.v`` of the same
RTL) in all eight slices, its cells modelled from their Liberty functions
without delays, as signoff's gate simulation does.

=========================================  ========  ========
Run                                        Before    After
=========================================  ========  ========
signoff bench, top, ``test=workload``      0.19 s    2.08 s
signoff bench, top, ``test=quarter``       0.69 s    2.72 s
signoff bench, top, nine runs summed       2.5 s     6.6 s
signoff bench, slice, nine runs summed     2.4 s     5.4 s
signoff ``lock,design,bench``, top         84 s      71 s
signoff ``lock,design,bench``, slice       74 s      68 s
signoff coverage, top                      99 s      99 s
signoff mutants, top                       688 s     695 s
signoff coverage and mutants, slice        305 s     327 s
``make bench-local``, nine runs            3.9 s     9.4 s
gate level, ``test=workload``              1.1 s     11.2 s
gate level, ``test=quarter``               3.9 s     14.0 s
gate level, nine runs summed               21.5 s    39.7 s
``make bench-store``                       -         12 min
=========================================  ========  ========

The slice's coverage and mutants ran with two processes each, both
side by side, and the top's with four. Every mutant verdict and survivor
is the same before and after at both levels. The signoff steps of CI are
set by the bench's build and by the mutants' proofs, so they hardly move. Signoff's gate simulation runs every run on
two netlists from four starts, so each level's runs add about 2.5 minutes
of simulation at the synthesized netlist's speed. It runs only in ``make
signoff``.

6 Not run
=========

No netlist was simulated by signoff, and no power or IR run was made on the
new window, because both need a routed database. The power ratios of the
routed runs still take full load from the old window. The reference model
was not run again, and its window figures remain those of the old window.
