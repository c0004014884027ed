=======================
Erica-RBU Specification
=======================

1 Design
========

Erica-RBU is the instance-ordered ray batching unit of a GPU ray-tracing
core. Rays that reach an instance leaf of the top-level hierarchy enter on
two ports and are hashed by instance ID to one of eight slices, where they
wait in bins. When a bin closes, the unit fetches the instance's descriptor
from the core's L1, and the slice sends the bin as one packet of two header
beats and its rays on one of two output ports toward bottom-level traversal.
What is seen at the ports and registers is specified in Erica-RBU Ports,
Registers and Timing. This document describes the design behind it, with
its floorplan and clocking.

The unit is built in ASAP7 at 1.125 GHz as one top level, ``rbu_top``, that
holds eight copies of one hardened partition, ``rbu_slice``. The levels are
sized as follows.

==================  ======  ==================  ===========  ==================
Level               Copies  Cells (estimate)    Cell limit   SRAM macros
==================  ======  ==================  ===========  ==================
``rbu_slice``       8       24,000              48,000       4 x ``fakeram_256x64``
``rbu_top`` own     1       16,000              32,000       none
whole design                208,000 placed                   32
==================  ======  ==================  ===========  ==================

The top's RTL holds about 11,500 flip-flops of its own (section 7), so its
own cell count is likely to exceed the 16,000 estimate. The
floorplan does not depend on it, because the spine's height is set by its
wires (section 5.3).

The number of bins in a slice, ``BINS``, is the parameter that moves area
most. It is planned at 16 and is set from the first synthesis (section 8).

2 Normal operation
==================

2.1 Data flow
-------------

A ray passes through the units below in the order given. The place is the
unit's position in the floorplan of section 5.

==========================  =====  ================  ==========================================
Unit                        Level  Place             Contents
==========================  =====  ================  ==========================================
input stage                 top    spine, west end   two-entry skid register per port, slice
                                                     hash, 8 input credits per slice
column input registers      top    column taps       one 280-bit register per slice
input queue                 slice  spine edge        8 rays with their instance IDs and,
                                                     once tagged, their SRAM address
tag stage                   slice                    ``BINS`` entries of tag, state, count,
                                                     open time and queued writes
bin store                   slice  far edge          4 x ``fakeram_256x64`` as one 256-bit
                                                     word, address {bin, slot}
close queue                 slice                    closed bins in close order
L1 unit                     top    spine centre      close arbiter, address adder, tracker of
                                                     32, L1 port register, descriptor credits
column descriptor register  top    column taps       one 448-bit descriptor for the column's
                                                     two slices
drain buffer                slice                    rays read ahead for the next packet
descriptor register         slice                    the packet's 448-bit descriptor
output register             slice  spine edge        one 256-bit beat with header and last
lane arbiter                top    spine centre      lane grants and ``out_credit`` pulses
lanes                       top    spine             two 258-bit lanes through the column taps
lane merge registers        top    spine centre,     one beat per lane for each half of
                                   east end          the spine
port FIFOs                  top    spine, east end   6 beats per port, head drives
                                                     ``ray_outN_*``
register block              top    spine centre      registers on ``clk_reg``, control set,
                                                     status snapshot
==========================  =====  ================  ==========================================

2.2 Input crossbar
------------------

Each input port ends in a two-entry skid register, so ``ray_inN_ready`` is
driven from a flip-flop. The slice index is the fold of the instance ID
given in Erica-RBU Ports, Registers and Timing, section 3.2. The input stage
keeps 8 credits for each slice's input queue and sends at most one ray to a
slice in each cycle. When both port heads want the same slice, the two are
served in round-robin order, and a head whose slice has no credit waits.

Both input buses run east along the spine to the four column taps. A tap
registers the chosen bus into the input register of the upper or lower
slice, which drives ``ray_valid``, ``ray_data`` and ``ray_inst``. A ray
keeps its entry in the slice's input queue until it has been written into the
bin store, and the slice returns the credit with ``ray_credit`` at that
write. No slice ready reaches an input port through logic.

2.3 Bins and closes
-------------------

The close rules are given in Erica-RBU Ports, Registers and Timing,
section 5. A bin is in one of the states below.

