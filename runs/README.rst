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

=====================  =====  ==================  ======  ========  ========  =========  ========  ===  ==========
Record                 Level  Stage reached       Cells   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=====================  =====  ==================  ======  ========  ========  =========  ========  ===  ==========
``rbu_slice_place_1``  slice  detailed placement  19,882  +55.1     0         -0.4       0.10      -    3,282
``rbu_slice_place_2``  slice  detailed placement  19,987  +75.2     0         -0.4       0.10      -    3,293
``rbu_slice_place_3``  slice  detailed placement  20,000  +73.2     0         -0.5       0.10      -    3,295
``rbu_slice_place_4``  slice  detailed placement  19,895  +91.9     0         -0.5       0.10      -    3,286
``rbu_slice_place_5``  slice  detailed placement  19,895  +92.0     0         -0.3       0.10      -    3,286
``rbu_slice_route_1``  slice  GDS, signoff        22,879  +7.0      0         -5.1       0         0    3,636
``rbu_slice_route_2``  slice  GDS, signoff        26,443  -7.2      -7.2      +3.6       0         0    3,895
``rbu_slice_route_3``  slice  ECO, GDS, signoff   26,443  +10.2     0         +3.6       0         0    3,895
``rbu_slice_route_4``  slice  ECO, GDS, signoff   26,960  +11.1     0         +3.8       0         0    3,936
``rbu_top_place_1``    top    resizing            38,367  -17.9     -134.7    +0.8       0.10      -    6,267
``rbu_top_place_2``    top    detailed placement  38,721  -8.4      -21.4     +0.8       0.10      -    6,293
``rbu_top_place_3``    top    detailed placement  38,479  -19.4     -94.6     +0.9       0.10      -    6,297
``rbu_top_place_4``    top    detailed placement  38,586  +2.0      0         +0.9       0.10      -    6,312
``rbu_top_place_5``    top    detailed placement  38,317  -1.2      -4.0      +1.4       0.10      -    6,290
``rbu_top_route_1``    top    global route        -       -110.9    -76,549   -          10,929    -    -
``rbu_top_route_2``    top    global route        49,149  -542.7    -6,965    +0.0       87,069    -    -
``rbu_top_route_3``    top    global route        49,149  -542.7    -6,965    +0.0       572       -    -
``rbu_top_route_4``    top    GDS, signoff        51,790  -158.7    -8,821    -162.2     5         0    7,504
``rbu_top_route_5``    top    GDS, signoff        51,879  -144.1    -4,958    -122.3     1         0    7,512
``rbu_top_route_6``    top    GDS, signoff        50,274  -11.1     -36.2     -51.3      15        18   7,798
``release_1``          slice  ECO, GDS, signoff   26,960  +13.0     0         +3.8       0         0    3,936
``release_1``          top    ECO, GDS, signoff   51,341  -57.8     -324.7    -31.8      5         13   7,871
``rbu_top_route_8``    top    detailed route      -       -         -         -          7         0    -
``rbu_top_route_9``    top    ECO, GDS, signoff   55,142  -1895.2   -164,800  -6.1       34        108  8,169
``rbu_top_route_10``   top    ECO, GDS, signoff   53,910  +0.8      0         -9.1       34        183  8,069
``rbu_top_route_11``   top    ECO, GDS, signoff   53,156  +2.4      0         -15.6      28        2    7,996
``rbu_top_place_6``    top    detailed route      -       -50.3     -         -35.0      9         0    -
``rbu_top_route_12``   top    ECO, GDS, signoff   53,952  +5.7      0         -12.0      22        0    8,569
``rbu_top_route_13``   top    ECO, GDS, signoff   53,177  +4.8      0         passes     11        1    8,514
``rbu_top_route_14``   top    ECO, GDS, signoff   53,294  +3.7      0         passes     11        0    8,519
``rbu_top_route_15``   top    ECO, GDS, signoff   53,395  +6.0      0         passes     11        0    8,529
``rbu_top_route_16``   top    ECO, GDS, signoff   53,380  +9.2      0         passes     11        0    8,528
``rbu_top_route_17``   top    hold ECO round 3    -       -10.4     -         -12.4      24        0    -
``rbu_top_route_18``   top    ECO, GDS, signoff   57,736  +8.3      0         -19.3      23        0    8,542
``rbu_top_route_19``   top    ECO, GDS, signoff   57,071  +11.2     0         -7.4       25        0    8,533
=====================  =====  ==================  ======  ========  ========  =========  ========  ===  ==========

