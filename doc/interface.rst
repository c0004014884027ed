=====================================
Erica-RBU Ports, Registers and Timing
=====================================

1 Overview
==========

Erica-RBU takes rays on two input ports, sorts them by instance ID into
bins, fetches the descriptor of each closed bin from the core's L1 and sends
each bin as one packet on one of two output ports. Every port is synchronous
to ``clk`` except the register port, which is synchronous to ``clk_reg``. The
two clocks are asynchronous to each other.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both valid and ready are high. A source holds valid and its payload
stable from the cycle in which it raises valid until the transfer. Every
output of the unit comes from a flip-flop. Every input other than the
clocks and the test pins reaches a flip-flop through at most a few gates and
never reaches the enable of a clock gate. ``ray_outN_ready`` selects the
next value of the port's output register, which is clocked whenever a
further beat waits behind it or arrives.

2 Parameters
============

The parameters below set the sizes seen at the ports.

============  =========  ============================================
Parameter     Value      Meaning
============  =========  ============================================
``SLICES``    8          slices, one per value of the instance hash
``BINS``      16         bins per slice (8 to 32)
``DEPTH``     256/BINS   rays per bin
``TRACKER``   32         L1 requests that can be outstanding
============  =========  ============================================

3 Top-level ports
=================

3.1 Port list
-------------

The top level ``rbu_top`` has the ports below. Widths are in bits.

======================  =====  =====  ==========================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================
``clk``                 in     1      core clock, 1.125 GHz
``clk_reg``             in     1      register clock, 200 MHz
``rst_n``               in     1      core reset, asserted low, asynchronous
``rst_reg_n``           in     1      register reset, asserted low, asynchronous
``ray_in0_valid``       in     1      ray on input port 0
``ray_in0_ready``       out    1      input port 0 can take a ray
``ray_in0_ray``         in     256    ray record
``ray_in0_inst``        in     24     instance ID
``ray_in1_*``                         as ``ray_in0_*``
``ray_out0_valid``      out    1      beat on output port 0
``ray_out0_ready``      in     1      receiver takes the beat
``ray_out0_data``       out    256    header or ray record
``ray_out0_header``     out    1      beat is a header beat
``ray_out0_last``       out    1      beat is the last ray of its packet
``ray_out1_*``                        as ``ray_out0_*``
``l1_req_valid``        out    1      descriptor fetch request
``l1_req_ready``        in     1      L1 takes the request
``l1_req_addr``         out    64     byte address of the descriptor
``l1_rsp_valid``        in     1      descriptor response
``l1_rsp_ready``        out    1      unit takes the response
``l1_rsp_data``         in     512    response data
``reg_req``             in     1      register request
``reg_ack``             out    1      register acknowledge
``reg_write``           in     1      request is a write
``reg_addr``            in     8      byte address
``reg_wdata``           in     32     write data
``reg_rdata``           out    32     read data
``scan_en``             in     1      scan shift enable
``test_mode``           in     1      test mode, bypasses reset synchronizers
``scan_in``             in     40     scan chain inputs
``scan_out``            out    40     scan chain outputs
======================  =====  =====  ==========================================

3.2 Ray input ports
-------------------

Each input port carries one ray record and its instance ID per transfer.
``ray_inN_ready`` comes from a flip-flop. The unit hashes the instance ID to
a slice as the exclusive OR of its eight 3-bit groups::

    slice = inst[2:0] ^ inst[5:3] ^ inst[8:6] ^ inst[11:9]
          ^ inst[14:12] ^ inst[17:15] ^ inst[20:18] ^ inst[23:21]

A slice takes at most one ray per cycle. When both ports hold a ray for the
same slice, the two are served in round-robin order, so the order between
the ports is free. Rays of one instance that enter on one port and leave on
one output port leave in the order in which they entered. The ray record is
carried unchanged and is never interpreted.

3.3 Output ports and packets
----------------------------

Each closed bin leaves as one packet on one output port. The port is chosen
by the unit, and a packet never shares its port with another packet until its
last beat has been sent. A packet has two header beats followed by the bin's
rays in the order in which they entered the bin. Outside reset,
``ray_outN_data``, ``ray_outN_header`` and ``ray_outN_last`` change only at
an edge after which ``ray_outN_valid`` is high, so they keep the last beat
while the port has none to offer.