==========  =========================================================
State       Meaning
==========  =========================================================
FREE        holds no rays and can be allocated
OPEN        takes rays of its instance
CLOSED      closed, in the close queue, waiting for its descriptor
DRAINING    its packet is being sent
==========  =========================================================

The tag stage takes the oldest untagged ray of the input queue. In one cycle it
matches the instance ID against the tags of the OPEN bins, picks a FREE bin
when none matches, and writes the tag, state and count. These steps stay in
one cycle because the next ray of an instance must find the bin allocated
in the cycle before. Only OPEN bins are matched, so the next ray of an
instance whose bin filled in the previous cycle allocates a new bin.

The oldest OPEN bin is computed every cycle into a register, which keeps
the age comparison out of the one-cycle loop. Because that register can be
one cycle old, an eviction or an age close acts on it only if the bin is
still OPEN and is not closing in the same cycle. A waiting ray evicts at
most one bin. Every allocation therefore gives exactly one close.

A slice closes at most one bin in a cycle, so an age close that meets a
full close in the same cycle waits one cycle. When a waiting ray's eviction
and an age close pick the same bin in one cycle, the bin closes by age and
counts as that ray's eviction. Both rules were fixed in the reference model
(Reference Model Run: Queue Depths, Throughput, section 1).

Age is measured against a free-running 16-bit time stamp in the slice, so a
bin's open time is written once and its register is clock gated. The age
limit is the one of the core's control set (section 2.8), which the top
sends to every slice on ``age_limit``. A slice with an OPEN bin keeps
``active`` high, so its clock runs while a bin can age.

A closed bin enters the close queue. The slice offers the oldest entry on
``close_valid``, ``close_inst`` and ``close_cause`` until ``close_ack``.

2.4 Bin store
-------------

The four SRAM macros form one 256-bit word at address {bin, slot}, with
``DEPTH`` = 256 / ``BINS`` slots per bin. The single port does one access a
cycle. A read is chosen when the drain buffer has room and a bin is being
drained or is next to drain, otherwise the write of the oldest tagged ray
in the input queue. The SRAMs are enabled only in a cycle with a read or a
write.

Each bin counts its rays that are tagged but not yet written, and a bin is
never read while its count is above zero. A drain read can therefore never
overtake a queued write to the same slot. The drain buffer fills while the
descriptor is in flight, so the rays follow the header back to back.

At two rays a cycle spread over eight slices, each slice makes 0.25 writes
and 0.25 reads a cycle on average, so its port is about half busy. A slice
that sends packets back to back reads in every ray beat, and its writes
wait for the header cycles. The reference model (Reference Model Run: Queue
Depths, Throughput, section 3.1) gives the queue depths below at
``BINS`` = 16.

- A separate write queue would need 19 entries never to stall the tag
  stage. A full write queue costs no throughput, because its stall only
  takes the place of a wait for a free bin while the output lanes limit
  the unit. The tagged rays therefore wait in the input queue itself, which
  keeps the slice within its scan budget (section 7). The model keeps the
  two queues apart, so this choice is checked on the RTL bench.
- The drain buffer needs 2 entries at an SRAM read latency of 2 cycles and
  3 entries at one cycle more. It holds 4.
- The model's credit loop, from a ray sent at the west end to its credit
  back there, is 6 cycles, so its 8 credits leave 2 in hand. A ray now
  returns its credit at its SRAM write rather than when it is tagged, which
  lengthens the loop by the wait for the write.

2.5 Descriptor fetch
--------------------

The L1 unit at the spine centre takes one close from the slices per cycle
in round-robin order and gives at most one ``close_ack`` every second cycle
to a slice. It registers the request address ``DESC_BASE + inst * 64`` into
``l1_req_addr`` and pushes the slice index into an in-order tracker of 32
entries. The tracker routes each response to its slice.

The L1 unit keeps one descriptor credit for each slice, which stands for
the slice's single descriptor place on the path from the L1 port register
to its output register. A response is taken only when the tracker is not
empty and the slice at its head holds the credit and has ``desc_ready``
high. ``l1_rsp_ready`` is driven from a flip-flop that is computed one cycle
ahead from the credits and the tracker's next entry. The slice returns the
credit with ``desc_credit`` when header beat 1 enters its output register,
because header beat 1 is loaded from the upper part of the slice's
descriptor register.