Area is standard-cell area without the SRAMs or slices. Overflow is the
global placer's final density overflow for placement runs and the global
router's overflow for routed runs. DRC is the router's violation count,
and routed runs up to top route 5 also passed the kit's DRC deck in
signoff; top route 6 and the release run did not (8 and 4 markers). Routed runs
give the signoff figures: setup at SS and hold at FF with extracted
parasitics. The top's route runs 1 to 3 stopped in global routing, so
their slack is the estimate after the clock tree and their overflow the
global router's total. Top placement runs rest on slice views from a
placement without a clock tree, with the tree path zeroed from placement
run 4 on. Top route run 4 read the views of slice route 1, and run 5
those of slice route 2. Run 6 was placed and routed on an abstract of
slice route 4 written from its placement, and finished and signed off with
that run's final views. Six of its 18 router violations lie at the clock
port's pin, and 12 at the slices' spine-facing edges, where signoff's
routing and LVS checks also find shorts (record ``rbu_top_route_6``).
``release_1`` is ``make signoff`` on a fresh clone: its slice repeats
slice route 4 with one more ECO swap, and its top (top route 7) was made
on that slice's final views, with a hold ECO that routes every net again.
All 13 of its router violations lie at the ends of the spine's M7 straps
(record ``release_1``). Top route 8 repeats the release run's top to
detailed routing with M7 obstructed over the slices on the tracks of
those straps, and routes to no violation (record ``rbu_top_route_8``).
Top route 9 is the first top from the RTL of commit ced69c6. Its route
stage ended with no violation, and its DRC column is that of the hold
ECO's two routes of every net. Its setup figure comes from repeaters that
the ECO's slew buffering put on nets which the router then took on long
detours, and that buffering is now off; an ECO round without it left
setup at -74.7 ps (record ``rbu_top_route_9``). Top route 10 repeats
route 9's stages up to the route and runs the ECO again with setup
sizing and without the slew buffering. Its DRC column is the second ECO
round's route of every net, in the congested spine below the channel
between the third and fourth columns (record ``rbu_top_route_10``).
Top route 11 carries the clock changes of record ``rbu_top_clock_5``. Its
hold ECO's second round was stopped by hand after its route of the changed
nets stopped on DRT-1231, and the final stage was made from the first
round's database. Its DRC column is the first round's route, whose one M6
short into slice 6 also fails LVS (record ``rbu_top_route_11``).
``rbu_top_place_6`` is a trial of a lower placement density and a length
limit on the clock tree's nets, run through ORFS in a folder of its own to
the ECO stage's extraction: its slack is that of the threshold-voltage
pass on the route stage's extraction, before any hold buffer. Top route 12
carries that trial's changes and a slew limit on the slices' inputs; its
ECO stage was made again at commit b766e4b, with the router's retry on a
pin without an access point, and its hold figure is signoff's at FF in
func mode (shift mode: -75.2 ps at SS; record ``rbu_top_route_12``). Top
route 13 carries the clock balance on the trunk's wire and the port nets
held in the hold ECO; setup and hold pass in func mode at every corner in
its signoff run, whose DRC deck found no marker, and its one router
violation at the route stage was gone after the ECO
(record ``rbu_top_route_13``). Top route 14 is route 13's placement,
tree and route with the hold ECO of commit 577708f: six late clock gates
driven flat, repeaters on the nets still over the slew limit, and the
shift mode's reset hold in the repair. Its second round's route of the
changed nets left 324 violations; that database was routed again in full
in a session of its own, as the fallback of commit ca48bb9 does, and its
DRC column is that route. Hold passes in both modes at every corner in
its signoff run (record ``rbu_top_route_14``). Top route 15 is route 13's
placement, tree, route and swap stage with the hold ECO of commit
fda2f76: the port registers counted as signoff counts them, the gates
that it drives flat split at 18 registers on ICGx5, and nets over the
slew limit split by place behind buffers. Its DRC column is the second
round's route of the changed nets. Port skew and clock pin slew pass in
its signoff run, and one slice input stays 0.1 ps over its slew limit
(record ``rbu_top_route_15``). Top route 16 is route 13's placement,
tree, route and swap stage with the hold ECO of commits 0ca1d79 to
c6e2ccd: slice inputs repaired 10 ps inside their limit, the gates of
registers later than 545 ps driven flat, the inputs' setup repaired from
the flat reference, the route of every net in a session of its own, and
a third round. Its DRC column is the third round's route of the changed
nets (record ``rbu_top_route_16``).
Top route 17 is ``make signoff`` on a fresh clone with slice views whose
checks carry the on-chip variation. It was stopped in its hold ECO's
third round; its slack and hold are the flow's figures before that round,
on the extraction after the second round's route of every net, and not
signoff's, and its DRC column is that route (record
``rbu_top_route_17``).
Top route 18 is ``make signoff`` on fresh clones at commits 1fbddf6 and
6620a83, in two parts on one build folder, judged again by
``signoff run --record`` at both levels. Its hold column is shift mode's
on the resets at FF; func hold is +2.0 ps. Its cell count holds the ECO's
buffers (taps, fill and SRAMs aside), and its DRC column is the third
round's route of the changed nets (record ``rbu_top_route_18``).
Top route 19 is ``make signoff`` on the slice views of commit bf96d72, in
two parts on one build folder: a fresh clone at commit 631f9b4 with an
empty folder, stopped in the hold ECO, then a fresh clone at commit
02b13ad, which ran the ECO again from its first step. Its figures are
the top's ``signoff run --record`` on that folder; its hold column is
shift mode's on the resets at FF, and func hold is +2.2 ps. Its DRC column
is the third round's route of the changed nets (record
``rbu_top_route_19``).