========  ==========  ========  ==========================================
Beat      ``header``  ``last``  ``data``
========  ==========  ========  ==========================================
0         1           0         descriptor bits 255:0
1         1           0         header word, below
2 ...     0           0         ray records
final     0           1         last ray record
========  ==========  ========  ==========================================

Header beat 1 holds the rest of the descriptor and the bin's summary.

============  ==============================================================
Bits          Field
============  ==============================================================
191:0         descriptor bits 447:256
215:192       instance ID
221:216       ray count, 1 to ``DEPTH``
223:222       close cause: 0 full, 1 age, 2 eviction
255:224       zero
============  ==============================================================

The descriptor is ``l1_rsp_data[447:0]`` of the response to the bin's
fetch. Bits 511:448 of a response are not used. A packet holds at least one
ray.

3.4 L1 interface
----------------

Each bin close issues exactly one request to the L1. Its address is
``DESC_BASE + inst * 64``, with ``DESC_BASE`` and the instance ID taken from
the control set in force when the request is made. The L1 answers every
request exactly once and in request order. The L1 is reset with ``rst_n``
and discards every request that is outstanding when ``rst_n`` is asserted,
so no response crosses a core reset.

``l1_rsp_ready`` comes from a flip-flop and is never high while no request
is outstanding. The unit takes a response only when the slice that closed
the bin can start its packet, which is when that slice holds no other
descriptor, has at most two beats of its current packet left to load into
its output register, and has written every ray of the bin into its bin
store.
The L1 can therefore be held by a busy slice, and every later response waits
behind it.

The unit makes at most one transfer every second cycle on each L1 port.
``l1_req_valid`` is low in the cycle after a request transfer, and
``l1_rsp_ready`` is low in the cycle after a response transfer.
``l1_rsp_ready`` rises no earlier than the second cycle after the transfer
of the request that it answers.

A header beat 0 reaches its output port within 9 cycles of the response's
transfer: ``ray_outN_valid`` is high with header beat 0 by the ninth rising
edge after the transfer, provided that an output port is free and its
``ray_outN_ready`` is high from the transfer until the header. A port is
free when it has no packet in progress at the transfer and carries no other
packet's beat until the header. The limit does not apply when the slice's
previous packet is held after the transfer by a port whose ready is low. Rays follow the header back to back while
``ray_outN_ready`` stays high.

3.5 Register port
-----------------

The register port is a four-phase handshake synchronous to ``clk_reg``. The
host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable. The unit raises ``reg_ack`` once the access is done, with
``reg_rdata`` valid for a read while ``reg_ack`` is high. The host then
drops ``reg_req``, the unit drops ``reg_ack``, and the host may start the
next access once ``reg_ack`` is low. ``reg_ack`` and ``reg_rdata`` come from
flip-flops. The unit samples ``reg_req`` and the fields into flip-flops
first. ``reg_ack`` rises at the second rising edge of ``clk_reg`` after
``reg_req`` rises, but not before the fourth after ``rst_reg_n`` rises,
and falls at the second after ``reg_req`` falls. Byte address bits 1:0 are ignored.

3.6 Test ports
--------------

In functional mode ``scan_en`` and ``test_mode`` are low. In scan shift mode
both are high and every scan flip-flop shifts from ``scan_in`` to
``scan_out``. Chains 0 to 31 run through the slices, four per slice (chain
``4 * s + k`` is chain ``k`` of slice ``s``). Chains 32 to 38 hold the top
level's ``clk`` flip-flops and chain 39 its ``clk_reg`` flip-flops. Chains
are stitched after placement, and the RTL ties ``scan_out`` low.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide. An address that the table does not name
reads as zero and ignores writes, and so does a write to a read-only
register. Bits that the table does not name read as zero and ignore
writes.