The descriptor passes from the L1 port register to the column descriptor
register and then into the slice's descriptor register. A slice whose
descriptor is not yet wanted holds the L1 response stream, and that stall
is part of the throughput figure (section 2.9).

2.6 Output lanes
----------------

Lane 0 feeds output port 0 and lane 1 feeds output port 1. The lane arbiter
at the spine centre grants a free lane to a slice whose ``pkt_valid`` is
high and then sends that slice one ``out_credit`` for each of the packet's
``pkt_rays + 2`` beats. Arbitration is per packet, so a packet keeps its
lane from header beat 0 to its last ray. The arbiter counts the credits
left for the packet on each lane and makes the next grant before the
current packet's last ray, so the next packet's first credit follows the
last one without an idle cycle.

Each lane carries 258 bits (data, header, last). The output registers of
the slices in the two western columns are merged by AND-OR into the lane's
western merge register at the spine centre, and those of the two eastern
columns into its eastern merge register at the east end. Every slice
therefore reaches its port through exactly one merge register, so all
slices have the same latency and two beats of one lane never meet. The
beat then enters the port FIFO, whose head register drives
``ray_outN_valid``, ``ray_outN_data``, ``ray_outN_header`` and
``ray_outN_last``.

The lane arbiter keeps a credit for each entry of the port FIFO and sends
an ``out_credit`` only while it holds one. A credit comes back 6 cycles
after it is spent (slice output register, merge register, FIFO head, pop,
return register, count), so a FIFO of 6 beats keeps a lane at one beat a
cycle while ``ray_outN_ready`` stays high. No combinational path runs from
``ray_outN_ready`` along the spine.

2.7 Header latency
------------------

Header beat 0 must reach its output port within 9 cycles of the response
transfer (Erica-RBU Ports, Registers and Timing, section 3.4). The response
is taken only when the slice can start its packet, and the table below
gives the stages, counted in rising edges of ``clk`` after the transfer,
with an output port free.

====  ===================================================  ==================
Edge  Stage                                                Place
====  ===================================================  ==================
1     L1 port register                                     spine centre
2     column descriptor register, ``desc_valid``           column tap
3     slice descriptor register, ``pkt_valid`` raised      slice
4     ``out_credit`` register                              spine centre
5     header beat 0 in the slice output register           slice
6     western or eastern lane merge register               spine centre, east
7     port FIFO head, ``ray_outN_valid`` high              spine, east end
====  ===================================================  ==================

The path leaves 2 cycles to spare.

2.8 Registers and the clock crossing
------------------------------------

The register block is clocked by ``clk_reg`` and stands at the spine
centre. Its map, and the rules for commit and snapshot, are given in
Erica-RBU Ports, Registers and Timing, section 4.

The committed set (``AGE_LIMIT`` and ``DESC_BASE``) crosses to ``clk`` by a
four-phase request and acknowledge handshake. The register side holds the
committed set stable and raises its request, the core samples the request
through a two-stage synchronizer, copies the whole set in one cycle and
raises its acknowledge, and the acknowledge returns through a two-stage
synchronizer on ``clk_reg``. No bit of the set is synchronized on its own,
because the set is stable while the request is high. A transfer takes about
four ``clk_reg`` cycles. While ``COMMITTED`` is set, the register side
starts the next transfer each time one completes.

A status snapshot uses a second handshake of the same form in the other
direction. The register side requests it, the core copies its six counters
into the snapshot data registers at one ``clk`` edge and acknowledges, and
the register side then copies those registers into its status registers
and clears ``BUSY``. The snapshot data registers hold still from the copy
until the next request, and they have no reset (section 3.1).

2.9 Throughput
--------------

Each bin of ``DEPTH`` rays leaves as ``DEPTH`` + 2 beats, so the two output
ports carry at most 2 x ``DEPTH`` / (``DEPTH`` + 2) rays a cycle, which is
1.78 at ``DEPTH`` = 16. The target of two rays a cycle cannot be reached
through two 256-bit ports with two header beats per bin, and it stays open
with this derivation. The figure ``rays_per_cycle`` is defined in Erica-RBU
Ports, Registers and Timing, section 8, on the sustained workload given
there.

The losses below come on top of the header beats.

