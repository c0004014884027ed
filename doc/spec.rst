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
sized as follows. The planned counts are those of the architecture plan,
and the placed counts come from Slice Placement Run 5 and Top Placement
Run 3, both before the clock tree.

==================  ======  =======  ===========  ===========  ======================
Level               Copies  Planned  Placed       Cell limit   SRAM macros
==================  ======  =======  ===========  ===========  ======================
``rbu_slice``       8       24,000   19,895       48,000       4 x ``fakeram_256x64``
``rbu_top`` own     1       16,000   38,479       32,000       none
whole design                208,000  197,639                   32
==================  ======  =======  ===========  ===========  ======================

The slice is 17% below its plan at ``BINS`` = 16 (section 8). The top's own
count is more than twice its plan and above the 32,000 cells of its limits
file. It holds 10,140 flip-flops of its own (section 7), and global
placement inserted 6,168 buffers into it in Top Placement Run 2. The
sign-off size check has not yet been
run on it. The floorplan does not depend on the top's count, because the
spine's height is set by its wires (section 5.3).

The number of bins in a slice, ``BINS``, is the parameter that moves area
most. It stays at the planned 16 (section 8).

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
tag stage                   slice                    ``BINS`` entries of tag, state, count
                                                     and open time
bin store                   slice  far edge          4 x ``fakeram_256x64`` as one 256-bit
                                                     word, address {bin, slot}
close queue                 slice                    closed bins in close order
L1 unit                     top    spine centre      close arbiter, close queue of 3, address
                                                     adder, tracker of 32, L1 port register,
                                                     descriptor credits
column descriptor register  top    column taps       one 448-bit descriptor for the column's
                                                     two slices
drain buffer                slice                    4 rays read ahead for the next packet
descriptor register         slice                    the packet's 448-bit descriptor
output register             slice  spine edge        one 256-bit beat with header and last
lane arbiter                top    spine centre      lane grants, one waiting packet per lane,
                                                     ``out_credit`` pulses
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
keeps its entry in the slice's input queue until it has been written into
the bin store, and the slice returns the credit with ``ray_credit`` at that
write. The slice has no separate write queue. No slice ready reaches an
input port through logic.

2.3 Bins and closes
-------------------

The close rules are given in Erica-RBU Ports, Registers and Timing,
section 5. A bin is in one of the states below.

========  ======================================================
State     Meaning
========  ======================================================
FREE      holds no rays and can be allocated
OPEN      takes rays of its instance
CLOSED    closed, in the close queue, waiting for its descriptor
DRAINING  its packet is being sent
========  ======================================================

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
bin's open time is written once and its register is clock gated. The slice
takes its age limit from the core's control set (section 2.8) on its
``age_limit`` input, which the top drives from one register for all eight
slices. A slice with an OPEN bin keeps ``active`` high, so its clock runs
while a bin can age.

A closed bin enters the close queue. The slice offers the oldest entry on
``close_valid``, ``close_inst`` and ``close_cause`` until ``close_ack``.

2.4 Bin store
-------------

The four SRAM macros form one 256-bit word at address {bin, slot}, with
``DEPTH`` = 256 / ``BINS`` slots per bin. The single port does one access a
cycle. A read is chosen when the drain buffer has room and a bin is being
drained or is next to drain, otherwise the write of the oldest tagged ray
in the input queue. The SRAMs are enabled only in a cycle with a read or a
write, which an assertion in the SRAM port checks in every bench run.

Each bin counts its rays that are tagged but not yet written, and a bin is
never read while its count is above zero. A drain read can therefore never
overtake a queued write to the same slot. The drain buffer fills while the
descriptor is in flight, so the rays follow the header back to back.

At two rays a cycle spread over eight slices, each slice makes 0.25 writes
and 0.25 reads a cycle on average, so its port is about half busy. A slice
that sends packets back to back reads in every ray beat, and its writes
wait for the header cycles. Section 2.9 shows that these waits cost no
sustained throughput. The reference model (Reference Model Run: Queue
Depths, Throughput) sets the depths below at ``BINS`` = 16.

- A separate write queue would need 16 entries never to stall the tag
  stage (record section 3.1). The tagged rays wait in the 8-entry input
  queue instead, which keeps the slice within its scan budget (section 7).
  The model runs both arrangements. At 16 bins the shared queue gives 1.648
  rays a cycle in the steady runs, against 1.629 with separate queues
  (record section 4.1), so it costs nothing there. At 8 bins it would cost
  0.187 rays a cycle.
- The drain buffer needs 2 entries at an SRAM read latency of 2 cycles and
  3 entries at one cycle more (record section 3.1). It holds 4.
- The model's credit loop, from a ray sent at the west end to its credit
  back there, is 6 cycles, so 8 credits leave 2 in hand (record section
  3.2). A ray returns its credit at its SRAM write, which lengthens the loop
  by the wait for the write.

2.5 Descriptor fetch
--------------------

The L1 unit at the spine centre registers each slice's ``close_valid`` and
takes one close per cycle from those copies in round-robin order. The copy
still shows an acknowledged close for two cycles, so a slice gets at most
one ``close_ack`` every third cycle. A close waits in a queue of three
entries until the request register is empty, which then holds
``l1_req_addr`` = ``DESC_BASE + inst * 64`` until the L1 takes it. The
register loads only while empty, so at most one request goes out every
second cycle. A request taken pushes the slice index into an in-order
tracker of 32 entries one cycle after its transfer, and the tracker routes
each response to its slice.

The L1 unit keeps one descriptor credit for each slice, which stands for
the slice's single descriptor place on the path from the L1 port register
to its output register. A response is taken only when the tracker is not
empty and the slice at its head holds the credit and has ``desc_ready``
high. ``l1_rsp_ready`` is driven from a flip-flop that is computed from the
credits and the tracker with the push and pop of the cycle applied. The L1
port register loads the response data and the head's slice index in every
cycle in which ``l1_rsp_ready`` is high, and ``l1_rsp_valid`` sets only its
valid flip-flop. That flip-flop pops the tracker, spends the slice's credit
and loads the column descriptor register, all a cycle after the transfer.
The slice returns the credit with ``desc_credit`` when header beat 1 enters
its output register, because header beat 1 is loaded from the upper part
of the slice's descriptor register.

The L1 unit takes at most one response every second cycle, and the
descriptor path depends on it. The column descriptor register at each
column tap serves both slices of the column. It loads at the edge that
raises the slice's ``desc_valid``, and the slice loads its own descriptor
register one cycle later, so the column register must hold the descriptor
for that cycle. ``l1_rsp_ready`` is low in the cycle after a response is
taken, so responses are at least two cycles apart and no response for the
other slice of the column can load the register sooner. The same low cycle
keeps ``l1_rsp_valid`` off the tracker (section 2.10). The assertion
``a_take_no_pop`` in the fetch unit fails on a response taken in the cycle
after another.

A slice whose descriptor is not yet wanted holds the L1 response stream,
and that stall is part of the throughput figure (section 2.9).