=======  ================  ====  ===========  ====================================
Offset   Name              Type  Reset        Function
=======  ================  ====  ===========  ====================================
0x00     ``ID``            R     0x52425501   identification
0x04     ``AGE_LIMIT``     RW    0x00000100   bits 14:0: age limit in ``clk`` cycles
0x08     ``DESC_BASE_LO``  RW    0x00000000   bits 31:6 of ``DESC_BASE``; 5:0 read 0
0x0C     ``DESC_BASE_HI``  RW    0x00000000   bits 63:32 of ``DESC_BASE``
0x10     ``COMMIT``        RW    0x00000000   see 4.2
0x14     ``SNAPSHOT``      RW    0x00000000   see 4.3
0x20     ``RAYS_IN``       R     0            rays taken on both input ports
0x24     ``RAYS_OUT``      R     0            ray beats sent on both output ports
0x28     ``PACKETS``       R     0            packets sent
0x2C     ``CLOSE_FULL``    R     0            bins closed because they were full
0x30     ``CLOSE_AGE``     R     0            bins closed by age
0x34     ``CLOSE_EVICT``   R     0            bins closed by eviction
=======  ================  ====  ===========  ====================================

4.2 Control set and commit
--------------------------

``AGE_LIMIT`` and ``DESC_BASE`` form the control set. Writes to them change
only the register block. Writing ``COMMIT`` with bit 0 set copies the three
registers into the committed set and sets ``COMMITTED`` (bit 0 when read).
While ``COMMITTED`` is set, the register block sends the committed set to the
core again each time the previous transfer of the set has completed, and
``DELIVERED`` (bit 1 when read) is set once a transfer of the latest
committed set has completed. A commit clears ``DELIVERED``. A write with
bit 0 clear has no effect. Because only a committed set is sent, a
``DESC_BASE`` written in two halves never reaches the core half written.

The core holds the last set that it received. A new set takes effect in the
core between two cycles. A fetch that was requested earlier keeps its
address, and a bin that is open compares its age against the new limit from
then on. After its own reset the core holds ``ray_inN_ready`` and
``l1_rsp_ready`` low until a set has arrived.

4.3 Status snapshot
-------------------

The counters of 4.1 count in the core, are 32 bits wide and wrap. A
counter counts an event at its port transfer (``PACKETS`` at a packet's last
beat) or, for the close counters, when the L1 unit takes the close. Writing
``SNAPSHOT`` with bit 0 set copies all six counters at one ``clk`` edge into
the registers at 0x20 to 0x34, and ``BUSY`` (bit 0 when read) is set until
the copy has arrived. Until then the registers keep the previous snapshot.
A write to ``SNAPSHOT`` while ``BUSY`` is set is ignored, and so is a write
with bit 0 clear. A snapshot that a core reset cuts copies the counters
from before the reset or from after it.

At the rated clocks, with the core out of reset, ``DELIVERED`` is set
within 20 ``clk_reg`` cycles of the acknowledge of the ``COMMIT`` write, and
``BUSY`` clears within 12 of that of the ``SNAPSHOT`` write.

5 Bins and closes
=================

Each slice has ``BINS`` bins of ``DEPTH`` rays. A ray whose instance has an
open bin in its slice joins that bin. A ray of an instance with no open bin
opens a free bin, and the next ray of the same instance joins it, even in the
next cycle. A bin closes for one of three causes:

- full: it holds ``DEPTH`` rays;
- age: more than ``AGE_LIMIT`` cycles have passed since it opened;
- eviction: a ray of a new instance found no free bin, and the oldest open
  bin was closed to make room.

A slice compares only its oldest open bin with the limit, so bins close by
age one at a time. The oldest bin closes by age at most two cycles after
more than ``AGE_LIMIT`` cycles have passed since it opened, or four cycles
after the bin before it closed if that is later. A full close in the same
cycle delays an age close by one cycle. A new limit applies to age closes
from the second cycle after it takes effect in the core.

A ray that finds no free bin evicts the oldest open bin, at most one bin per
waiting ray, and waits until a bin is free. While it waits the slice takes no
ray, and an input port whose next ray goes to that slice waits too. A bin is
free again once its last ray has been sent. Each bin that opens closes
exactly once.

