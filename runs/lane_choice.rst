=======================================
Bench Run: Lane Choice and Header Limit
=======================================

1 Finding
=========

The bench's ``test=traffic`` run at commit 918e1a7 failed at seeds 25 and
30 with the line below. The header of a packet reached no port within 9
cycles of its L1 response, although port 1 was idle with its ready high.

::

    BENCH FAIL cycle 537: header beat 0 of instance 7e7fee not on a free port by the 9th edge after its L1 response

2 Cause and fix
===============

With one slice ready, both lane arbiters pick the same slice, and the lane
unit gave it to lane 0. Lane 0 was near the end of a packet whose port was
held by ``ray_out0_ready`` low, so the new packet waited behind the held
beats while lane 1 stood idle. Commit 48dd074 gives a lone pick to lane 1
when lane 1 is idle and lane 0 is not. The directed case added next showed
that this was not enough: a lane whose beats had all been loaded still
counted as idle while its port FIFO held them. Commit 9ff454e counts a lane
idle only once its FIFO has drained.

3 Figures
=========

The table gives the bench's results with each lane rule. The directed case
holds port 0 at seven points around the end of a full bin while another
slice's response is taken.

====================================  ==========  ==========  ==========
Figure                                918e1a7     48dd074     9ff454e
====================================  ==========  ==========  ==========
traffic seeds 20 to 45 failing        2           0           0
directed lane case failing (of 7)     7           5           0
``rays_per_cycle``, workload seed 1   1.546       1.546       1.624
====================================  ==========  ==========  ==========

The first column's directed figure comes from the directed case run on the
lane file of 918e1a7. The other eight runs of the bench pass with each
rule, so the directed case alone guards the fault.