2.6 Output lanes
----------------

Lane 0 feeds output port 0 and lane 1 feeds output port 1. Each lane holds
the packet that it is sending and one granted packet behind it. The slot
for that next packet opens when the lane is idle or when two or fewer beats
of its current packet are left to credit. The arbiter then sends the
current packet's last credit and the next packet's first credit on
consecutive cycles, so a lane has no idle cycle between packets while its
port is ready. Arbitration is per packet, so a packet keeps its lane from
header beat 0 to its last ray.

Each slice's ``pkt_valid`` goes straight into a flip-flop at the spine
centre. Two round-robin arbiters there, one for each lane and searching
from opposite ends, pick among the slices whose registered ``pkt_valid`` is
high and that hold no grant. When both pick the same slice, as they do when
only one packet is ready, the packet goes to lane 0, unless lane 1 is idle
and lane 0 is not, in which case it goes to lane 1. This keeps a lone
packet from waiting behind another packet at a held port while the other
lane is idle, which would miss the header limit of section 2.7. A grant to a lane with no
packet and an empty slot sends the packet's first ``out_credit`` in the
same cycle, which makes up for the cycle of the registered ``pkt_valid``.
A granted packet receives one ``out_credit`` for each of its
``pkt_rays + 2`` beats, at most one a cycle.

Each lane carries 258 bits (data, header, last). The output registers of
the slices in the two western columns are merged by AND-OR into the lane's
western merge register at the spine centre, and those of the two eastern
columns into its eastern merge register at the east end. Every slice
therefore reaches its port through exactly one merge register, so all
slices have the same latency and two beats of one lane never meet. The
beat then enters the port FIFO, whose head register drives
``ray_outN_valid``, ``ray_outN_data``, ``ray_outN_header`` and
``ray_outN_last``. The head register's clock gate is enabled while a beat
waits behind the head or arrives, and ``ray_outN_ready`` only chooses
between the next beat and the held one in a select ahead of the
flip-flops, so the port reaches no clock gate.

The lane arbiter keeps a credit for each entry of the port FIFO and sends
an ``out_credit`` only while it holds one. A credit comes back 6 cycles
after it is spent (slice output register, merge register, FIFO head, pop,
return register, count), so a FIFO of 6 beats keeps a lane at one beat a
cycle while ``ray_outN_ready`` stays high. With 4 entries the model's
figure falls to 1.19 rays a cycle at 16 bins (record section 3.4). No
combinational path runs from ``ray_outN_ready`` along the spine.

2.7 Header latency
------------------

Header beat 0 must reach its output port within 9 cycles of the response
transfer (Erica-RBU Ports, Registers and Timing, section 3.4). The response
is taken only when the slice can start its packet. The table below gives
the stages with an output port free, counted in rising edges of ``clk``
from the edge of the transfer, which is edge 0.

====  ===================================================  ===================
Edge  Stage                                                Place
====  ===================================================  ===================
0     L1 port register                                     spine centre
1     column descriptor register, ``desc_valid``           column tap
2     ``pkt_valid`` raised                                 slice
3     registered ``pkt_valid``, slice descriptor register  spine centre, slice
4     ``out_credit`` register, after the lane grant        spine centre
5     header beat 0 in the slice output register           slice
6     western or eastern lane merge register               spine centre, east
7     port FIFO head, ``ray_outN_valid`` high              spine, east end
====  ===================================================  ===================

The path leaves 2 cycles to spare. The grant and the first credit share
the cycle after edge 3 when a lane is idle (section 2.6). The bench times
every header whose response met a free port while the slice's previous
packet was not held by its own port, and the nine runs of ``make bench``
(signoff run of ``signoff/rbu_top.toml``, stages design and bench, at
commit 4d43e13) timed 1,076 headers at 7 edges or fewer. The project's
bench script (``scripts/targets/bench_figures.py``) fails a run above 9.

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
descriptor in flight              a lane waits while the next packet's
                                  descriptor crosses the spine (section 2.7)
================================  ============================================

The expected figure comes from the reference model, recorded in Reference
Model Run: Queue Depths, Throughput (``make model``, seed 1). The measured
figure comes from the bench's ``test=workload`` run at seed 1 (``make
bench``, signoff run of ``signoff/rbu_top.toml``, commit a8835d6), and its
spread from a build of the same bench with the same Verilator options run
at seeds 1 to 100 (``+test=workload +seed=N``), which also printed the ray
beats of every 1,000 cycles of the window. The table gives both at
``BINS`` = 16. The RTL has the shared input queue and lanes of equal
latency, which the model's shared-queue runs follow.

=================================================  ==============
Figure                                             Rays/cycle
=================================================  ==============
bound, 2 x 16 / 18                                 1.778
model, steady mean, separate queues                1.629
model, steady mean, shared queue and equal lanes   1.648
model, start-up window, separate queues, mean      1.653
model, start-up window, separate queues, lowest    1.583
model, start-up window, shared queue, lowest       1.584
RTL bench, ``test=workload`` seed 1                1.540
RTL bench, seeds 1 to 100, range                   1.495 to 1.591
RTL bench, seeds 1 to 100, mean                    1.551
=================================================  ==============

The model's steady means come from 4 runs of 50,000 cycles, and its start-up
window figures from 20 seeds of 2,000 cycles opened after 2,000 rays (record
sections 4.1 and 6), which lie in the start-up transient. The RTL's figure
is below the model's. Its mean over 100 seeds is 0.097 below the model's
steady mean for the same arrangement, and the cause is not yet found. Over
seeds 1 to 100 the standard deviation is 0.016 (1.0%) and the standard error
of the mean 0.002, and seed 1 lies 0.7% below the mean of the other 99
seeds. The two 20,000-cycle halves of one window differ with a standard
deviation of 2.0% (seed 1: 1.515 and 1.564), so one seed's figure is steady
to about 1% only over the whole window. Over seeds 1 to 200 of ``make
bench-store`` the rays held in the unit changed over the window by at most
1.01% of the rays sent, against the 2% that the bench allows. The target of
2.0 stays open in the limits with the derivation above.

The bench splits the output lane cycles of its window, and the model splits
those of its steady runs, as given below per cycle. Each sum is 2.0 less
``rays_per_cycle``. The bench counts a lane cycle without a beat as waiting
when at least one closed bin's packet has not started. The RTL column is
the goal's run at seed 1. The model's split is for separate queues and
unequal lanes, the only arrangement whose losses it records (record section
4.2). The figures are rounded, so a column may not add up exactly.

============================================  =============  ===========
Lane cycles without a ray, per cycle          RTL, seed 1    model
============================================  =============  ===========
header beats                                  0.207          0.215
lane handover                                                0.026
L1 held for a busy slice                                     0.097
descriptor in flight                                         0.033
waiting for a closed bin's packet             0.254
no closed bin                                 0.000          0.000
port not ready                                0.000
sum                                           0.460          0.372
============================================  =============  ===========