When one bin meets two causes in the same cycle, it closes once with the
cause of the higher rank: full before age, age before eviction. A bin that is
full therefore never closes again by age or eviction. Age is counted from the
cycle in which the bin's first ray entered the slice's tag stage, and a bin
closes by age no earlier than ``AGE_LIMIT`` cycles after its first ray was
taken at an input port.

Closed bins of one slice are fetched in close order, and each output port
carries a slice's packets in close order. Between the two output ports the
order is free, so while one port is held a later packet can leave on the
other. Every arbiter is round robin, so while both output ports are ready
and the L1 answers, no ray, response or packet waits without bound.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` resets the core: the input ports, slices, descriptor fetch, output
ports and counters. It is synchronized to ``clk`` in the unit. A core reset
alone discards every ray, bin, descriptor and packet that the unit holds,
and keeps the register values. From the fifth rising edge of ``clk`` after
``rst_n`` falls until a control set has arrived after ``rst_n`` rises,
``ray_inN_ready`` and ``l1_rsp_ready`` are low, and ``l1_req_valid`` and
``ray_outN_valid`` are low. After ``rst_n`` rises the register block resends
the committed set, if there is one, and the core then takes rays again.
After ``rst_n`` rises with a set committed, the core takes rays within 8
``clk_reg`` cycles.

6.2 Register reset
------------------

``rst_reg_n`` resets the register block. It is synchronized to ``clk_reg``.
A register reset alone returns every register to its reset value and clears
``COMMITTED``, so the register block stops sending. The core keeps the last
set that it received and carries on with its traffic. From the fourth
rising edge of ``clk_reg`` after ``rst_reg_n`` falls, ``reg_ack`` is low,
every register reads its reset value and no set is sent. A request made
during the reset is answered after it. An access in progress when
``rst_reg_n`` falls is either done before the reset acts or answered after
it, as a request made during the reset.

6.3 Minimum lengths
-------------------

Each reset must be held for at least the length below. Both may be asserted
together, in any order.

==============  ======================  =======================================
Reset           Minimum                 Set by
==============  ======================  =======================================
``rst_n``       32 ``clk`` cycles       the ``clk_reg`` handshakes (4 cycles)
``rst_reg_n``   8 ``clk_reg`` cycles    synchronizer and handshake stages
==============  ======================  =======================================

Note that the ``rst_n`` minimum covers four ``clk_reg`` cycles, so that a
handshake between the clocks that the reset cuts short has ended on the
register side before the core can start another. Either clock may stop
while its reset is not asserted, and a transfer between the clocks then
completes once it runs again. Either clock may run slower than rated.
``rst_n`` is then held for the longer of 32 ``clk`` cycles and three
``clk`` cycles plus four ``clk_reg`` cycles.

7 Slice ports
=============

The slice ``rbu_slice`` is a hardened partition. Its inputs come from
flip-flops of the top level or from a two-way multiplexer behind them, and
every output comes from a flip-flop and goes straight to a flip-flop of the
top. Inside the slice every input reaches a flip-flop through at most a few
gates and never reaches the enable of a clock gate. A pulse is high for
exactly one cycle.

=================  ===  =====  ===================================================
Port               Dir  Width  Function
=================  ===  =====  ===================================================
``clk``            in   1      slice clock from the top's root clock gate
``rst_n``          in   1      synchronous reset copy, asserted low
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
``ray_valid``      in   1      pulse: a ray for the input queue
``ray_data``       in   256    ray record
``ray_inst``       in   24     instance ID
``ray_credit``     out  1      pulse: one input queue entry has been freed
``close_valid``    out  1      a closed bin waits for its fetch
``close_inst``     out  24     instance ID of that bin
``close_cause``    out  2      its close cause
``close_ack``      in   1      pulse: the top has taken the close
``desc_valid``     in   1      pulse: descriptor of the next bin in close order
``desc_data``      in   448    descriptor
``desc_credit``    out  1      pulse: header beat 1 has entered the output register
``desc_ready``     out  1      the slice can start the next descriptor's packet
``pkt_valid``      out  1      header beat 0 can be sent in the next cycle
``pkt_rays``       out  6      rays of that packet
``out_credit``     in   1      pulse: load the next beat into the output register
``out_valid``      out  1      a beat is in the output register
``out_data``       out  256    beat data
``out_header``     out  1      header beat
``out_last``       out  1      last ray of the packet
``active``         out  1      the slice needs the next clock edge
``age_limit``      in   15     age limit of the control set in force
=================  ===  =====  ===================================================

The slice's input queue holds 8 rays, and the top keeps 8 credits for it. A
credit is spent when the top sends a ray and returned by ``ray_credit``. A
ray keeps its queue entry until it has been written into the bin store, so
the entry is freed, and the credit returned, at the SRAM write.

``age_limit`` comes from a flip-flop of the top that holds the core's copy
of ``AGE_LIMIT``. It changes only when a new control set arrives, and the
slice compares against a new value from the second cycle after it changes.

``close_valid`` stays high with ``close_inst`` and ``close_cause`` stable
until the cycle after ``close_ack``. The top gives at most one ``close_ack``
every third cycle to one slice.

The top keeps one descriptor credit for each slice, spends it when it takes
a response for that slice and gets it back with ``desc_credit``. It takes a
response only while it holds the credit and ``desc_ready`` is high. The
descriptor belongs to the oldest closed bin whose packet has not started.
``desc_data`` must stay stable in the cycle of ``desc_valid`` and in the
cycle after, because the slice loads its descriptor register at the end of
the cycle after ``desc_valid``. The top drives ``desc_data`` of both slices
of a column from one register, which it loads only at an edge that raises
``desc_valid`` for one of the two. It raises ``desc_valid`` at most every
second cycle over all slices, so the descriptor holds for that cycle.

``desc_ready`` is high when at most two beats of the current packet are left
to load (or no packet is in progress) and that oldest bin has no ray waiting
to be written. While the top holds the credit no packet can start, so both
conditions can only stay true until the response arrives.

``pkt_valid`` is high while the descriptor of the next packet is held and
the packet's first rays are ready, and no other packet is in progress. Once
the top has granted the packet an output port, it sends one ``out_credit``
for each of the packet's ``pkt_rays + 2`` beats, at most one a cycle. For
each ``out_credit`` the slice loads the next beat into its output register at
the next edge, so ``out_valid`` is high in the cycle after each credit and in
no other cycle. ``out_data``, ``out_header`` and ``out_last`` are valid only
while ``out_valid`` is high. ``pkt_valid`` falls at the edge that loads
header beat 0 and rises again no earlier than the edge that loads the last
ray.

``active`` is high in every cycle in which the slice holds a ray, an open or
closed bin, a descriptor or a beat, or has a pulse output high. The top
enables the slice's clock in a cycle when ``active`` was high in the cycle
before, when an input pulse to the slice is high or was high in the cycle
before, while the slice's reset is asserted, and in scan shift and test
mode.

8 Throughput figure
===================

The figure ``rays_per_cycle`` is measured on the sustained workload below,
which is the condition under which the unit is rated.

- Both input ports offer a ray in every cycle, and both output ports are
  always ready.
- Each slice has ``BINS`` / 2 live instances, 64 in all at 16 bins. Each ray
  goes to a live instance chosen uniformly at random.
- A live instance retires after it has sent four full bins of rays and is
  replaced by a new instance ID of the same slice, so every bin cycles.
- ``AGE_LIMIT`` is 1024 cycles.
- The L1 takes every request at once and answers each after 10 to 30 cycles,
  uniformly at random, in request order.

``rays_per_cycle`` is the number of ray beats (not header beats) sent on both
output ports, divided by the cycles of the measurement window. The window
opens once 16,000 rays have entered and lasts 40,000 cycles. The first live
instances start together and retire in waves, which move the rate until
about 16,000 rays have entered. Over the window the rays taken at the inputs
must equal the ray beats sent to within 2% of the ray beats, or the unit is
still filling or draining and the figure is not valid. With two
256-bit ports and two header beats for each bin of ``DEPTH`` rays, the figure
is bounded by 2 x ``DEPTH`` / (``DEPTH`` + 2), which is 1.78 at 16 bins.
