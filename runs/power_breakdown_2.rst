=====================================================
Power Breakdown Run 2: the Release Run at Three Loads
=====================================================

1 Run
=====

The power runs of the release run (``make targets`` in ``make signoff``,
record ``release_1``) were broken down by unit and class with their own
activity, with the script of ``make targets-power-breakdown`` on that
run's folders::

    python3 scripts/targets/power_breakdown.py OUT build/targets/power   # commit 81d9483

The figures are standard-cell power at the typical corner in mW, flat over
the top and eight slices. The SRAM column of the script is an estimate
(4 mW a macro times the bench's enable fraction) and is left out here.

2 Results
=========

The table compares the release run with Top Route Run 5 and Slice Route
Run 3 (Power Breakdown Run 1).

=================================  ==========================  ==========================
Flat standard cells (mW)           Run 1 (route 5)             Release run (route 7)
=================================  ==========================  ==========================
idle                               6.817                       13.930
quarter rate                       36.249                      55.745
full load                          71.340                      90.453
idle / full load                   9.6%                        15.4%
quarter rate / full load           50.8%                       61.6%
=================================  ==========================  ==========================

The lines that do not follow the ray rate are below, idle, quarter rate
and full load in mW, then quarter rate over full load::

    rbu_top   clock root                   5.653     5.677     5.725    0.99
    rbu_top   u_crossbar/u_skid_*          4.203     4.228     3.522    1.20
    rbu_top   u_fetch                      0.993     5.426     1.332    4.07
    rbu_top   clock tree                   8.763    12.062    17.648    0.68
    rbu_slice clock root                   0.003     1.170     1.176    1.00
    rbu_slice u_age                        0.006     0.419     0.414    1.01
    rbu_slice clock tree                   0.008     2.986     3.431    0.87
    flat      clock tree                   8.828    35.952    45.095    0.80

3 Diagnosis
===========

The idle ratio rose from 9.6% to 15.4% at the top alone. The top's clock
root, its tree from the clock port to every clock gate and group buffer of
its own registers, draws 5.65 mW at every load against 1.47 mW in route 5.
Since the cloned gates of Top Clock Tree Run 2, that tree reaches 464
SLVT clock gates (ICGx4) and 50 group buffers through 332 BUFx12 tree
buffers, and every one of them toggles in every cycle, whether its gate is
open or not. The input skid registers draw 4.20 mW at idle, more than at
full load (3.52 mW), against 2.31 mW in route 5: the bench drives random
data on a ray input whose valid is low, the skid head loads in every cycle
in which its port is ready, and the hold buffers on the ray inputs carry
that data. The fetch unit draws 5.43 mW at a quarter of the rate against
1.33 mW at full load (2.18 and 1.16 mW in run 1). Its cause was not
traced in this run.

At a quarter of the rate the slices decide the ratio, as in run 1: each
slice's root gate is open while any bin ages, so its tree draws 2.99 mW
against 3.43 mW at full load, 23.9 mW of the 55.7 mW in all eight.

4 Open
======

Idle and quarter-rate power stay open (15.4% against 15%, 61.6% against
40%). The changes below are not made; each needs a new layout of the
level it touches.

- The top's clock root: fewer and larger gate groups near the spine, or a
  gate ahead of each group of clones, so that an idle unit stops the tree
  below the trunk. The clones were made for the top's insertion delay and
  skew, so this is a trade against item 1 of the clock budget.
- The ray inputs: a requirement in Erica-RBU Ports, Registers and Timing
  that a neighbour holds its data while valid is low would let the bench
  drive it so; or the skid head's data could be ANDed with its valid at
  the port, which adds one gate level to a path that the port path check
  allows five.
- The slices: the age tick of run 1, section 5, and the four ungated
  flip-flop groups of run 1, section 4, whose RTL change is still held
  back.