The header beats cost the two about the same. At seed 1 the RTL loses 0.254
lane cycles per cycle while a closed bin waits for its packet to start,
which the bench does not split further, against 0.156 for the model's three
causes together. That loss accounts for the RTL's gap to the model. On the
input side the model loses 0.113 cycles per cycle to both heads wanting one
slice and 0.253 to rays waiting for a free bin. Neither reaches the output,
because the lanes limit the unit. The model also finds that a tracker of 8
entries interleaves the slices better in the L1 order and raises its figure
to 1.716 at 16 bins (record section 3.3), while the tracker depth of 32 is
fixed by Erica-RBU Ports, Registers and Timing, section 2.

The single SRAM port of each slice costs no sustained throughput. The model
and the bench were run on the same seeds with the port as built and with an
ideal store that also writes in a read cycle (Model and Bench Run: Single
SRAM Port, ``make model-store`` at seed 1 at commit 684b908), and ``make
bench-store`` ran the bench's window at seeds 1 to 200 at commit a8835d6.
The model runs the RTL's arrangement, with the shared input queue, a drain
buffer of 4 and equal lanes. The table gives both figures, and the gain is
the ideal store's figure less the single port's.

===========================================  ===========  ===========  ======
Run                                          Single port  Ideal store  Gain
===========================================  ===========  ===========  ======
model, steady mean, RTL arrangement          1.664        1.659        -0.005
model, start-up window, RTL arrangement      1.647        1.677        +0.031
RTL bench, ``test=workload`` seed 1          1.540        1.541        +0.001
RTL bench, seeds 1 to 200, mean              1.551        1.548        -0.003
===========================================  ===========  ===========  ======

A drain read takes the port ahead of a queued write, so a read never waits
for the port. A write waits in 0.149 of a slice's cycles in the model's
steady runs and 0.122 on the bench, mostly while the slice sends a packet
and reads in every ray beat. The waiting ray keeps its input-queue credit,
which costs 0.052 input cycles per cycle. The lanes limit the unit, so the
ideal store loses about as many input cycles waiting for a free bin. The
standard error of the gain is 0.003 in the model's steady runs and 0.002
over the bench's 200 seeds, and every one of its 400 runs passed. The
model's gain of 0.031 in the start-up window comes from the start-up
transient. With the window opened after 6,000 rays the gain is -0.046, and
after 12,000 or 24,000 rays it is within its standard error of 0.008.

2.10 Paths at the ports
-----------------------

Every slice output goes straight to a flip-flop of the top. Every input
port of either level, and every slice output in the top, reaches a
flip-flop through at most a few gates (a select, a qualifier or a short
decode) and never reaches the enable of a clock gate. The budgets rest on
this. The slice's constraints leave the top 250 ps of each period for the
wire across the spine to or from a flip-flop, and a gate's enable is due
earlier than a flip-flop's data because the gate's clock arrives earlier.
The top's own inputs arrive 400 ps (ray ports) and 480 ps (L1) into the
period at the die edge.

The port path check (``make port-paths``, ``scripts/checks/port_paths.py``)
synthesizes each level as the flow does, with its clock gates inferred,
maps the logic to simple gates of two and three inputs, and follows each
input port, and in the top each slice output pin, to the first flip-flop,
clock gate, SRAM or port. It fails on a gate enable and on more than five
gate levels, and on an output that is not driven by a flip-flop. It holds
``scan_en`` and ``test_mode`` low, as the functional constraints do, and
leaves out the clocks and the scan ports. The table gives what it found on
the RTL of commit 69e8257 and the change made to each port.

=========================  =====  =================================  =========================================
Port                       Level  Reached before a flip-flop         Change
=========================  =====  =================================  =========================================
``pkt_valid``              top    lane grant gates, 22 levels        registered at the spine centre, and a
                                                                     grant to an idle lane sends its first
                                                                     credit at once (section 2.6)
``close_valid``            top    close pick gate, 18 levels         registered before the close arbiter
``active``                 top    root clock gate                    registered at the column tap (section
                                                                     4.3)
``l1_rsp_valid``           top    L1 port register gate, tracker     port register loads on ``l1_rsp_ready``,
                                  and ready, 8 levels                tracker and credit act a cycle later
``l1_req_ready``           top    request register gate, tracker,    request register loads only while empty,
                                  7 levels                           tracker pushed a cycle later
``ray_inN_valid``          top    skid entry gates                   entries load on ``ray_inN_ready``
``reg_*``                  top    register gates, 6 levels           sampled into flip-flops first
``ray_valid``              slice  input queue entry gates            the free tail entry loads in every cycle
``desc_valid``             slice  descriptor register gate           register loads a cycle later
``out_credit``             slice  output register gate, tag state,   output register takes the next beat in
                                  10 levels                          every cycle of a packet, bin state a
                                                                     cycle later
``age_limit``              slice  expiry compare, 15 levels          registered first
``ray_outN_ready``         top    port FIFO head gate, 2 levels      head gate enabled while a beat waits or
                                                                     arrives, ready selects hold or next beat
=========================  =====  =================================  =========================================

A valid/ready output must load its next beat at the edge of a transfer,
so ``ray_outN_ready`` acts on the port FIFO head in the same cycle. The
head is therefore clocked whenever a beat waits behind it or arrives, and
the ready only selects its next value (next beat, or the held one), which
gives every flip-flop the same next state as a load on ready. The select is
an AND-OR of one-hot terms, because synthesis folds a 2:1 select of a
flip-flop's own output back into its enable, and so into the clock gate.
The same FIFO serves as the fetch unit's close queue, where the select adds
one gate level. With the changes, both levels pass. The deepest remaining
paths have five gate levels: the instance hash at the ray inputs, the close
cause decode of the status counters, ``l1_rsp_valid`` into the ready
flip-flop, ``close_inst`` into the close queue head and the slice's
``ray_valid`` into its queue counts. ``ray_outN_ready`` reaches the FIFO's
counts and its head through four gate levels.

Some registers are now clocked in cycles in which they take nothing. The
head of each input skid register loads in every cycle in which its port is
ready and the head is free, which includes the idle unit, and the tail
entry of each slice's input queue in every cycle while the queue is not
full and the slice's clock runs. The head of each port FIFO is clocked
while its port holds it back and further beats wait or arrive. The idle and
quarter-rate power ratios of section 6 have not been measured since.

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
and waits at the tag stage until a bin is FREE again. A bin is FREE from
the edge after the one that loads the last ray of its packet into the
output register, which is about one L1 round trip and one packet after the
eviction. While the ray waits, the tag stage takes no further ray, and the
credits stop once the rays tagged before it have been written. Once the 8
credits are spent, an input port whose next ray goes to that slice waits
too, so an eviction can stall the whole unit for about one L1 round trip.

