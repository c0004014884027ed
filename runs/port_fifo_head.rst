=======================================
Port FIFO Head Run: Ready off the Gate
=======================================

1 Finding
=========

The routed top of the release run (record ``release_1``) missed setup at
SS on the path that design review row 20 had left open. ``ray_out0_ready``
arrives 355 ps into the 888.88 ps period and passed the pop and the head
load of ``rtl/top/rbu_fifo.sv`` into the enable of a clone of the head
register's clock gate::

    [WARNING FLW-0941] No cell left to swap on the path to u_lanes/u_port_fifo_0/_4230__clone_331/ENA (-94.7 ps).

The signoff run of that top gave -57.8 ps on 9 endpoints, all on this
path. A gate's enable is due before a flip-flop's data because the gate's
clock arrives earlier, and the cloned gates sit in front of 256 head
flip-flops each.

2 Fix
=====

Commit ced69c6 clocks the head register whenever the store holds a beat or
a beat arrives (``~store_empty | in_valid``). ``ray_outN_ready`` now acts
only through ``head_free`` on a one-hot AND-OR ahead of the flip-flops,
which takes the incoming beat, the store's head or the held beat. The old
load, ``head_free & (~store_empty | in_valid)``, implies the new enable,
and with the enable set and the head not free the select holds, so every
flip-flop keeps its next-state function, the two reset flag bits of the
head included. A Yosys proof (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``) of the new ``rbu_fifo`` against that of 6f17b3d
proved every register equal at 6 entries of 258 bits with 2 flag bits (2,605
cells), at 3 entries of 27 bits (the close queue) and at 6 entries of 12
bits. With the enable cut to ``in_valid`` alone the same proof fails on 12
bits of ``out_data``. The proof is kept as ``make equiv-fifo``
(``tests/equiv/fifo_head.sh``, with the RTL of 6f17b3d as its reference),
which runs the three sizes and the cut enable as a control, in 13 s::

    pass rbu_fifo equals its reference at ENTRIES=6 WIDTH=258 FLAGS=2
    pass rbu_fifo equals its reference at ENTRIES=3 WIDTH=27 FLAGS=0
    pass rbu_fifo equals its reference at ENTRIES=6 WIDTH=6 FLAGS=2
    pass control: the proof fails with the head enable cut to in_valid

The select is not a 2:1 multiplexer. With ``head_free ? head_next :
out_data`` the flow's ``opt_dff`` folds the feedback back into the
flip-flop enable, and ``clockgate`` again builds the head's gate on an
enable that reaches ``out_ready``, as a synthesis of the FIFO alone showed.
The port path check no longer allows this port on a gate (commit
1d5c026), and fails on the RTL of 6f17b3d::

    port paths: rbu_top: ray_out0_ready reaches the enable of gate of ray_out0_data
    port paths: rbu_top: ray_out1_ready reaches the enable of gate of ray_out1_data
    port paths: FAIL rbu_top, 121 ports, at most 5 gate levels and no gate enable

3 Figures
=========

The table gives the figures on the RTL of 6f17b3d and of ced69c6. The
clock gates and flip-flops come from the flow's synthesis
(``make synth-rbu_top``), traced from each gate's enable to the module's
ports, and the depths from ``make port-paths``, which synthesizes the
RTL on its own. The bench figures come from
``make bench`` (signoff, stages design and bench, top), and the mutants
from ``signoff run signoff/rbu_top.toml --only mutants``.

=============================================  ==============  ==============
Figure                                         6f17b3d         ced69c6
=============================================  ==============  ==============
``ray_outN_ready``: gate enables reached       1 (allowed)     0
``ray_outN_ready``: flip-flops, gate levels    21, 4           277, 4
``close_inst`` into the close queue head       4 levels        5 levels
clock gates in ``u_port_fifo_0`` and ``_1``    6 and 6         6 and 6
gated flip-flops in each port FIFO             1,546 of 1,561  1,546 of 1,561
head gate enable reaches                       ``in_valid``,   ``in_valid``
                                               ``out_ready``
top's own flip-flops behind a gate             9,769 of        9,769 of
                                               10,221          10,221
synthesized cells / area (um2)                 32,466 / 4,967  33,650 / 5,053
header latency, most edges (headers)           7 (1,800)       7 (1,800)
``rays_per_cycle``, workload seed 1            1.641           1.641
mutants caught, all / control                  not run         26 of 30 /
                                                               19 of 20
=============================================  ==============  ==============

All nine bench runs print the same lines at both commits, apart from the
simulator's own timing lines. No mutant of the draw falls in the changed
lines. The three drawn in ``rbu_fifo`` are caught, and the survivors are in
the slice and the slice clock gates.

Seven mutants of the changed lines were then run by hand, each a patched
copy of ``rbu_fifo.sv`` built into ``make bench-local``: either term of
the enable lost, each select term stuck low, ``take_input`` without
``head_free`` and the enable stuck high. All but the last failed several
runs. The enable stuck high loads the head in cycles that leave
``ray_outN_valid`` low, so it changed only the payload of an idle port, which
the bench did not judge. The bench now fails when an output port's payload
changes while its valid stays low (Erica-RBU Ports, Registers and Timing,
section 3.3), and fails that mutant in 8 of 9 runs
(``ray_out0 payload changed while valid was low``). It passes on the RTL of
6f17b3d and of ced69c6.

At ced69c6 signoff's coverage check of the top gives 99.8% of lines and
99.6% of branches, as at 4d43e13, and ``make xprop`` passes at both levels.

4 Open
======

The setup of the new path has not been measured, since no top has been
routed from this RTL. The head's enable still starts at the lanes' merge
valid flip-flops, and top route 6 missed setup (-11.1 ps) from the lanes'
own ``east_valid`` flip-flop into these gates. The head is now clocked
while its port is held and beats wait, which the power ratios of
Erica-RBU Specification, section 6 do not yet include. Signoff's gatesim
could not run, because it needs the routed top and the slice's Liberty,
and its equivalence checks need the routed netlist too.
