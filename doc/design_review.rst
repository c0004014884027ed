=======================
Erica-RBU Design Review
=======================

1 Review
========

The architecture plan of Erica-RBU was reviewed against the requirements
before design work started. Each fault was shown with a concrete failing
case, worked through the plan step by step, and the plan was then fixed. A
second review of the fixed plan found four further faults (rows 11 to 14).
No requirement was eased. The fixes are part of Erica-RBU Specification and
of Erica-RBU Ports, Registers and Timing, and every row names the test or
run that covers it. Later changes to the architecture are reviewed in the
same way and added here.

2 Findings
==========

The table below gives each finding with its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Runs of the
testbench (``tb/rbu_tb.sv``) are named by what they do.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The slices are never reset. While ``rst_n`` is asserted no ray,
       descriptor or age event is due, so each slice's root clock gate stays
       closed and its synchronous-reset flops see no edge. The slices leave
       reset in their power-up state.
     - serious
     - The slice's reset copy enables its root clock gate. Each reset has a
       minimum length derived from the stages that it must clear
       (Erica-RBU Specification, section 3.1).
     - Gate-level runs of every bench run from all ones and from random
       starts. The project's four-state simulation shows no unknown control
       output after a minimum-length reset. The bench's reset runs send a
       ray in the first cycle after reset.
   * - 2
     - ``l1_rsp_ready`` admits more descriptors than the path holds. Three
       bins of one slice close on consecutive cycles, the L1 answers back to
       back, and a response for another slice overwrites the third in the L1
       port register.
     - serious
     - One descriptor credit per slice covers its single descriptor place
       from the L1 port register to its output register.
       ``l1_rsp_ready`` comes from a flip-flop and is high only with a
       non-empty tracker and a credit for the slice at its head.
     - The bench's directed run for three closes in one slice, with the L1
       answering every cycle and then a response for another slice. Every
       descriptor drains exactly once with its own bin, and an assertion
       checks that no register of the response path is written while full.
   * - 3
     - A slice's second descriptor misses the 9-cycle header limit while a
       lane is idle. The packet is granted a lane when its descriptor is
       routed, then waits about 18 cycles behind the slice's current packet.
     - serious
     - The response is taken only when the slice can start the packet. A
       lane is granted only to a slice that can send header beat 0 in the
       next cycle, and the next grant on a lane is made before the current
       packet's last ray.
     - A bench assertion on every header checks at most 9 cycles from the
       L1 transfer while a port is free. The bench's directed run for two
       consecutive returns to one slice. The ``test=workload`` run reports
       idle lane cycles.
   * - 4
     - A drain read overtakes a queued write to the same bin. A bin closes by
       fill, eviction or age while its last rays wait in the write queue, and
       the read-ahead reads those slots first and sends stale rays.
     - serious
     - Each bin counts its rays in the write queue, and a bin is never read
       while its count is above zero.
     - The bench's directed runs for an eviction after a hit, an age expiry
       with a hit in the same cycle, one bin filled back to back and a
       48-ray burst to one instance. A payload scoreboard checks every ray,
       and an assertion checks that no read address matches a queued write.
   * - 5
     - A reset of one domain alone leaves the core and the register block
       disagreeing. After ``rst_n`` alone the core's ``DESC_BASE`` and age
       limit return to defaults while the registers keep their values, and
       fetches go to wrong addresses.
     - serious
     - The register side resends the committed set each time a transfer
       completes. After its own reset the core holds ``ray_inN_ready`` and
       ``l1_rsp_ready`` low until a complete set has arrived.
     - The bench's reset runs assert each reset alone in mid-traffic with
       values other than the reset values, check the L1 addresses and close
       times afterwards, and make an access in the first cycle after each
       reset.
   * - 6
     - An L1 response from before a core reset is misrouted or blocks the
       channel. A request is made, ``rst_n`` clears the tracker, and the
       late response is routed by the tracker's reset entry.
     - serious
     - The L1 is reset with ``rst_n`` and discards every outstanding
       request. No response is taken while the tracker is empty.
     - The bench's directed core-reset run, whose L1 model drops outstanding
       requests at ``rst_n`` and asserts the reset within three cycles of a
       request. An assertion checks that no response is taken with an empty
       tracker.
   * - 7
     - The precomputed oldest bin can be one cycle old. A bin fills and
       closes, and in the next cycle the old register evicts it or closes it
       by age, which gives two fetches for one bin and shifts every later
       descriptor by one bin.
     - serious
     - An eviction or age close acts on the precomputed bin only if it is
       still OPEN and is not closing in the same cycle. A waiting ray evicts
       at most one bin.
     - The bench's directed runs for a fill in the cycle before age expiry
       and a fill and expiry in the same cycle. Assertions check that each
       allocation gives exactly one close and that each header's instance
       matches its bin.
   * - 8
     - A slice that waits for a free bin stops all eight slices. With as
       many live instances as bins, an eviction holds the slice for an L1
       round trip, and both input ports soon stall behind rays for it.
     - serious
     - None to the close rules, which are the requirements'. The throughput
       figure is rated at ``BINS`` / 2 live instances per slice, and the
       loss beyond that is stated as a known limit.
     - The bench's over-subscribed run, with more live instances than bins,
       reports the input stall cycles and ``rays_per_cycle``.
   * - 9
     - The IR budget was set against the wrong load. Four SRAMs at 4 mW in
       every cycle draw 16 mW over 2,809 um\ :sup:`2` of macros in each slice,
       which takes the top's drop near 3%, while the sustained run at 1.78
       rays a cycle understates a two-ray load by 11%.
     - serious
     - Each SRAM is taken at 4 mW times its enable fraction from the bench.
       The drop at the workload's power is held to 0.5% in a slice and 1.4%
       at the top, which covers the 1.25 factor down to 1.6 rays a cycle.
     - The sign-off IR check at both levels with the SRAM power from the
       bench's enable count. The project's IR script reports the summed drop
       at the exact factor, with its map over the SRAM rows.
   * - 10
     - The throughput derivation left out losses. Lane handover gaps,
       bins closed by age before they are full, the L1 stream held for a busy
       slice and both input heads wanting one slice (1 cycle in 8) take the
       figure below 1.78.
     - minor
     - The losses are listed in the throughput budget, the next grant on a
       lane is made before the current packet ends, and the reference model
       gives the expected figure.
     - The ``test=workload`` run reports ``rays_per_cycle`` and the lane
       cycles lost to each cause. The reference model run (``make model``)
       gives the expected figure and its losses.
   * - 11
     - A new descriptor can overwrite header beat 1 of a stalled one-ray
       packet. The descriptor credit returns when header beat 0 enters the
       slice output register, the top takes the next response, and with
       ``ray_outN_ready`` low the new descriptor reaches the slice
       descriptor register before header beat 1 has been loaded from it.
     - serious
     - The descriptor credit returns when header beat 1, not beat 0, enters
       the slice output register.
     - The bench's one-ray-packet run, with one-ray packets and the output
       ports held not ready.
   * - 12
     - A register-domain reset alone sends a wrong ``DESC_BASE`` into live
       traffic. The resend scheme crosses the reset values to the core. A
       64-bit base written in two halves can also cross with one half
       written.
     - serious
     - Only a committed set crosses. A register reset clears ``COMMITTED``,
       so the register block stops sending and the core keeps its last set.
     - The bench's register-reset run.
   * - 13
     - Choosing ``BINS`` by cell count alone can lower the throughput and take
       the IR shares out of their range. At ``BINS`` = 32 the depth is 8,
       which bounds the output at 2 x 8 / 10 = 1.6 rays a cycle before any
       loss. The reference model gives 1.489, so the IR factor is 1.68 and
       the 0.5% and 1.4% shares no longer cover 3%.
     - serious
     - ``BINS`` is chosen with the modelled throughput as a constraint
       (Erica-RBU Specification, section 8), and the IR script reports the
       summed drop at the exact factor.
     - The reference model run, the sizing record in ``runs/`` and the
       project's IR script.
   * - 14
     - An 8-cycle core reset is shorter than the ``clk_reg`` handshake. The
       reset clears the core's snapshot data while the register side is
       copying it, so a snapshot can mix old and new bits.
     - serious
     - The ``rst_n`` minimum is 32 ``clk`` cycles, which covers four
       ``clk_reg`` cycles, and the snapshot data registers have no reset.
     - The bench's snapshot-reset run.

3 Open limits
=============

Two rows leave a limit in place. The throughput target of two rays a cycle
cannot be met through two 256-bit output ports with two header beats for
each bin of at most 16 rays (2 x 16 / 18 = 1.78), so it stays at 2.0 in the
limits and stays open with that derivation. The loss with more live
instances than bins (row 8) is a property of the close rules and is
reported, not removed.