The close rules stay as specified. The throughput figure is rated at
``BINS`` / 2 live instances per slice. Evictions still occur there, because
the output lanes limit the unit and closed bins take up the spare half of
each slice. In the reference model 5.5% of the closes at ``BINS`` = 16 are
evictions. The bench's ``test=workload`` run at seed 1 (commit 4d43e13)
has none among the 385 closes of its window.
With more live instances than bins nearly every new bin needs an eviction.
The model loses up to 83% of the input cycles (record section 4.4). The
bench's ``test=crowded`` run at seed 4, with 24 live instances per slice,
gives 0.389 rays a cycle, with an input port refused in 3,248 of its 4,000
port cycles and 710 of 972 closes by eviction. This loss is a known limit
of the close rules.

An evicting ray waits until its slice has closed the evicted bin, fetched
its descriptor and sent its packet. The port changes of section 2.10 put
the cycles below on that path.

======================================  ==========================================
Added cycle                             Cause
======================================  ==========================================
close taken a cycle later               registered ``close_valid`` (section 2.5)
next close of a slice a cycle later     ``close_ack`` at most every third cycle
request a cycle later behind another    request register loads only while empty
response a cycle later behind another   ``l1_rsp_ready`` low after each response
grant a cycle later on a busy lane      registered ``pkt_valid`` (section 2.6)
bin freed a cycle after its last ray    bin state follows the credit by a cycle
======================================  ==========================================

The tracker is also pushed a cycle after the request, which delays a
response only from an L1 that answers in the next cycle. The loss was
measured with the bench of commit 4d43e13, built with the Verilator options
of ``make bench`` once on the RTL of that commit and once on the RTL of
commit 28bc561, which is the RTL first frozen at commit 9ff454e. The bench
is the same at both commits. Each build was run at seeds 1 to 150
(``+test=crowded +seed=N``). The table gives the figures, and every run
passed.

=============================================  ========  ========
``test=crowded``, seeds 1 to 150               28bc561   4d43e13
=============================================  ========  ========
rays a cycle out, mean                         0.425     0.404
rays a cycle out, lowest                       0.366     0.342
rays a cycle out, highest                      0.478     0.470
input port refused, mean of 4,000 port cycles  3,147     3,187
closes by eviction in the window, mean         812       778
closes by age in the window, mean              235       261
=============================================  ========  ========

The paired difference of the means is -0.021 with a standard error of
0.003. The same builds give no change in ``test=workload`` at seeds 1 to 200
(-0.001, standard error 0.005) or in that bench's ``test=quarter`` at seeds
1 to 100 (-0.001, standard error 0.002), because at ``BINS`` / 2 live
instances an eviction is rare.

3.3 Back-pressure
-----------------

The unit handles back-pressure at each interface as given below. None of
these cases drops a ray.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Effect
   * - ``ray_outN_ready`` low
     - The port FIFO fills and the lane arbiter stops the ``out_credit``
       pulses of that lane. The packet keeps its lane. The other lane runs
       on until the response at the head of the L1 stream is for a slice
       that cannot start its packet (Erica-RBU Ports, Registers and Timing,
       section 3.4) because an earlier packet of the slice is still loading
       into the held lane. From then both ports, and then
       the inputs, wait until ready rises. The lane choice does not see
       ready, so with both lanes idle a lone packet goes to lane 0 even
       while port 0 is held.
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

===========  ===================  =====================  =====
Clock        Domain               Functional period      Shift
===========  ===================  =====================  =====
``clk``      core, both levels    888.88 ps (1.125 GHz)  10 ns
``clk_reg``  register block, top  5 ns (200 MHz)         10 ns
===========  ===================  =====================  =====

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1).

4.2 Insertion delay and skew
----------------------------

The ``clk`` port is on the south edge below the spine centre. The top's
clock has two parts. The slice trunk is laid by the flow's clock script: a
buffer where the port's wire reaches the spine, a root at the spine's
middle, one buffer for each half of the spine and one for each column of
two slices, and the slice root gates at the slice clock pins. The slice
pins are evenly spaced, so every branch has the same cells and lengths.
The top's own registers hang on a branch from the trunk's root, behind one
buffer. Their clock gates are cloned into groups of at most 32 registers
within 30 um, the ungated registers sit behind group buffers of the same
size, and the tree builder builds that branch. The trunk and the
branch's own nets are routed on M4 to M7 and estimated on M4 and M5, the
nets to register clock pins on every layer. A gate or group buffer with
a single register gets no tree below it and is delayed to the others.