================================  ============================================
Loss                              Cause
================================  ============================================
input heads wanting one slice     a slice takes one ray a cycle, so in 1 cycle
                                  of 8 one head waits, which caps the input at
                                  1.875 rays a cycle
bins closed by age                a partial bin still costs two header beats
L1 stream held for a busy slice   later responses wait behind a slice that
                                  cannot start its packet (section 2.5)
lane handover                     cycles without a beat when a lane passes
                                  from one slice to the next
================================  ============================================

The expected figure comes from the reference model, recorded in Reference
Model Run: Queue Depths, Throughput (``make model``, seed 1). At
``BINS`` = 16 it gives the figures below for the sustained workload.

==========================================  ==========
Figure                                      Rays/cycle
==========================================  ==========
bound, 2 x 16 / 18                          1.778
steady mean, 4 runs of 50,000 cycles        1.622
bench window, mean of 20 seeds              1.660
bench window, lowest of 20 seeds            1.577
steady mean with equal lane latencies       1.653
==========================================  ==========

The bench window reads above the steady mean because it starts before
closed bins have piled up in the slices. The lowest figure to expect is the
lower of the two, 1.577. The model's lanes reach the port one register
sooner from the eastern slices than from the western ones. The lanes of
section 2.6 have equal latency, for which the model gives 1.653.

The model splits the lane cycles that carry no ray as follows, per cycle of
the steady runs at ``BINS`` = 16, leaving out the causes that cost
nothing. The sum is 2.0 less ``rays_per_cycle``.

========================================  ==========
Lane cycles without a ray                 Per cycle
========================================  ==========
header beats of full bins                 0.203
header beats of bins closed by age        0.005
header beats of evicted bins              0.007
lane handover                             0.025
L1 held for a busy slice                  0.089
descriptor in flight                      0.050
sum                                       0.378
========================================  ==========

On the input side both heads want one slice in 0.114 cycles per cycle, and
a ray waits for a free bin in 0.262. Neither reaches the output, because
the lanes limit the unit. The held L1 stream is the largest loss after the
header beats. The model finds that a tracker of 8 entries interleaves the
slices better in the L1 order and raises the figure to 1.718, while the
tracker depth of 32 is fixed by Erica-RBU Ports, Registers and Timing,
section 2.

3 Special cases
===============

3.1 Resets
----------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``rst_reg_n``
for ``clk_reg``, asserted low. What each reset does alone is given in
Erica-RBU Ports, Registers and Timing, section 6. Each reset is synchronized
by two flip-flops in its own domain and used as a synchronous reset,
because the ASAP7 scan flip-flops have no asynchronous reset. The
synchronizers are the only flip-flops kept off the scan chains, and
``test_mode`` bypasses them.

The top registers a copy of the synchronized core reset for each slice at
its column tap. The copy also enables the slice's root clock gate, so the
slice sees clock edges for the whole reset. While either domain is in
reset, its side of every port and handshake holds ready or acknowledge low.

The minimum length of each reset follows from what it must clear. A reset
must be held until the last stage behind it has been reset, counting the
first edge as lost to metastability. The table below counts the stages in
cycles of the reset's own clock.

======================================================  ===========  =============
Stage                                                   ``rst_n``    ``rst_reg_n``
======================================================  ===========  =============
first edge, lost to metastability                       1            1
synchronizer, two stages                                2            2
spine reset copy                                        1
slice reset copy at the column tap                      1
slice registers cleared through the root clock gate     1
slice outputs seen cleared by the top                   1
core sees the request fall and drops its acknowledge                 1
acknowledge synchronizer, with its lost edge                         3
register side leaves the handshake                                   1
sum                                                     7            8
own stages, rounded up                                  8            8
======================================================  ===========  =============

A core reset alone also cuts short any transfer between the clocks. The
register side must see the core's acknowledge fall and end that transfer
before the core can start another, which takes up to four ``clk_reg``
cycles (20 ns) after the core's synchronizer has acted (3 ``clk`` cycles).
That is 25.5 ``clk`` cycles, so the ``rst_n`` minimum is set to 32 ``clk``
cycles (28.4 ns). The minimum lengths are therefore 32 ``clk`` cycles for
``rst_n`` and 8 ``clk_reg`` cycles for ``rst_reg_n``, as stated in Erica-RBU
Ports, Registers and Timing, section 6.3.

