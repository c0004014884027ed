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

Detailed routing began with 34,748 violations, most of them on M2 and M3
(end-of-line keep-out, shorts and spacing), after 28 minutes on 8
threads.