The budget is set at the slow corner with extracted parasitics. A slice's
own tree is measured flat on Top Route Run 5: below each slice pin its
SRAM clock pins come first and its registers last, 86 ps apart (197.5 to
283.5 ps below the pin where the pin's slew is small). The slice's mean
register arrival, 242 ps below its pin, lies within 5 ps of the centre of
its register window. The top's own registers are built to that centre,
read from the earliest and latest tree paths of the slice's slow view,
because the insertion and skew limits bind at the window's ends.

==========================================  ==========  ======
Segment                                     Budget      Limit
==========================================  ==========  ======
``clk`` port to each slice clock pin        240 ps      none
spread of the eight slice clock pins        20 ps       none
slice clock pin to its registers and SRAMs  200 to 290  350 ps
top's registers from the ``clk`` port       440 to 530  590 ps
every register and SRAM pin, flat           440 to 530  590 ps
skew over both levels                       90 ps       100 ps
==========================================  ==========  ======

The window's top, 240 + 290 = 530 ps, leaves 60 ps to the insertion limit,
and its width is the slice's own 86 ps, so the top's registers must stay
inside the slices' window. In Top Route Run 5 the tree builder put the
slice pins at 294.9 to 405.1 ps and the top's registers at 462.6 to
870.7 ps, so the flat insertion was 870.7 ps and the skew 408.0 ps. With
the trunk, the tree stage's estimate puts the eight pins within 1.4 ps of
each other at 269 to 271 ps and the top's registers at 447 to 525 ps
(record ``rbu_top_clock_3``). Routed and extracted in Top Route Run 6,
the pins lie at 266.7 to 277.5 ps and the flat insertion is 572.8 ps, but
the top's own registers spread from 417.6 to 572.8 ps, so the skew is
155.1 ps. The ``clk_reg`` tree serves only the register block at the spine
centre.

4.3 Clock gating
----------------

Each slice's root clock gate is an integrated clock gate in the top at the
slice's column tap. It is enabled by a copy of the slice's ``active``
registered at the tap, by any input pulse to the slice and by a registered
copy of those pulses, and by the slice's reset copy while that is asserted,
all from flip-flops of the top. The registered pulse covers the edge after
a pulse, before the registered ``active`` has risen, and the slice sees at
most one edge more when it goes idle. The gate is therefore open one cycle
ahead of the first ray, descriptor or age event. Its test enable is
``scan_en | test_mode``. Inside both levels, registers that load in few
cycles (queue entries, tag entries, descriptor registers, FIFO entries)
sit behind local clock gates inferred in synthesis, 78 in a slice and 55 in
the top besides the eight root gates. With the port changes of section 2.10
the port path check's synthesis gives 78 in a slice and 56 in the top. The gates stand behind the wrapper
``rbu_clock_gate``. Before the top's tree is built, each of its gates that
drives more than 32 registers, or registers over more than 30 um, is
cloned once for each group of its registers, with the same clock, enable
and test enable (445 gates in Top Clock Tree Run 2).

The requirement of at least 92% of flip-flops behind clock gates is judged
flat over the whole unit, where every slice flip-flop sits behind its root
gate. The project's gating script (``scripts/targets/clock_gating.py``)
counts the flip-flops whose clock passes through a gate, on the placed
databases of Slice Placement Run 5 and Top Placement Run 3, as given below.

=====================================  ================  =====
Count                                  Gated flip-flops  Share
=====================================  ================  =====
slice, its own gates only              4,928 of 5,390    91.4%
top, its own and root gates            9,730 of 10,140   96.0%
whole unit, flat, root gates included  52,850 of 53,260  99.2%
=====================================  ================  =====

A slice alone has 462 flip-flops on its bare clock pin, so the 92% is not
met at each level, and the script reports the slice's own figure as a
failure beside the flat pass.

5 Floorplan
===========

5.1 Cell area
-------------

The first outline was estimated from a mean cell area of 0.152 um\ :sup:`2`,
taken from the kit's cell LEF for an assumed mix of cell classes, and from
the plan's 24,000 cells. The slice now takes its outline from its own
synthesized netlist. After the scan swap its standard cells cover
3,265 um\ :sup:`2` (Slice Placement Run 4), for 19,562 cells at ``BINS`` =
16 (Slice Sizing Run), a mean of 0.167 um\ :sup:`2`. The scan flip-flops
alone are 5,390 of those cells.

5.2 Slice
---------

Utilization is counted as standard cells, with taps, tree and repair
buffers and without fill and decap, plus SRAMs, over the core, on the
final layout. It is 53%. The floorplan step derives the core from the terms
below, with a growth allowance for the taps, the clock tree and the repair
buffers that are still to come. The allowance is the growth measured from
the scan netlist to the routed slice in Slice Route Run 3, 3,265 to
3,945 um\ :sup:`2` of cells with taps, or 1.21. The allowance of 1.10 used
before left that slice at 55.7%.

======================================  ==========
Term                                    Area (um2)
======================================  ==========
standard cells after the scan swap      3,292
growth allowance, x 1.21                3,983
4 x ``fakeram_256x64`` (16.72 x 42 um)  2,809
sum                                     6,792
core at 53%                             12,815
======================================  ==========

The slice must be 30 um wider than high for the top's 2:1 shape (section
5.4). The step solves for that shape and rounds the height up to whole rows
of 0.54 um. A margin of one row on each side makes the die. The slice is
designed in orientation R0 with its ports on its south edge, which faces
the spine. The README gives the routed outline and utilization.

The SRAMs stand upright along the north edge, 36 nm below the core's top
edge. Every signal pin of a ``fakeram_256x64`` is on its west edge on M4,
139 pins at 0.288 um pitch, so the macros are placed as two pairs, each
with the pins of its two macros facing each other across a pin channel.
From west to east the order is MY, channel, R0, MY, channel, R0, and the
outer macros stand flush with the core's sides, because a row under 14 um
wide beside a macro gets no tap. A channel is 19 um wide, which leaves rows
of 15 um inside the 2 um halos for the buffers at the pins. The middle gap
between the pairs is 21.3 um. The macros take the top 42 um of the core's
height, and the rest of the slice holds the logic, with the input queue and
output register along the south edge.

The 1,056 signal pins of the slice (Erica-RBU Ports, Registers and Timing,
section 7) lie on the south edge, on M5 and M3, in groups that follow the
data flow from west to east: rays in, closes and control, test, the clock
at the middle, descriptors, packets out. On every fourth track the edge
holds 661 pins on M5 and 882 on M3, so the pins use 68% of those places.
Every port buffer is moved to the core edge at its pin after global
placement, so the slice's abstract carries no wire from the pin into the
core (Slice Placement Run 5). The slice routes M1 to M6. It has M1 and M2
rails, M5 and M6 straps at a 5.4 um pitch, and its supply pins on M6. Its
M5 straps join the M4 supply stripes of the SRAMs.

5.3 Spine
---------

The spine is the band between the two rows of slices. It holds all of the
top's logic and every horizontal wire of the top, because the top has no
horizontal routing layer above the slices (M7 is vertical and M8 carries
power). Its height is set by the wires that cross its busiest cut, just
west of the spine centre, which are listed below.

=================================================  =====
Wires across the cut                               Count
=================================================  =====
input buses, 2 x (ray, instance ID, valid, slice)  568
output lanes, 2 x (data, header, last, valid)      518
descriptor bus to the western columns              452
closes and ``close_ack`` of four slices            112
``pkt_valid``, ``pkt_rays``, ``out_credit``        32
``desc_credit``, ``desc_ready``                    8
age limit                                          15
credits, resets, scan and test                     14
total                                              1,719
=================================================  =====

The horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch) give
36.5 tracks per um of height. M2 is left to the cells. Long wires are
planned at 65% of the M4 and M6 tracks, which leaves room for the M6
straps, the vias of the vertical pin wires and local routing. That needs
72.5 um. The spine is made 141 rows high, 76.14 um, where the wires take
62% of the tracks.

The same band holds the ray input pins at its west end and the output pins
at its east end, on M4 and M6. On every second track a 76 um edge has 1,386
places for 562 input pins and 520 output pins. In Top Placement Run 3 the
top's own cells cover 6,297 um\ :sup:`2`, 15% of the spine's area, so the
cells do not set its height.

5.4 Top
-------

The top is a 2:1 rectangle with two rows of four slices facing the spine.
The upper row is placed R0 and the lower row MX, so both rows have their
ports on the spine and every bus has the same x position in the upper and
lower slice of a column. Neighbouring slices in a row are 12 um apart, and
the slices stand 2.16 um (four rows) from the die edge. With slice die
width W, slice die height H and spine height S = 76.14 um, the outline is

- width 4 W + 3 x 12 + 2 x 2.16 um,
- height 2 H + S + 2 x 2.16 um,

and the 2:1 shape holds when W - H is about 30 um. The slice of section
5.2 gives the sizes below, which Top Route Run 6 reported.

=====================  =================  ===============
Item                   Size (um)          Area (um2)
=====================  =================  ===============
slice die              130.464 x 100.440  13,104
spine                  562.194 x 76.14    42,806
top die                562.194 x 281.340  158,168
=====================  =================  ===============

The die is 1.998 times as wide as high. Column c (0 to 3) holds slice c in
the upper row and slice c + 4 in the lower row. The slices are placed as
follows, with the lower-left corner of each slice's placed outline in um,
as read from the routed database of Top Route Run 6.