The snapshot data registers have no reset. A core reset during a snapshot
transfer therefore leaves the data that the register side is copying
unchanged, and a snapshot never mixes old and new bits.

The slice uses its ``rst_n`` port directly, without a reset register of its
own. Its root clock gate can close as soon as the copy is released, and a
register inside the slice would then still hold the slice in reset at the
edge that carries its first input pulse. After ``rst_n`` the slices leave
reset one cycle after the top's own logic. No ray or descriptor reaches a
slice in that time, because the core holds its input and response readies
low until a control set has arrived.

3.2 Evictions
-------------

A ray of a new instance that finds no FREE bin evicts the oldest OPEN bin
and waits at the tag stage until a bin is FREE again. A bin is FREE once
the last ray of its packet has been loaded, which is about one L1 round
trip and one packet after the eviction. While the ray waits, the tag stage
takes no further ray, and the credits stop once the rays tagged before it
have been written. Once the 8 credits are spent, an input port whose next
ray goes to that slice waits too, so an eviction can stall the whole unit
for about one L1 round trip.

The close rules stay as specified. The throughput figure is rated at
``BINS`` / 2 live instances per slice. Evictions still occur there, because
the output lanes limit the unit and closed bins take up the spare half of
each slice. In the reference model 5.2% of the closes at ``BINS`` = 16 are
evictions. With more live instances than bins nearly every new bin needs
an eviction, and the model loses up to 82% of the input cycles (Reference
Model Run: Queue Depths, Throughput, section 4.4). A bench run with more
live instances than bins measures and reports that loss.

3.3 Back-pressure
-----------------

The unit handles back-pressure at each interface as given below. None of
these cases drops or reorders a ray.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Effect
   * - ``ray_outN_ready`` low
     - The port FIFO fills and the lane arbiter stops the ``out_credit``
       pulses of that lane. The packet keeps its lane, and the other lane
       runs on.
   * - slice output held
     - The drain buffer fills and the SRAM port serves writes. The slice
       drops ``desc_ready``, and the L1 response stream waits.
   * - ``l1_req_ready`` low
     - The request register holds. Closes wait in the close queues, and
       their bins stay CLOSED.
   * - tracker full (32 requests)
     - No close is taken until a response arrives.
   * - input queue full
     - The input stage has no credit for the slice. A port head for that
       slice waits in its skid register, and ``ray_inN_ready`` falls.
   * - no FREE bin
     - The slice evicts a bin and waits (section 3.2).

4 Clocking
==========

4.1 Clocks and modes
--------------------

Two clocks enter the top, asynchronous to each other, with the periods
below.

============  =====================  ========================  ===========
Clock         Domain                 Functional period         Shift
============  =====================  ========================  ===========
``clk``       core, both levels      888.88 ps (1.125 GHz)     10 ns
``clk_reg``   register block, top    5 ns (200 MHz)            10 ns
============  =====================  ========================  ===========

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1).

4.2 Insertion delay and skew
----------------------------

The clock root is at the spine centre, below the ``clk`` port on the south
edge. The top's tree reaches each slice's root clock gate at its column tap
and the slice's clock pin behind it. The insertion delay is split between
the levels as follows.

===================================================  =========
Segment                                              Limit
===================================================  =========
``clk`` port to slice clock pin, with its root gate  240 ps
slice clock pin to any slice register or SRAM pin    350 ps
``clk`` port to any flop or SRAM pin                 590 ps
skew over every core register and SRAM pin           100 ps
===================================================  =========

The skew limit covers both levels together. The top's own registers are
therefore built to the mean register arrival of the slices, not to the
shortest path from the root. The ``clk_reg`` tree serves only the register
block at the spine centre.

4.3 Clock gating
----------------

Each slice's root clock gate is an integrated clock gate in the top at the
slice's column tap. It is enabled by the slice's ``active``, by any input
pulse to the slice and by the slice's reset copy while that is asserted,
all from flip-flops. The gate is therefore open one cycle ahead of the
first ray, descriptor or age event.
Its test enable is ``scan_en | test_mode``. Inside both levels, registers
that load in few cycles (queue entries, tag entries, descriptor registers,
FIFO entries) sit behind local clock gates, so that at least 92% of the
flip-flops are gated. The gates stand behind the wrapper ``rbu_clock_gate``.