2 Other records
===============

The records below hold runs that are not layouts.

=====================  ==========================================================================================
Record                 Content
=====================  ==========================================================================================
``model``              reference model: queue depths and ``rays_per_cycle`` by ``BINS``
``sizing``             slice cell counts at ``BINS`` = 8, 16 and 32, and the choice
``lane_choice``        header latency missed behind a held port, and the lane fix
``single_port``        the single SRAM port against an ideal store, model and bench
``throughput_window``  the start-up of the sustained workload, the bench's window past it and its balance check
``rbu_slice_clock_1``  the slice's SRAM clocks and the root delay of its register tree
``rbu_top_clock_1``    the top's clock structure, its balance to the slices, and the tree builder's delay buffers
``rbu_top_clock_2``    cloned clock gates, group buffers for ungated registers, SLVT tree
``rbu_top_clock_3``    the hand-laid slice trunk, and the clock estimates against extraction
``rbu_top_clock_4``    the clock port's own net: coupling in the channel, and its spacing rule
``rbu_top_clock_5``    clock tree nets on M4 to M7 and their wire model, balance to the slices' window
``rbu_top_clock_6``    the trunk's extracted wire in the balance, and the long-net repair's buffers
``views_1``            the first hand-off views of both levels, and their checks
``views_2``            on-chip variation in the Liberty views, and the check against the derated session
``rbu_top_grid_1``     checkerboard bump array and the top's upper grid, IR per rail
``power_breakdown_1``  power by unit and class at idle, a quarter of the rate and full load
``power_breakdown_2``  the release run's power by unit and class, and what does not follow the ray rate
``port_paths``         ports that drove clock gate enables or long paths, and the RTL fix
``port_fifo_head``     ``ray_outN_ready`` taken off the port FIFO head's clock gate, and its RTL fix
``hold_eco_1``         hold buffers on a routed database by a scripted ECO stage, on the slice and on copies of top routes 5 and 6
=====================  ==========================================================================================