==========  =====  ====================================  ======  ===========
Slices      Row    x                                     y       Orientation
==========  =====  ====================================  ======  ===========
0 to 3      upper  2.160, 144.576, 286.992 and 429.408   178.74  R0
4 to 7      lower  2.160, 144.576, 286.992 and 429.408   2.16    MX
==========  =====  ====================================  ======  ===========

Neighbouring slices stand 11.952 um apart (``scripts/targets/channels.py``
on Top Route Run 6).

The pins of the top are grouped by interface on one edge each.

===================  =====  ======  ==========================
Interface            Edge   Layers  Position
===================  =====  ======  ==========================
ray inputs           west   M4, M6  spine band
ray outputs          east   M4, M6  spine band
L1                   north  M7      within 60 um of the centre
register port, test  south  M7      within 30 um of the centre
clocks and resets    south  M7      within 30 um of the centre
===================  =====  ======  ==========================

The input stage is at the spine's west end and the port FIFOs at its east
end. The L1 unit, the lane arbiter, the register block, the reset
synchronizers and the clock root are at the spine centre, between columns 1
and 2. The L1 pins run straight down over the upper slices on M7, and the
register, test, clock and reset pins run up over the lower slices. The
longest buses are the input buses from the west end to the column taps of
column 3, about 480 um, which need repeaters. In Top Placement Run 3 the
worst paths instead run from the ``l1_rsp_valid`` pin on the north edge to
the fetch unit's tracker at the spine centre, 150 um across an upper slice
(section 5.6).

5.5 Power grid
--------------

The slices route M1 to M6 and the top M1 to M7, so a top wire crosses a
slice only on M7 and only north to south. The spine has the slice's M1 and
M2 rails and M5 and M6 straps. The top's upper straps are given in the
table below. Each row repeats a pair of straps, one of each rail, at the
pitch. Sizes are in um, and positions are strap centres.

==============  =====  =======  =====  ===============================================
Layer           Width  Spacing  Pitch  Position
==============  =====  =======  =====  ===============================================
M7, spine       0.544  0.192    10.8   VSS at 2.0 from the core edge
M7, each slice  0.544  0.192    10.8   VSS at 9.244 and VDD at 9.980 in the slice
M7, each slice  0.544  1.664    one    VDD at 62.508 and VSS at 64.716 in the slice
M8              2.0    1.0      6.0    VDD at y = 3.66 + 6 k
M9              2.0    1.125    6.25   a pair around each bump column, VDD to the west
==============  =====  =======  =====  ===============================================

M8 and M9 carry only power, so their straps have the layers' maximum width
of 2 um and the 1 um spacing of wide metal, and cover two thirds of each
layer. Over a slice the M7 straps land on the slice's M6 supply pins through
via stacks, which leaves the M7 tracks between them to signals. In the drop
analysis a slice draws its current at the middle of its supply pins (x =
63.612 um in the slice), so the M7 straps over a slice put two pairs on
that line, VDD at 62.508 and 63.980 um and VSS at 63.244 and 64.716 um. A
slice has 12 pairs, as in the first pass, so no M7 track is lost to
signals, but the free tracks over a slice lie elsewhere.

The top is fed from one bump array at 50 um pitch on M9, shared by VDD and
VSS in a checkerboard. Along a row the bumps alternate between the rails,
and the next row is shifted by one site, so each rail has a bump every
100 um along a row and its nearest bumps 70.7 um away on the diagonal. Six
rows of 11 sites give 33 bumps for each rail. The first plan gave each rail
a 50 um grid of its own, which is twice the bumps of one array. The array's
offset against the die is free, and it is chosen so that a bump row lies
over each band of SRAMs near the north and south edges (y = 2.7 to 44.7 um
and 230.1 to 272.1 um), which draw about 3.6 W/mm\ :sup:`2` at 1.25 times
full load. The rows lie at y = 12.43 + 50 j um and the columns at x =
24.62 + 50 k um, which centres the array on the die. Each bump is modelled
as one source point on the centre line of its rail's M9 strap under the
pad, 1.5625 um west (VDD) or east (VSS) of the column
(``signoff/rbu_top.toml``).

Top Grid Run 1 measured this grid on the database of Top Route Run 5 with
its upper straps rebuilt: 0.96% on VDD and 1.03% on VSS at the top. On the
same database with only the bump model corrected the drop was 2.57% and
2.94%.

5.6 Placement results
---------------------

The table gives the latest placements of both levels. Timing is at the slow
corner with ideal clocks and placement parasitics, and the placed target
was a setup WNS of -44 ps or better. The top placed its slices from the
abstract of Slice Placement Run 5, which comes from a placement without a
clock tree, so every top figure is an estimate.

====================  =====================  ===================
Figure                Slice Placement Run 5  Top Placement Run 3
====================  =====================  ===================
stage reached         detailed placement     detailed placement
die (um)              127.224 x 97.200       549.216 x 274.860
cells                 19,895                 38,479
flip-flops (scan)     5,390 (5,390)          10,140 (10,136)
cell area (um2)       3,286                  6,297
utilization           50.7%                  not a target
setup WNS / TNS (ps)  +92.0 / 0              -19.4 / -94.6
failing endpoints     0                      9
hold WNS, ideal (ps)  -0.3                   +0.9
====================  =====================  ===================

The slice's worst paths are logic depth in the SRAM port's read choice and
in the one-cycle tag match. The top's failing endpoints all start at
``l1_rsp_valid`` and end in the fetch unit, because the tracker's pop in the
cycle of the handshake moves its count, its read pointer and the next
``l1_rsp_ready``. The fetch unit now pops a cycle after the handshake
(section 2.10). The floorplan check failed on Top Placement Run 3, whose
power grid also made supply pins on M1, M2, M6 and M8, because the core was
the whole die. The floorplan now insets the top's core by the slices'
2.16 um margin. Both levels have since been routed to GDS and run through
signoff in both modes. Their results are in the run records and the
README.

5.7 Die-area goals
------------------

The die-area goals of the two levels are the outlines that the 53% target
gives to the routed slice, with about 1.5% for growth. Slice Route Run 3
counts 6,754 um\ :sup:`2` of standard cells with taps and SRAMs, and the
rest follows from the slice's 2:1 rule of section 5.2 and the top's outline
rule of section 5.4.

=====================================================  ============
Term                                                   Value
=====================================================  ============
routed slice, cells with taps and SRAMs                6,754 um2
core at 53%                                            12,743 um2
with 1.5% growth                                       12,934 um2
slice die, W = H + 30 um on the core, 0.54 um margins  131 x 101 um
slice goal                                             13,200 um2
top die, 4 W + 40.32 um by 2 H + 80.46 um              564 x 282 um
top goal                                               160,000 um2
=====================================================  ============

Slice Route Run 4 has a die of 13,104 um\ :sup:`2` and Top Route Run 6 one
of 158,168 um\ :sup:`2`, both inside their goals.

6 Power and IR drop
===================