5 Floorplan
===========

5.1 Cell area
-------------

The mean cell area is estimated from the cell LEF of the kit
(``asap7sc7p5t_28_R_1x_220121a.lef``), with the mix of cell classes given
below. The four scan chains of a slice hold at most 6,000 flip-flops
(section 7), which is 25% of its 24,000 cells, so scan flip-flops are taken
as 25% of the cells. The mix is an estimate.

====================  =====  ==============================================  ========  =====
Class                 Cells  Cells taken                                     Mean um2  Share
====================  =====  ==============================================  ========  =====
scan flip-flops       1      ``SDFHx1``                                      0.3645    25%
inverters, buffers    7      ``INV`` x1, x2, xp67, ``BUF`` x2 to x4,         0.0667    24%
                             ``HB1xp67``
two-input gates       6      ``NAND2``, ``NOR2`` (xp33 to xp67),             0.0729    22%
                             ``AND2x2``, ``OR2x2``
complex gates         12     ``AOI21``, ``OAI21``, ``AOI22``, ``OAI22``,     0.0838    21%
                             ``AO21x1``, ``AO22x1``, ``A2O1A1Ixp33``,
                             ``NAND3xp33``, ``NOR3xp33``
XOR and adders        5      ``XOR2xp5``, ``XNOR2xp5``, ``HAxp5``,           0.1400    8%
                             ``FAx1``, ``MAJIxp5``
weighted mean                                                                0.152
====================  =====  ==============================================  ========  =====

5.2 Slice
---------

Utilization is counted as standard cells, with taps, tree and repair
buffers and without fill and decap, plus SRAMs, over the core, on the
final layout. It is 53%. The slice's area follows from the terms below.

==============================================  ==============
Term                                            Area (um2)
==============================================  ==============
24,000 cells x 0.152 um2 (estimate)             3,647
4 x ``fakeram_256x64`` (16.72 x 42 um)          2,809
taps, 25 um apart in 359 rows (estimate)        84
sum                                             6,540
core at 53% (estimate)                          12,339
==============================================  ==============

The slice outline is 127 x 97 um, which gives 53.1% (estimate) and meets
the top's 2:1 shape (section 5.4). The slice is designed in orientation R0
with its ports on its south edge, which faces the spine.

The SRAMs stand upright (R0 or MY) along the north edge. Every signal pin
of a ``fakeram_256x64`` is on its west edge on M4, 139 pins at 0.288 um
pitch, so the macros are placed as two pairs, each with the pins of its two
macros facing each other across a pin channel. From west to east the order
is MY, channel, R0, MY, channel, R0. A channel carries the 278 nets of its
pair south on M3 and M5, which at 60% of their tracks needs 10 um. With
2 um halos the four macros and two channels take 111 um of the 127 um
width and 44 um of the height. The rest of the slice holds the logic, with
the input queue and output register along the south edge.

The 1,056 signal pins of the slice (Erica-RBU Ports, Registers and Timing,
section 7) lie on the south edge, on M5 and M3. On every fourth track the
edge holds 661 pins on M5 and 882 on M3, so the pins use 68% of those
places. The slice routes M1 to M6. It has M1 and M2 rails, M5 and M6
straps, and its supply pins on M6. Its M5 straps join the M4 supply
stripes of the SRAMs.

5.3 Spine
---------

The spine is the band between the two rows of slices. It holds all of the
top's logic and every horizontal wire of the top, because the top has no
horizontal routing layer above the slices (M7 is vertical and M8 carries
power). Its height is set by the wires that cross its busiest cut, just
west of the spine centre, which are listed below.

=================================================  =======
Wires across the cut                               Count
=================================================  =======
input buses, 2 x (ray, instance ID, valid, slice)  568
output lanes, 2 x (data, header, last, valid)      518
descriptor bus to the western columns              452
closes and ``close_ack`` of four slices            112
``pkt_valid``, ``pkt_rays``, ``out_credit``        32
``desc_credit``, ``desc_ready``                    8
age limit                                          15
credits, resets, scan and test                     14
total                                              1,719
=================================================  =======

The horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch) give
36.5 tracks per um of height. M2 is left to the cells. Long wires are
planned at 65% of the M4 and M6 tracks, which leaves room for the M6
straps, the vias of the vertical pin wires and local routing. That needs
72.5 um. The spine is made 76 um high, where the wires take 62% of the
tracks.

The same band holds the ray input pins at its west end and the output pins
at its east end, on M4 and M6. On every second track a 76 um edge has 1,386
places for 562 input pins and 520 output pins. The top's own cells take
about a tenth of the spine's area (estimate), so the cells do not set its
height.

5.4 Top
-------

The top is a 2:1 rectangle with two rows of four slices facing the spine.
The upper row is placed R0 and the lower row MX, so both rows have their
ports on the spine and every bus has the same x position in the upper and
lower slice of a column. Neighbouring slices in a row are 12 um apart, and
the slices stand 2 um from the die edge. With slice width W, slice height
H and spine height S = 76 um, the outline is

- width 4 W + 3 x 12 + 2 x 2 um,
- height 2 H + S + 2 x 2 um,

and the 2:1 shape holds when W - H = 30 um. With the slice area of
section 5.2 this gives the sizes below. Like the slice area, they are
estimates.

=====================  =================  ===============
Item                   Size (um)          Area (um2)
=====================  =================  ===============
slice                  127 x 97           12,319
spine                  544 x 76           41,344
top die                548 x 274          150,152
=====================  =================  ===============

Column c (0 to 3) holds slice c in the upper row and slice c + 4 in the
lower row. The slices are placed as follows, with the lower-left corner
of each slice's placed outline in um.

==========  =====  ======================  =====  ===========
Slices      Row    x                       y      Orientation
==========  =====  ======================  =====  ===========
0 to 3      upper  2, 141, 280 and 419     175    R0
4 to 7      lower  2, 141, 280 and 419     2      MX
==========  =====  ======================  =====  ===========

The pins of the top are grouped by interface on one edge each.

=====================  =====  =================  ===============================
Interface              Edge   Layers             Position
=====================  =====  =================  ===============================
ray inputs             west   M4, M6             spine band
ray outputs            east   M4, M6             spine band
L1                     north  M7                 centre, over the upper slices
register port, test    south  M7                 centre, over the lower slices
clocks and resets      south  M7                 centre
=====================  =====  =================  ===============================

The input stage is at the spine's west end and the port FIFOs at its east
end. The L1 unit, the lane arbiter, the register block, the reset
synchronizers and the clock root are at the spine centre, between columns 1
and 2. The L1 pins run straight down over the upper slices on M7, and the
register, test, clock and reset pins run up over the lower slices. The
longest one-cycle paths are the input buses from the west end to the
column taps of column 3, about 480 um, which need repeaters.

5.5 Power grid
--------------

The slices route M1 to M6 and the top M1 to M7, so a top wire crosses a
slice only on M7 and only north to south. M8 and M9 carry power. The top's
M8 straps lie over the slices' M6 straps and join them through M7 via
stacks at a fixed pitch, which leaves the M7 tracks between them free. The
top is fed from bumps at 50 um pitch for each rail on M9, about 50 per
rail over the die (estimate). Each bump is modelled as source points on
the straps under its pad.

6 Power and IR drop
===================

The power targets are given in the table below. Full load is the sustained
two-ray workload with every bin cycling.

==============================================  =================
Target                                          Limit
==============================================  =================
idle standard-cell power                        15% of full load
standard-cell power at a quarter of the rate    40% of full load
flip-flops behind clock gates                   at least 92%
SRAM enabled without a read or write            never
static IR drop per rail at 1.25 x full load     3%
==============================================  =================

The sustained workload reaches only ``rays_per_cycle``, not two rays a
cycle, so the drop at its own power is scaled by 1.25 x 2.0 /
``rays_per_cycle``. Down to 1.6 rays a cycle that factor is at most 1.56,
so the drop at the workload's power is held to 3% / 1.56 = 1.9%. The drops
of the two levels add, and the budget is shared out as given below.

=====================  ======================
Level                  Drop at workload power
=====================  ======================
``rbu_slice``          0.5%
``rbu_top``            1.4%
sum                    1.9%
=====================  ======================

