=============================================
Top Route Run 4: Pins on Free Tracks
=============================================

1 Run
=====

Run 4 repeated the base top from the floorplan with four changes, each
from a cause read in run 3 or in this run's first tries:

- The L1 pins sit one to an M7 track at an even pitch of about 0.9 um
  along the whole north edge, clear of the M7 straps, with the data bits
  in order from west to east and the request and handshake pins in the
  middle (``flow/rbu_top/edge_pins.tcl``, ``pins.tcl``). In run 3 the
  pin placer had packed them towards their loads, 193 pins in 25 um over
  slice 3 and 136 over slice 0, against a global-routing capacity of three
  M7 wires in each 0.57 um column over a slice.
- The top's own scan ports move, once the chains are stitched, to the
  south edge below their chain's first and last flop, and the output
  buffer to the last flop (``chains.tcl``). In run 3 ``scan_out[38]`` sat
  530 um from its chain's end.
- The global router's layer range with M7 open over the slices (M8 named
  with no capacity, ``route_layers.tcl``) is set at the floorplan, so that
  every later route of the stage starts from it.
- The placer's routability mode is off for the top (``place.mk``). With
  the pins spread, its estimate (RUDY) held at a weighted congestion of
  1.10 through 22 rounds, each reverting to its snapshot: it counts every
  wire that crosses a slice on M7 as congestion over the slice, which
  inflating cells cannot relieve. The first try was stopped there.

::

    make final-rbu_top

    [INFO FLW-0923] 580 pins spread over 7729 free M7 tracks on the north edge.
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1004   (round 22, first try)

The stage's incremental route after power recovery ended with overflow,
which left the block without global routes, and the next parasitic
estimate stopped::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now routes the whole block again, allowing the overflow, when
that estimate finds no routes (``global_route.tcl``, FLW-0929).

2 Results
=========

The tree stage's repair left setup at -105.2 ps (89 endpoints, the fetch
unit's tracker and a lane clock gate) and inserted 10,660 hold buffers,
with -23.6 ps of hold left at the L1 port register::

    [INFO FLW-0922] Top registers -6.4 ps after the slice registers, 3 delay buffers at each slice gate.
        final |       3 |     571 |       60 |      6 |    60 |    +0.0% | -105.172 |   -76856.4 |    -4656.1 |     89 | u_fetch/u_tracker/read_pointer\[4\]$_SDFFE_PN0P_/D
        final |       0 |   10660 |            0 |    +0.7% | -23.562 | -66.027 | u_fetch/port_data[223]$_DFFE_PP_/D

Global routing ended with an overflow of 5, against 572 in run 3::

    Total          8523560       2490939           29.22%             3 /  0 /  5

Detailed routing took 2 hours 2 minutes on 8 threads and ended clean at
its eighth iteration::

    [INFO DRT-0199]   Number of violations = 34748.   (then 6295, 4773, 587, 123, 29, 10, 10, 0)

Fill, the GDS merge with the slice's GDS and the final report followed.
The slice views were those of ``rbu_slice_route_1`` through the clock tree
and routing. The final GDS merge, and every check after it, read
``rbu_slice_route_2``, whose abstract is the same as route 1's (the LEF
files are equal); its timing views differ by the hold buffers.

3 Signoff and the project's checks
==================================

``signoff run signoff/rbu_top.toml -j 8 --record`` ran every check on the
routed top in both modes in about 45 minutes. The run's figures are in
``runs/signoff.csv``. DRC, LVS, equivalence, gate-level simulation,
antennas, the grid, placement, routing, power, parasitics and the
constraint checks passed. The misses, each with its figure, are in
``signoff/pending``:

===============================  ============================================
Check                            Result
===============================  ============================================
setup (SS, func)                 -158.7 ps, 120 of 26,349 endpoints, TNS
                                 -8.8 ns: slice close_valid into the fetch
                                 unit's close mask
hold (FF, func)                  -162.2 ps, 5,231 endpoints: L1 data into the
                                 port register
clock port skew (SS)             283 ps against 44 ps, at the port register
clock pin slew (TT)              238.7 ps against 60 ps, 47 pins
slew (SS)                        1,062 pins over 320 ps, the fetch unit's
                                 clock-gate enables worst (616 ps)
crossings                        271 crossings unlisted
unread inputs                    66 unlisted
port buffers                     scan_in[39] meets its flop unbuffered
IR drop                          not run: every bump source lay off its strap
goal rays_per_cycle              1.624 against 2.0 (bounded at 1.78)
===============================  ============================================

::

    SIGNOFF FAIL rbu_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: structure, crossings, ir, slack, clocks, electr...

Each check in the failed list failed only its pending row, written before
the top was routed, which signoff asked to remove; the rows now name the
misses of this run.

``make flat-sta`` (both levels' netlists and SPEF, four sessions) failed
every session: setup -195.0 ps at SS, hold -231.3 ps at FF in shift,
insertion 1,008.6 ps at ``u_fetch/port_data[223]`` against 590 ps, skew
476.6 ps. ``make scan-shift`` passed on the routed top: 40 chains, 53,256
flops, 263,366 cells flat.

4 Diagnosis
===========

The L1 port register (448 flops behind one clock gate) now follows the
spread pins along the whole spine. Its gated clock reaches its far flops
at up to 1,009 ps (SS) with 239 ps of slew, against 596 ps for the top's
registers on average: that one branch gives the port skew, the clock
slew miss and the hold misses on the L1 inputs, whose data arrives
through 13 hold buffers and is still early. The next run needs that gated
net's tree rebuilt across the spine, or the L1 pins over a shorter stretch
of the north edge with the register beside them.

Three faults were in the configuration or the chain script, not the
layout, and are fixed for the next run: the crossings between ``clk`` and
``clk_reg`` and the reset synchronizers are now listed, the unused L1
data bits 511:448 and byte address bits 1:0 are allowed as unread
inputs, and the bump sources sit on the centre lines of the M9 straps
(the VDD straps start at 9.56 um, not 8.2). Checked on this run with
``signoff run signoff/rbu_top.toml --only structure,crossings,ir``, the
structure check passes, the crossings check fails only on the ``clk_reg``
chain, which ended on ``u_reg_block.u_snap_ack_sync.stage1``, and the
static drop is 1.81% on VDD and 1.92% on VSS against 1.4%, worst inside
the slices (12.7 mV in ``u_slice_3``). The chain script now moves a first
stage off a chain's end and buffers each chain input (FLW-0933,
FLW-0934); it was tried on this run's placement database and takes effect
at the next placement.

.. image:: rbu_top_route_4.png

Grey are the eight slices, the spine between them holds the top's cells
(blue flops, green logic, orange buffers), and orange bars are the power
straps.