The power targets are given in the table below. Full load is the sustained
two-ray workload with every bin cycling.

============================================  ================
Target                                        Limit
============================================  ================
idle standard-cell power                      15% of full load
standard-cell power at a quarter of the rate  40% of full load
flip-flops behind clock gates, flat           at least 92%
SRAM enabled without a read or write          never
static IR drop per rail at 1.25 x full load   3%
============================================  ================

The sustained workload reaches only ``rays_per_cycle``, not two rays a
cycle, so the drop at its own power is scaled by 1.25 x 2.0 /
``rays_per_cycle``. At the bench's 1.540 (``test=workload`` at seed 1,
``make bench`` at commit a8835d6) the factor is 1.623, so the drop at the
workload's power must stay within 3% / 1.623 = 1.85%. The drops of the two
levels add, and the budget is shared out as given below, by the measured
drop of the slice.

=============  ======================
Level          Drop at workload power
=============  ======================
``rbu_slice``  0.4%
``rbu_top``    1.5%
sum            1.9%
=============  ======================

The shares hold the limit down to 1.58 rays a cycle. The bench's figure is
below that, so the summed drop at the exact factor decides. The project's IR
script (``scripts/targets/ir_drop.py``, ``make targets-ir``) reads each
level's drop per rail from its sign-off report and ``rays_per_cycle`` from
the top's, reports the summed drop at the exact factor and fails above 3%.
The README gives its latest figure.

Each SRAM is taken at 4 mW times the fraction of cycles in which the bench
enables it. The four macros of a slice are enabled together, in every
cycle with a read or a write. The bench derives that fraction from the rays
written and read in its window, because every ray is written once and read
once. In ``test=workload`` at seed 1 it is 0.385 over all slices and 0.389
for the busiest slice, against 0.408 in the model's steady runs at
``BINS`` = 16 (record section 5). A macro of the busiest slice then draws
about 1.6 mW at the sustained workload and 2 mW at two rays a cycle. The
four macros of a slice draw about 8 mW at full load over their
2,809 um\ :sup:`2`, or 2.8 W/mm\ :sup:`2`, and the bumps and straps over the
SRAM rows set the top's drop. The kit models the SRAM at one typical corner
only, so every power figure that includes it is an estimate.

6.1 Load points of the power ratios
-----------------------------------

The idle and quarter-rate ratios compare standard-cell power at three load
points of one bench, each from its own run on the routed netlists. Full
load is the sustained workload of Erica-RBU Ports, Registers and Timing,
section 8 (``test=workload``), at the power that it draws, without the
scaling to two rays a cycle that the IR drop uses. A quarter-rate run
offers a quarter of the ray rate that full load reaches on the same bench.
Idle is the unit configured and offered nothing.

=============  ============  ====================================================
Load point     Bench run     Traffic
=============  ============  ====================================================
full load      ``workload``  both ports offer a ray in every cycle
quarter rate   ``quarter``   the workload first, then a quarter of the
                             ``rays_per_cycle`` that it reached
idle           ``idle``      none, for a window of 2,000 cycles
=============  ============  ====================================================

The ``test=quarter`` run uses the seed of ``test=workload``, so its first
part repeats that run and measures the same ``rays_per_cycle`` (1.540 at
seed 1, ``make bench`` at commit a8835d6). After a drain it offers a
quarter of that figure, evenly spaced and split between the two ports, to
the same 8 live instances per slice with ``AGE_LIMIT`` at 1024. Its window opens once
2,000 rays have entered and lasts 8,000 cycles. At this rate nearly every
bin closes by age with about 7 rays, and the rays leave in packets, so a
window of 2,000 cycles holds only two age limits. Over seeds 1 to 12 the
ray rate out of such a window was 0.86 to 1.02 times the rate offered, and
out of 8,000 cycles 0.98 to 1.01 times. The run prints
``quarter_offered_per_cycle``, ``quarter_rays_per_cycle`` (ray beats out
per cycle, as ``rays_per_cycle``) and ``quarter_share_of_full``, and it
fails unless the rate out is within 3% of a quarter of the full-load
figure. At seed 1 the run offers 0.385 and sends 0.383 rays a cycle, a
share of 0.249, with an SRAM enable fraction of 0.096.

6.2 Measured power
------------------

The table gives standard-cell power at the typical corner, flat over the
top and its eight slices, at the load points of section 6.1. It comes from
``make targets`` in the ``make signoff`` run of Top Route Run 19 at commit
02b13ad, with each bench run on the routed netlists of both levels. Full
load is the settled window of ``test=workload`` at seed 1, 40,000 cycles
after the first 16,000 rays.

============  ==========  ==================  ===========
Load point    Power (mW)  Share of full load  Target
============  ==========  ==================  ===========
full load     82.80       100%
quarter rate  54.95       66.4%               at most 40%
idle          13.78       16.6%               at most 15%
============  ==========  ==================  ===========

Both targets are missed. At idle the top draws 13.09 mW and the eight
slices 0.69 mW. This run has not been broken down by unit. Power Breakdown
Run 2 did so for the idle run of Top Route Run 7, over the same 2,000 idle
cycles. It put 5.65 mW of the top's idle power in the top's clock tree from
the port to its clock gates and group buffers, which toggles in every
cycle, and 4.20 mW in the input skid registers, which load the random data
that the bench drives on a ray input while its valid is low.

7 Test
======

Every flip-flop except the reset synchronizers is a scan flip-flop. The
chains stay inside one clock domain, so they need no lockup latch, and they
shift at 100 MHz. Each slice's four chains run through its own
``scan_in`` and ``scan_out`` ports, and the top's chains hold only the
top's own flip-flops. The chain numbering is given in Erica-RBU Ports,
Registers and Timing, section 3.6. No chain may hold more than 1,500
flip-flops, and none may end on the first stage of a synchronizer.

The chains are not yet stitched. The counts below were taken on the placed
databases of Slice Placement Run 5 and Top Placement Run 3, the top's by
the clock port that each scan flip-flop's clock comes from.

========  ===========  ==========  ==========  =============
Chains    Clock        Level       Scan flops  Longest chain
========  ===========  ==========  ==========  =============
0 to 31   ``clk``      each slice  5,390       1,348
32 to 38  ``clk``      top         9,680       1,383
39        ``clk_reg``  top         456         456
========  ===========  ==========  ==========  =============