The project's IR script also reports the summed drop at the exact factor,
which must stay within 3%. That check binds at ``BINS`` = 16. The lowest
figure that the reference model gives there is 1.577 rays a cycle, where
the factor is 1.59, so drops that just meet both shares would sum to 3.02%.

Each SRAM is taken at 4 mW times the fraction of cycles in which the bench
enables it. The four macros of a slice are enabled together, in every
cycle with a read or a write. In the model they are enabled in 0.406 of the
cycles at ``BINS`` = 16, so each macro draws about 1.6 mW at the sustained
workload and 2 mW at two rays a cycle. The four macros of a slice then draw
about 8 mW at full load over their 2,809 um2, or 2.8 W/mm2, and the bumps
and straps over the SRAM rows set the top's drop.

7 Test
======

Every flip-flop except the reset synchronizers is a scan flip-flop. The
chains stay inside one clock domain, so they need no lockup latch, and they
shift at 100 MHz. Each slice's four chains run through its own
``scan_in`` and ``scan_out`` ports, and the top's chains hold only the
top's own flip-flops. The chain numbering is given in Erica-RBU Ports, Registers and
Timing, section 3.6. No chain may hold more than 1,500 flip-flops, and none
may end on the first stage of a synchronizer.

The flip-flop counts below were taken from the RTL with Yosys, after
elaboration and memory mapping and before synthesis, at ``BINS`` = 16.
They are estimates, since synthesis can still remove or merge some.

==========  ===========  ==========  ==================  ==================
Chains      Clock        Level       Flip-flops          Flip-flops per
                                     (estimate)          chain (estimate)
==========  ===========  ==========  ==================  ==================
0 to 31     ``clk``      each slice  5,390               1,348
32 to 38    ``clk``      top         11,070              1,581
39          ``clk_reg``  top         456                 456
==========  ===========  ==========  ==================  ==================

The top's ``clk`` flip-flops exceed the 10,500 that chains 32 to 38 can
hold. The top therefore needs an eighth ``clk`` chain, or about 600 fewer
flip-flops, before scan insertion. Its largest units are the lane merge
registers and port FIFOs (5,765), the L1 unit with the column descriptor
registers (2,527) and the column input registers (2,334).

The slice's units count as follows.

==============================================  ===========
Slice unit                                      Flip-flops
==============================================  ===========
input queue, 8 entries                          2,396
drain buffer, 4 entries                         1,034
descriptor and output registers                 754
tag entries                                     545
age (open times and time stamp)                 456
close queue                                     193
SRAM port and clock request                     12
total                                           5,390
==============================================  ===========

The four slice chains hold at most 6,000 flip-flops, which leaves about 600
in hand. The tag, age and close queue grow with ``BINS``, by about 1,200
flip-flops from 16 to 32 bins, which the four chains cannot hold.

8 Sizing
========

``BINS`` is planned at 16 and may be set from 8 to 32. It is set after the
first synthesis to the value whose slice count comes nearest 24,000 cells,
subject to the constraints below.

- The bound of section 2.9 falls with the depth, so a larger ``BINS``
  lowers the throughput. The modelled figure is a constraint on the choice.
- The summed IR drop at the exact factor of section 6 must stay within 3%
  at the lowest modelled figure.
- The slice's flip-flops must fit its four scan chains (section 7).

The reference model gives the figures below for the three sizes
(Reference Model Run: Queue Depths, Throughput, sections 4.1 and 6). The
last column is the summed drop at the exact factor if both levels just
meet their shares of section 6.

====  =====  =====  ======  ======  =========  ===============
BINS  DEPTH  bound  steady  lowest  IR factor  drop at shares
====  =====  =====  ======  ======  =========  ===============
8     32     1.882  1.715   1.671   1.50       2.85%
16    16     1.778  1.622   1.577   1.59       3.02%
32    8      1.600  1.489   1.489   1.68       3.19%
====  =====  =====  ======  ======  =========  ===============

``BINS`` = 32 is therefore ruled out by its throughput, its IR factor and
its scan chains. ``BINS`` = 16 holds only if the measured drops sum to at
most 1.89% at the workload's power, and ``BINS`` = 8 meets every
constraint. The choice and the counts behind it are kept in the sizing
record in ``runs/``.
