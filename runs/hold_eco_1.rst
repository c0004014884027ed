===============================================
Hold ECO Run 1: Hold Buffers on a Routed Slice
===============================================

1 Run
=====

The ECO stage gains a third script, ``flow/lib/eco_hold.tcl``, after the
threshold-voltage swaps. It times the swapped database on the swap
stage's extracted parasitics, read once for each corner, buffers only the
endpoints below the hold margin (``FLOW_ECO_HOLD_MARGIN``, 0 ps by
default) with setup held 20 ps inside its margin, places the new cells
around the locked ones and routes their nets again (incremental global
route, detailed route, fill). With no endpoint below the margin it writes
the swapped database through unchanged. The extraction of both scripts
is one procedure (``flow/lib/extract.tcl``).

The script was run on a copy of slice route 3's routed database with a
margin of 10 ps, to force insertions on a design that meets hold::

    [INFO FLW-0950] Before hold ECO, fast: hold 3.6 ps, 191 endpoints below 10.0 ps; setup 283.1 ps.
    [INFO FLW-0952] Hold ECO: 173 buffers inserted (BUFx2_ASAP7_75t_R 173), 0 cells resized.
    [INFO FLW-0953] Hold ECO: 346 nets to route again.
    [INFO DRT-0199]   Number of violations = 358.   (then 44, 41, 9, 3, 0)
    [INFO FLW-0950] After hold ECO, slow: hold 17.3 ps, 0 endpoints below 10.0 ps; setup 10.6 ps.
    [INFO FLW-0950] After hold ECO, fast: hold 8.1 ps, 7 endpoints below 10.0 ps; setup 282.7 ps.

The message numbers of that run are now FLW-0960 to 0966. Signoff's
``slack`` check on the result passed (36 of 36 items, hold +8.1 ps, setup
+10.6 ps). Its other checks, DRC among them, were not run.

2 Route 5 copy
==============

On a copy of route 5's top the swaps
took setup from -144.1 to -80.2 ps, and the hold repair then inserted
11,867 buffers in about 50 minutes, leaving -93.0 ps at
``u_fetch/port_data[22]`` on the tool's own estimate (RSZ-0066). The first
try was ended by the machine's memory limit at 24.2 GB while another top
was routed beside it. In the second, detailed routing needed about 36 and
35 minutes for its first two passes (33,035 and 8,612 violations, peak
25.3 GB), and its third stopped on a pin without an access point
(DRT-1231) on a rerouted scan input. The run was stopped.

3 Route 6 copies: every net routed again
========================================

The script ran three times on a copy of top route 6's routed database
(the swap stage's output and extraction), on 6 threads, with slice route
4's final views. Each time the repair inserted the same buffers in about
8 minutes::

    [INFO FLW-0960] Before hold ECO, slow: hold -18.9 ps, 41 endpoints below 0.0 ps; setup -11.1 ps.
    [INFO FLW-0960] Before hold ECO, fast: hold -51.3 ps, 1115 endpoints below 0.0 ps; setup 133.9 ps.
    [INFO FLW-0962] Hold ECO: 1607 buffers inserted (BUFx2_ASAP7_75t_R 1607), 0 cells resized.
    [INFO FLW-0963] Hold ECO: 3032 nets to route again.

Routing only the 3,032 changed nets stopped on DRT-1231 three times, on
nets that the ECO had not touched, each time on a flop's scan enable in
the output lanes:

===  ==========================================================  ======================
Try  Pin without an access point                                 Passes before the stop
===  ==========================================================  ======================
1    ``u_lanes/u_port_fifo_1/out_data[133]$_DFFE_PP_/SE``        2 (5,556, 3,038)
2    ``u_lanes/u_port_fifo_0/store[0][609]$_DFFE_PP_/SE``        2 (5,469, 2,883)
3    ``u_lanes/u_port_fifo_1/out_data[133]$_DFFE_PP_/SE``        2
===  ==========================================================  ======================

Tries 1 and 2 are one run, whose retry removed the first net's wire and
routed again, and met the second pin. Try 3 gave each new cell one site of
padding on each side, on the guess that a new buffer beside a flop took
its pin's access; the log counted no new cell within 0.5 um of the failing
pin in its row, so that guess was wrong, and the padding was removed. The
cause is not known.

The stage now routes every net of the top again from its guide, with the
non-default rules kept, as the route stage does (``FLOW_ECO_HOLD_REROUTE
= all`` in ``flow/rbu_top/eco.mk``, commit fbd2ac2). A level that routes
only its changed nets, as the slice does, falls back once to that route
on DRT-1231. On the copy of route 6 it ran to its end::

    [INFO FLW-0968] Hold ECO: every net routed again (51597 wires removed).
    [INFO DRT-0199]   Number of violations = 33006.    (then 5,728, 4,467, 311, 89, ... 18)
    [WARNING FLW-0966] Hold ECO route left 18 violations (5_eco_hold_drc.rpt).
    [INFO FLW-0960] After hold ECO, slow: hold 8.0 ps, 0 endpoints below 0.0 ps; setup 1.6 ps.
    [INFO FLW-0960] After hold ECO, fast: hold -17.3 ps, 61 endpoints below 0.0 ps; setup 132.2 ps.

The run took 1 h 6 min 39 s (detailed routing 58 min) with a peak of
20.3 GB, beside the release run's top on 8 threads. The 18 router
violations are route 6's own: 6 at the clock port pin from the trunk rule
on the port net, removed from the flow since, and 12 shorts and spacing
markers of L1 and scan wires against supply straps at the slices' edges
(record ``rbu_top_route_8``). The new route moves every wire, so hold at
FF misses again on 61 endpoints by up to 17.3 ps, against 1,115 by 51.3 ps
before; setup at SS is +1.6 ps against -11.1 ps. These are the script's own
figures on its extraction; signoff did not run on the copy.

4 Open
======

A route of every net costs about as much as routing the top anew
(about an hour on 6 to 8 threads and 20 to 25 GB), and ``make`` runs the
stage on both levels. One round does not close hold on the top, since the
new route moves every wire: a second round, or a margin derived from the
change that the route makes, is open. The error paths FLW-0964 and
FLW-0967, and the fallback of a changed-nets route to a route of every net
(FLW-0965), have not run.