The four flip-flops left off the chains are the two stages of each reset
synchronizer. Every chain is within its limit, with 610 flip-flops in hand
in a slice and 820 in the top's ``clk`` chains. The port changes of section
2.10 add 18 flip-flops to a slice, 41 to the top's ``clk`` chains and 40 to
its ``clk_reg`` chain (port path check's synthesis at commit 4d43e13), which
leaves 592 in hand in a slice, 779 in the top's ``clk`` chains and a
``clk_reg`` chain of 496. The slice's units count as follows, from the RTL
after elaboration at ``BINS`` = 16, and synthesis kept the total.

======================================  ==========
Slice unit                              Flip-flops
======================================  ==========
input queue, 8 entries                  2,396
drain buffer, 4 entries                 1,034
descriptor and output registers         757
tag entries                             545
age (open times, time stamp and limit)  471
close queue                             193
SRAM port and clock request             12
total                                   5,408
======================================  ==========

The tag stage, age and close queue grow with ``BINS``. At 32 bins the slice
synthesizes to 6,780 flip-flops (Slice Sizing Run), which four chains of
1,500 cannot hold.

8 Sizing
========

``BINS`` is planned at 16 and may be set from 8 to 32. The plan sets it
after the first synthesis to the value whose slice count comes nearest
24,000 cells, and the specification adds the constraints below.

- The bound of section 2.9 falls with the depth, so a larger ``BINS``
  lowers the throughput. The modelled figure is a constraint on the choice.
- The summed IR drop at the exact factor of section 6 must stay within 3%
  at the lowest figure.
- The slice's flip-flops must fit its four scan chains (section 7).

The slice was synthesized at each size (Slice Sizing Run), and the
reference model gives the throughput for each (record sections 4.1 and 6).
The table gives the counts, with the four SRAM macros among the cells, and
the lowest modelled figure for both queue arrangements, with the IR factor
at the lower of the two.

====  =====  ======  =====  ======  =======  =======  =========
BINS  DEPTH  Cells   Flops  steady  lowest,  lowest,  IR factor
                                    apart    shared
====  =====  ======  =====  ======  =======  =======  =========
8     32     15,853  4,796  1.708   1.691    1.474    1.70
16    16     19,566  5,390  1.629   1.583    1.584    1.58
32    8      27,324  6,780  1.487   1.487    1.533    1.68
====  =====  ======  =====  ======  =======  =======  =========

The count rule alone would choose 32 bins, whose 27,324 cells come nearest
24,000. That size breaks the chain limit with 6,780 flip-flops against
4 x 1,500, and it lowers the throughput with either queue arrangement. With
the shared input queue of the RTL, 8 bins gives the lowest figure of the
three. ``BINS`` therefore stays at 16, where the slice is 18% below the
plan's cell estimate in synthesis. The choice and the counts behind it are
kept in Slice Sizing Run: Cells by BINS.

9 Verification
==============

The reference model (``make model``) gives the expected figures and checks
the close rules in its self-test. The self-checking testbench ``rbu_tb``
runs the whole unit in nine runs, which ``make bench`` passes to the
sign-off bench check of each level. Every run checks each ray's payload,
order and packet, each header against its L1 response, the port rules of
Erica-RBU Ports, Registers and Timing, and the header latency of section
2.7, and fails if any case that the run must show is not seen. The table
gives the runs, each with its seed, and their figures from ``make bench``
at commit 4d43e13 (the signoff runs of both levels, stages design and
bench, where the slice is tested where it stands in the top). Every run
ended in BENCH PASS, and the cases are those that the run reported seen.
At commit ced69c6 every run prints the same lines. The rows of
``test=workload`` and ``test=quarter`` are from ``make bench`` at commit
a8835d6, whose other runs print the same lines as at commit 6d00f52.

==========================  =================================  ===========================
Run                         Content                            Figures
==========================  =================================  ===========================
``test=workload`` seed 1    sustained workload                 ``rays_per_cycle`` 1.540,
                                                               SRAM enable 0.385
``test=quarter`` seed 1     full load, then a quarter of the   0.385 rays a cycle offered,
                            ray rate that it reached           0.383 out (share 0.249)
``test=idle`` seed 3        no traffic                         no ray out
``test=crowded`` seed 4     24 live instances per slice        0.389 rays a cycle out
``test=directed`` seed 5    directed cases of the design       17 cases
                            review
``test=resets`` seed 6      each reset alone, both together,   17 cases
                            minimum lengths, first-cycle
                            accesses, random start
``test=sweep`` seed 7       resets in each cycle of a commit   9 cases
                            and a snapshot, random start
``test=traffic`` seed 8     back-pressure on every port,       7 cases
                            register traffic
``test=tracker`` seed 9     tracker full, L1 latency 90 to     32 requests outstanding
                            120 cycles
==========================  =================================  ===========================

Mutants and coverage come from the sign-off checks of both levels (``make
mutants``, ``make coverage``). At commit 4d43e13 the top caught 26 of 30
mutants, with one more proved equivalent, and 19 of 20 control mutants, and
the slice 27 of 30 and 20 of 20. At commit 9ff454e the figures were 28 and
18, and 29 and 18. The mutants are drawn from the RTL, so the two sets
differ. Of the eight survivors, two are equivalent: a held value of the
slice's output register that no beat reads, and a bit of its beat count
that is never set. Three change only the clock gating or move an internal
event by a cycle, which no port shows: a root gate's test enable stuck
high, ``bins_busy`` stuck high, and ``active`` without ``ray_valid``. One
changes ``close_inst`` in the first cycle of ``close_valid``, which the top
never reads. Two need tests that the bench does not have. A bin's count of
queued writes stuck below 8 shows only when the bin closes by eviction with
all its rays still queued. ``pkt_valid`` rising a cycle late for a slice's
next packet costs a lane cycle but breaks no port rule. Line coverage is
99.8% and branch coverage 99.6% at the top (99.6% and 99.6% for the slice)
at commit 4d43e13, with two lines of the tag stage not reached at either
level. The four-state Icarus
check (``make xprop``) runs each level through reset and traffic and fails
on an unknown control output, and it passes at both levels at commit
4d43e13. The port path check (``make port-paths``, section 2.10) passes at
both levels at that commit, and at commit ced69c6 with no allowance for
``ray_outN_ready``. At commit ced69c6 the top's mutants gave 26 of 30, with
one more proved equivalent, and 19 of 20. The sign-off bench also passed on
the slice's synthesized and routed netlists in the full signoff run of
commit 2adcf35 (gatesim, 18 of 18 items). The RTL of commit 4d43e13 has no
netlist yet, so neither gatesim nor equivalence has run on it.

9.1 RTL freeze
--------------

The RTL was first frozen at commit 9ff454e. The routed top's sign-off run
(Top Route Run 5) then missed setup on a slice output and an L1 input that
drove clock gate enables across the spine, which section 2.10 rules out,
and the port path check found the other ports of both levels that broke
the same rule. Commits 7d3d516, a9d7f7c, a156729 and 4d43e13 change them,
and the RTL is frozen again at commit 4d43e13 (Port Path Run: Gate
Enables at the Ports). The routed top of the release run then missed setup
from ``ray_outN_ready`` into the port FIFO head's clock gate, and commit
ced69c6, the last commit that changed ``rtl/``, loads the head from
flip-flops alone with every flip-flop's next state unchanged (Port FIFO
Head Run: Ready off the Gate). From the freeze on, coverage is part of the
landing checks, and an RTL change needs a reason from a report, a review or
a failing test, recorded in ``runs/`` with the run that found it.
