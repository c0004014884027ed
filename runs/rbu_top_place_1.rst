=========================================
Top Placement Run 1: Rows Beside Slices
=========================================

1 Run
=====

This was the first placement of ``rbu_top`` with its real RTL, the eight
slices placed from the abstract of slice run 4. The outline comes from the
slice: 4 x 127.224 + 3 x 12 + 2 x 2.16 = 549.216 um wide and 2 x 97.2 +
76.14 + 2 x 2.16 = 274.86 um high.

::

    [INFO FLW-0901] Swapped 10136 flops for scan flops.
    [INFO FLW-0902] Joined 55 clock gates to scan_en | test_mode.
    [INFO FLW-0908] Slice 127.224 x 97.200 um, top 549.216 x 274.860 um (1.998:1), spine 76.14 um.

Two runs on a stand-in slice came first and set two of the settings below.
In the first, 84 cells tied to the north and south pins could not be
legalized (``DPL-0034``), since the placer leaves them over the slices and
the detailed placer moves a cell at most 100 rows. ``DETAIL_PLACEMENT_ARGS``
now allows 400 um. In the second, 7,772 taps stood in the rows of the
channels and margins, under the placement blockages (``DPL-0004``). The
rows there are now removed before taps are inserted.

2 Results
=========

Detailed placement stopped on the four lower slices.

::

    [WARNING DPL-0011] Padding check failed (4).
    Padding_failures ['u_slice_4'] [{'x': '2.1600', 'y': '2.1600'}, {'x': '129.3840', 'y': '99.3600'}]

The spine's first row began at the lower slices' top edge, and its rail,
centred on the row edge, reached into the slice. A detailed placement on
the resized database with that row and the top one removed passed the
padding check. The flow now keeps one empty row beside each slice row.

Timing was read on the resized database (before detailed placement).

=========================  ===============
Figure                     Run 1
=========================  ===============
stage reached              resizing
cells                      38,367
flops (scan)               10,140 (10,136)
clock gates                63
cell area                  6,267 um2
SLVT share                 17.7%
setup WNS / TNS            -17.9 ps / -134.7 ps
hold WNS (ideal clocks)    +0.8 ps
density overflow           0.10
=========================  ===============

The four plain flops are the two reset synchronizers. The worst path
starts at ``l1_rsp_valid``, which is run 2's subject.

.. image:: rbu_top_place_1.png

Cells over the slices are the ones that detailed placement moves into the
spine. Supply straps are left out of this picture.

3 Not checked
=============

Electrical checks and the slice-crossing wires were not read on this run.
