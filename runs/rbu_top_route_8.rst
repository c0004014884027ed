==============================================
Top Route Run 8: M7 Tracks at the Strap Ends
==============================================

1 Cause
=======

Top routes 6 and 7 end detailed routing with shorts and spacing markers
between L1 or scan wires and the supply at the slices' spine-facing edges,
which signoff's ``routing`` and ``lvs`` checks report as shorts. The
router reports them too: route 6's 18 final violations are 6 ``Rect Only``
markers at the ``clk`` port pin and 12 of this kind (the route 6 record
first put all 18 at the clock pin, which was wrong), and route 7's 14 are
all of this kind::

    Short  net:VDD net:l1_rsp_data[200]     M7  near y 178.6 um
    Short  inst:u_slice_0 net:l1_rsp_data[16]   M6  near y 179.8 um
    Short  net:scan_in[21] net:VSS          M6  near y 101.5 um

Signals cross a slice only on M7, since the slice is obstructed up to M6.
The spine's M7 straps (0.544 um wide, pitch 10.8 um) run between the two
slice rows and end at the last M8 strap that they meet: the VDD straps at
y = 178.660 um, 80 nm below the upper slices (178.740 um), and the VSS
straps at y = 102.672 um, 72 nm above the lower slices (102.600 um). A
list of the spine's 98 M7 straps from route 6's database (``getSWires`` on
VDD and VSS; route 7 has the same grid) puts each of the 12 markers of
route 6 and the 14 of route 7 on the x range of one of them, or within
0.3 um of it:

=====  ===========================================  ============  =========================
Route  Nets                                         Marker x, y   Strap x range, net
=====  ===========================================  ============  =========================
6, 7   ``l1_rsp_data[16]``, slice 0, VSS or VDD     26.1, 180.0   26.224 to 26.768, VDD
6, 7   ``l1_rsp_data[50]``, ``[51]``, VDD           59.2, 178.6   58.624 to 59.168, VDD
6, 7   ``scan_in[6]``, ``[21]``, slice 5, supply    177.2, 101.3  176.688 to 177.232, VSS
6, 7   ``l1_rsp_data[200]``, ``[202]``, VDD         199.0, 178.6  199.024 to 199.568, VDD
7      ``l1_rsp_data[224]``, VDD                    220.7, 178.6  220.624 to 221.168, VDD
6, 7   ``l1_rsp_data[234]``, VDD                    231.9, 178.6  231.424 to 231.968, VDD
6, 7   ``scan_out[11]``, ``[25]``, VSS              338.7, 102.7  338.688 to 339.232, VSS
6, 7   ``l1_rsp_data[390]``, slice 3, supply        437.1, 178.6  436.624 to 437.168, VDD
6, 7   ``l1_rsp_data[444]``, ``[447]``, VDD         491.2, 178.6  490.624 to 491.168, VDD
=====  ===========================================  ============  =========================

A wire that comes over a slice on such an M7 track has no legal way into
the spine: the strap takes M7 beyond the edge, and the slice takes M6
before it. The router leaves its best attempt as a violation. The early
slice abstract that route 6 was placed on differs from the final one only
at the slice's far edge (its obstructions end at 99.923 um in place of
100.355 um), and route 7, made by ``make`` on the final abstract, has the
same markers, so the abstract was not the cause.

2 Fix
=====

After the grid is built, ``flow/rbu_top/strap_tracks.tcl``
(``POST_PDN_TCL``) obstructs M7 over each slice on the x range of every
spine strap that ends within 1 um of that slice's edge, one M7 pitch
beyond the strap on each side, over the slice's whole height. The router
then takes the tracks between the straps. It fails if it finds no such
strap, since a changed grid would leave it without effect::

    [INFO FLW-0970] M7 obstructed over the slices on 98 strap tracks.

The obstructions take about 9% of the M7 tracks over the slices, where the
slices' own straps already take about 12%.

3 Run
=====

The trial ran the flow's ORFS stages by hand on 6 threads, from the
release run's synthesis and with its slice views, from the floorplan
through detailed routing, beside the release run. The placement and
the tree are those of the release run's top (7,403 hold buffers at the
tree stage in both), since the obstructions are made after the grid and
read only by the routers. Global routing ended with an overflow of 7
(release run: 5). Detailed routing converged to no violation in 8
iterations::

    [INFO FLW-0970] M7 obstructed over the slices on 98 strap tracks.
    [INFO DRT-0199]   Number of violations = 32818.   (then 5,425, 4,557, 276, 11, 6, 4, 0)
    [INFO DRT-0267] cpu time = 04:45:25, elapsed time = 00:56:25, memory = 12315.68 (MB), peak = 14204.82 (MB)

=====================================  ==========================  ==========================
Figure                                 Release run (route 7)       Route 8
=====================================  ==========================  ==========================
global routing overflow                5                           7
detailed routing, iterations           30 (the limit)              8
router violations at the end           14 (route stage)            0
violations at the spine's strap ends   14                          0
=====================================  ==========================  ==========================

The first try of the route was ended by the machine's memory limit while
two signoff runs of the release's top ran beside it, and the route was
started again. The run stops at detailed routing: its ECO stages, GDS and
signoff were not run, so signoff's routing, LVS and DRC checks have not
read it. The change is in the flow from the commit that follows release
1.0, and the next top run made by ``make`` carries it.
