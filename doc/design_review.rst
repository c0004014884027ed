=======================
Erica-RBU Design Review
=======================

1 Review
========

The architecture plan of Erica-RBU was reviewed against the requirements
before design work started. Each fault was shown with a concrete failing
case, worked through the plan step by step, and the plan was then fixed. A
second review of the fixed plan found four further faults (rows 11 to 14).
Row 15 is a fault that the testbench found in the RTL, kept here because
its fix changed how the output lanes are chosen. Rows 16 and 17 are faults
of the frozen RTL that the routed top's sign-off run found, and row 18
holds what the port path check then found at every port of both levels.
No requirement was eased.
The fixes are part of Erica-RBU Specification and of Erica-RBU Ports,
Registers and Timing, and every row names the test or run that covers it.
Later changes to the architecture are reviewed in the same way and added
here.

The RTL changes made after the RTL freeze, commits 28bc561 to 4d43e13, were
reviewed in the same way. Cases were worked through the RTL cycle by cycle
and run on the testbench at many seeds, with builds of each commit and of
the frozen RTL for comparison. Rows 19 to 22 are the faults found. Rows
19, 21 and 22 are fixed in the documents, with the RTL of 4d43e13 left as
it is. Row 20 was fixed in the RTL (commit ced69c6) once the routed top of
the release run had missed setup on its path. The
credits and handshakes, the one-cycle tag match, the bins freed a cycle
later, the resets of each domain, the register port, the slice clock gate
and every register that now loads from a flop or in every cycle were found
correct.

Rows 23 to 25 are faults in the power grid model, the hold margin and the
quarter-rate definition that a review of the routed top found.

The port FIFO head change of row 20 (commits ced69c6 and 1d5c026) was
reviewed by itself. Every case of the head's valid, ready, store and input
was worked through against the RTL of 6f17b3d, every register of
``rbu_fifo`` was proven equal in Yosys at the port FIFO's size (2,605
cells), a four-state simulation of the old and new FIFO side by side ran
50,000 cycles of random traffic with the input toggled during reset
without a difference, and the flow's synthesized netlist was traced from
both ready ports. The bench figures, the top's mutants and the power
argument (the head is clocked more only while its port is held, which
none of the power runs does) were found correct. Row 26 holds the one
fault found, in the documents. The setup of the new path, about
+340 ps at SS on the synthesized netlist with ideal clocks and no wires,
is judged on the next routed top.

2 Findings
==========

The table below gives each finding with its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Runs of the
testbench (``tb/rbu_tb.sv``) are named by their ``+test`` argument, and the
cases that a run must show are named as the bench prints them. An
assertion is named as it stands in the RTL.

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
     - ``test=resets`` from a random start, with cases
       ``core_reset_minimum_length`` and
       ``ray_offered_first_cycle_after_core_reset``. The four-state check
       (``make xprop``) at both levels. The sign-off gate-level runs from
       all ones and from random starts, not yet run.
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
     - ``test=directed``, case ``three_closes_one_slice_then_another``, seen
       also in ``test=crowded``. The scoreboard checks
       that every descriptor is sent once with its own bin. Assertions
       ``a_desc_place_free`` in the fetch unit and ``descriptor_free`` in
       the slice.
   * - 3
     - A slice's second descriptor misses the 9-cycle header limit while a
       lane is idle. The packet is granted a lane when its descriptor is
       routed, then waits about 18 cycles behind the slice's current packet.
     - serious
     - The response is taken only when the slice can start the packet. A
       lane is granted only to a slice that can send header beat 0, and the
       next grant on a lane is made before the current packet's last ray.
     - The bench times every header whose response met a free port, in
       every run, unless the slice's previous packet is held by its port.
       ``make bench`` timed 1,216 headers at 7 edges or fewer at commit
       2adcf35 and 1,076 at commit 4d43e13, and the project's bench script
       fails above 9. ``test=directed``, case
       ``two_returns_one_slice``. ``test=workload`` reports the idle lane
       cycles.
   * - 4
     - A drain read overtakes a queued write to the same bin. A bin closes by
       fill, eviction or age while its last rays wait for their write, and
       the read-ahead reads those slots first and sends stale rays.
     - serious
     - Each bin counts its rays that are tagged but not yet written, and a
       bin is never read while its count is above zero. The rays wait in
       the input queue, which has no separate write queue.
     - ``test=directed``, cases ``eviction_after_hit``,
       ``age_expiry_with_hit``, ``bin_filled_back_to_back``,
       ``burst_48_rays_one_instance`` and ``fill_behind_drain``. The
       scoreboard checks every ray's payload. Assertion
       ``no_read_of_queued_bin`` in the slice.
   * - 5
     - A reset of one domain alone leaves the core and the register block
       disagreeing. After ``rst_n`` alone the core's ``DESC_BASE`` and age
       limit return to defaults while the registers keep their values, and
       fetches go to wrong addresses.
     - serious
     - The register side resends the committed set each time a transfer
       completes. After its own reset the core holds ``ray_inN_ready`` and
       ``l1_rsp_ready`` low until a complete set has arrived.
     - ``test=resets``, cases ``core_reset_alone_mid_traffic``,
       ``register_reset_alone_mid_traffic``,
       ``ray_offered_first_cycle_after_core_reset`` and
       ``register_access_first_cycle_after_register_reset``, with values
       other than the reset values. The scoreboard checks every L1 address
       and every close by age.
   * - 6
     - An L1 response from before a core reset is misrouted or blocks the
       channel. A request is made, ``rst_n`` clears the tracker, and the
       late response is routed by the tracker's reset entry.
     - serious
     - The L1 is reset with ``rst_n`` and discards every outstanding
       request. No response is taken while the tracker is empty.
     - ``test=resets``, cases ``core_reset_0_cycles_after_request`` to
       ``core_reset_3_cycles_after_request``, whose L1 model drops
       outstanding requests at ``rst_n``. Assertions ``a_take_tracked`` and
       ``a_ready_tracked`` in the fetch unit.
   * - 7
     - The precomputed oldest bin can be one cycle old. A bin fills and
       closes, and in the next cycle the old register evicts it or closes it
       by age, which gives two fetches for one bin and shifts every later
       descriptor by one bin.
     - serious
     - An eviction or age close acts on the precomputed bin only if it is
       still OPEN and is not closing in the same cycle. A waiting ray evicts
       at most one bin.
     - ``test=directed``, cases ``fill_before_age_expiry`` and
       ``fill_at_age_expiry``. Assertions ``close_once`` and ``one_close``
       in the tag stage. The scoreboard checks each header's instance
       against its bin and one fetch for each packet. The model's self-test
       fails when the check is taken out.
   * - 8
     - A slice that waits for a free bin stops all eight slices. With as
       many live instances as bins, an eviction holds the slice for an L1
       round trip, and both input ports soon stall behind rays for it.
     - serious
     - None to the close rules, which are the requirements'. The throughput
       figure is rated at ``BINS`` / 2 live instances per slice, and the
       loss beyond that is stated as a known limit.
     - ``test=crowded``, with 24 live instances per slice at 16 bins. At
       seed 4 it gives 0.389 rays a cycle, with an input port refused in
       3,248 of 4,000 port cycles (commit 4d43e13). Over seeds 1 to 150 it
       averages 0.404, against 0.425 with the RTL of commit 28bc561, because
       the port changes of row 18 add cycles to the eviction's wait (row 21,
       Erica-RBU Specification, section 3.2).
   * - 9
     - The IR budget was set against the wrong load. Four SRAMs at 4 mW in
       every cycle draw 16 mW over 2,809 um\ :sup:`2` of macros in each slice,
       which takes the top's drop near 3%, while the sustained run at 1.78
       rays a cycle understates a two-ray load by 11%.
     - serious
     - Each SRAM is taken at 4 mW times its enable fraction from the bench.
       The drop at the workload's power is held to 0.5% in a slice and 1.4%
       at the top, which covers the 1.25 factor down to 1.6 rays a cycle.
       The RTL gives 1.546, where the factor is 1.62, so the summed check
       at the exact factor binds.
     - The sign-off IR check at both levels with the SRAM power from the
       enable fraction of ``test=workload`` (0.385, busiest slice 0.405),
       not yet run. The project's IR script (``make targets-ir``) reports
       the summed drop at the exact factor and fails above 3%.
   * - 10
     - The throughput derivation left out losses. Lane handover gaps,
       bins closed by age before they are full, the L1 stream held for a busy
       slice and both input heads wanting one slice (1 cycle in 8) take the
       figure below 1.78.
     - minor
     - The losses are listed in the throughput budget, the next grant on a
       lane is made before the current packet ends, and the reference model
       gives the expected figure.
     - ``test=workload`` reports ``rays_per_cycle`` with its lane cycles by
       cause, 1.546 at seed 1. The reference model run (``make model``)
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
     - ``test=directed``, case ``one_ray_packet_held_with_next_response``.
       Assertions ``descriptor_free`` and ``descriptor_loaded`` in the
       slice.
   * - 12
     - A register-domain reset alone sends a wrong ``DESC_BASE`` into live
       traffic. The resend scheme crosses the reset values to the core. A
       64-bit base written in two halves can also cross with one half
       written.
     - serious
     - Only a committed set crosses. A register reset clears ``COMMITTED``,
       so the register block stops sending and the core keeps its last set.
     - ``test=resets``, cases ``register_reset_alone_mid_traffic``,
       ``l1_request_after_register_reset`` and
       ``half_written_base_unused``. ``test=sweep``, case
       ``register_reset_across_commit``.
   * - 13
     - Choosing ``BINS`` by cell count alone can lower the throughput and take
       the IR shares out of their range. At ``BINS`` = 32 the depth is 8,
       which bounds the output at 2 x 8 / 10 = 1.6 rays a cycle before any
       loss. The reference model gives 1.487, so the IR factor is 1.68 and
       the 0.5% and 1.4% shares no longer cover 3%.
     - serious
     - ``BINS`` is chosen with the modelled throughput and the scan chains
       as constraints (Erica-RBU Specification, section 8). It stays at 16,
       although the count rule alone would choose 32.
     - The reference model run (``make model``), Slice Sizing Run: Cells
       by BINS, and the project's IR script.
   * - 14
     - An 8-cycle core reset is shorter than the ``clk_reg`` handshake. The
       reset clears the core's snapshot data while the register side is
       copying it, so a snapshot can mix old and new bits.
     - serious
     - The ``rst_n`` minimum is 32 ``clk`` cycles, which covers four
       ``clk_reg`` cycles, and the snapshot data registers have no reset.
     - ``test=sweep`` from a random start, cases
       ``core_reset_across_snapshot`` and
       ``minimum_core_reset_during_snapshot``, with a reset in each cycle
       of the transfer.
   * - 15
     - A lone ready packet waits behind a stalled port while the other port
       is free. When one slice alone has a packet ready, both lane
       arbiters pick it and it went to lane 0. With ``ray_out0_ready`` held
       low and lane 1 idle, its header missed the 9-cycle limit. The bench
       found it in ``test=traffic`` at seeds 25 and 30 on the RTL of commit
       918e1a7.
     - serious
     - A lone pick goes to lane 1 when lane 1 is idle and lane 0 is not
       (commit 48dd074, lane arbiter in ``rtl/top/rbu_lanes.sv``).
     - ``test=traffic``, which holds the output ports not ready at random,
       with the header timing of every run. Seeds 20 to 110 pass after the
       fix.
   * - 16
     - A slice output drives a clock gate's enable across the spine.
       ``u_slice_7/pkt_valid`` passes the lane arbiter, 22 gate levels, into
       the enable of the gate of the lane's next-packet registers, while
       the slice's constraints leave the top 250 ps after each output for a
       wire to a flip-flop. Top Route Run 5 missed setup by 144.1 ps on this
       path (``u_lanes/_9103_/ENA``).
     - serious
     - ``pkt_valid`` goes straight into a flip-flop at the spine centre,
       and the arbiters read that copy. A grant to an idle lane sends the
       first credit at once, so the header latency stays at 7 cycles
       (commit 7d3d516).
     - ``make port-paths``, which fails on a slice output that reaches a
       gate enable or more than five gate levels. ``make bench`` at commit
       4d43e13 timed 1,076 headers at 7 edges or fewer, with
       ``rays_per_cycle`` 1.641 at seed 1. Setup at SS in both modes and
       flat timing of a routed top, not yet run.
   * - 17
     - A top input drives a clock gate's enable across the spine.
       ``l1_rsp_valid`` arrives 480 ps into the 888.88 ps period at the
       north edge and enables the gates of the 448-bit L1 port register at
       the spine centre, and its handshake pops the tracker and sets the
       next ``l1_rsp_ready`` in the same cycle (8 gate levels). Top Clock
       Tree Run 2 left that enable at -94.4 ps after the tree stage.
     - serious
     - The port register loads whenever ``l1_rsp_ready``, a flip-flop, is
       high, and ``l1_rsp_valid`` sets only its valid flop. The tracker and
       the descriptor credit act on that flop a cycle later, and
       ``l1_rsp_ready`` is low in the cycle after a response is taken
       (commit a9d7f7c).
     - ``make port-paths``. ``test=tracker`` with 32 requests outstanding,
       ``test=directed`` case ``two_returns_one_slice``, and assertions
       ``a_take_tracked``, ``a_take_credit`` and ``a_take_no_pop`` in the
       fetch unit. Setup at SS of a routed top, not yet run.
   * - 18
     - More ports reach a gate enable or a long path. In the top,
       ``close_valid`` reaches the close pick gate (18 levels), ``active``
       the slice's root clock gate, ``l1_req_ready`` the request register's
       gate, ``ray_inN_valid`` the skid entry gates and the register port
       the register gates. In the slice, ``ray_valid`` reaches the input
       queue entry gates, ``desc_valid`` the descriptor register's gate,
       ``out_credit`` the output register's gate and the tag state (10
       levels), and ``age_limit`` the expiry flops (15 levels).
     - serious
     - Each is registered first or moved off the enable, as listed in
       Erica-RBU Specification, section 2.10 (commits a9d7f7c, a156729 and
       4d43e13). ``ray_outN_ready`` kept its two-gate path to the port
       FIFO head's gate, because a valid/ready output loads its next beat
       at the edge of the transfer, until row 20 moved it off the gate.
     - ``make port-paths`` at both levels. All nine runs of ``make bench``
       and ``make xprop`` at commit 4d43e13. Power ratios with the new
       clocking of the input registers, not yet measured.
   * - 19
     - The slice needs ``desc_data`` for a cycle longer than its port
       contract gives it. Since commit 4d43e13 the slice loads its
       descriptor register at the edge after ``desc_valid``, from the
       registered pulse, so ``desc_data`` must still hold the descriptor in
       the cycle after the pulse. Section 7 of Erica-RBU Ports, Registers
       and Timing still gives the descriptor with the pulse alone. The top
       of commit 28bc561 meets that section and takes L1 responses back to
       back, so it reloads a column descriptor register, which serves both
       slices of the column, in the cycle after the first slice's pulse.
       The bench built from that top and the slices of 4d43e13 fails
       ``test=workload``, ``test=traffic`` and ``test=tracker`` at seed 1
       (``header instance f1b287, fetched for b1ffa3``, ``descriptor 17
       sent twice``). The slice's four-state bench, with a header check
       added and ``desc_data`` changed in the cycle after each pulse as
       section 7 allows, gets a wrong header beat 0 in 132 of 132 packets
       from the slice of 4d43e13 and in none from that of 28bc561. The
       unit of 4d43e13 is correct only because the L1 unit now takes at
       most one response every second cycle, which neither document states.
     - serious
     - Section 7 now requires ``desc_data`` to stay stable in the cycle
       after ``desc_valid``, and says that the top loads a column's
       ``desc_data`` only with a ``desc_valid`` of one of its two slices,
       at most every second cycle. Section 2.5 of Erica-RBU Specification
       says that the L1 unit takes at most one response every second cycle,
       because the column descriptor register serves both slices of its
       column and must hold for the cycle after ``desc_valid``. The bench
       check of the column register is to be added with the next change of
       the bench, which stays as it is while a layout is built from the
       frozen RTL.
     - The mixed build above (``rtl/top`` of 28bc561 with ``rtl/slice`` of
       4d43e13, the bench of 4d43e13), not kept, because the fault is in the
       documents. Assertion ``a_take_no_pop`` in the fetch unit, which
       fails on a response taken in the cycle after another, covers the
       top's side in every bench run, and ``descriptor_loaded`` in the
       slice the slice's own side.
   * - 20
     - The change leaves one top input port on a clock-gate enable.
       ``ray_out0_ready`` and ``ray_out1_ready`` reach the enable of the
       clock gate of their port FIFO's head register (``ray_outN_data``,
       ``ray_outN_header`` and ``ray_outN_last``) through two gates, the pop
       and ``head_load`` in ``rtl/top/rbu_fifo.sv``, with 355 ps of the
       period spent outside the unit. A synthesis of ``rbu_top`` at 4d43e13
       with the flow's clock-gate inference (at least four flops on one
       enable), mapped to generic gates and traced from every input port to
       its first flop, clock gate or macro, finds these two the only
       functional input ports that reach a gate enable (depth 2). The same
       trace at 28bc561 shows the same path. The routed top of the release
       run missed setup by 57.8 ps at SS on this path
       (``ray_out0_ready`` to ``u_lanes/u_port_fifo_0/_4230__clone_331/ENA``,
       record release_1).
     - serious
     - The head register is loaded from flops alone (commit ced69c6). Its
       enable is ``~store_empty | in_valid``, and ``ray_outN_ready`` only
       chooses, through ``head_free``, between the next beat (the input or
       the store's head) and the held beat, in a one-hot AND-OR select ahead
       of the flops. The old load, ``head_free & (~store_empty | in_valid)``,
       implies the new enable, and with the enable set and the head not free
       the select holds, so every flop, the two reset flag bits included,
       keeps its next-state function. No cycle moves, and the reference
       model stays as it is. The select is not a 2:1 mux because synthesis
       folds a mux of a flop's own output into its enable, which puts the
       port back on the gate. Each port FIFO
       keeps 6 clock gates over 1,546 of its 1,561 flops (Port FIFO Head
       Run: Ready off the Gate).
     - ``make port-paths``, whose own synthesis of the RTL no longer
       allows this port on a gate: ``ray_outN_ready`` reaches no gate enable and
       277 flops through at most 4 gate levels, and the check fails on the
       RTL of 6f17b3d. The flow's synthesis (``make synth-rbu_top``), whose
       head gates' enables trace to ``in_valid`` alone. ``make bench`` at
       ced69c6, whose nine runs print the same output as at 6f17b3d
       (header latency at most 7 edges over 1,800 headers,
       ``rays_per_cycle`` 1.641). ``make mutants`` at the top (26 of 30
       and 19 of 20, none drawn in the changed lines). ``make equiv-fifo``, a
       Yosys proof (``equiv_induct``) of ``rbu_fifo`` against its RTL of
       6f17b3d, register by register, at the sizes of the port FIFOs and
       the close queue, which fails with the head's enable cut to
       ``in_valid``. The bench's check that an output port's payload
       stays still while its valid is low, which fails the head's enable
       stuck high. Setup at SS of the next routed top, not yet run.
   * - 21
     - The throughput with more live instances than bins fell by 5%
       without a document saying so. An eviction holds its slice until the
       evicted bin has been fetched and sent, and that path now runs
       through the registered ``close_valid`` and ``pkt_valid`` copies, the
       request register that loads only while empty, the tracker's push
       and pop a cycle after the handshakes, and a bin freed a cycle after
       its last ray. ``test=crowded`` over seeds 1 to 150 averages
       0.404 rays a cycle against 0.425 at 28bc561 (paired difference
       -0.021, standard error 0.003). Each RTL commit takes a part: -0.006
       at 7d3d516, -0.007 at a9d7f7c, -0.002 at a156729 and -0.006 at
       4d43e13. ``test=workload`` (seeds 1 to 200, -0.001 with standard
       error 0.005) and ``test=quarter`` (seeds 1 to 100, -0.001 with
       standard error 0.002) are unchanged.
     - minor
     - The close rules and the rating at ``BINS`` / 2 live instances stay.
       Section 3.2 of Erica-RBU Specification gives the crowded figure of
       the current RTL with its mean over seeds, against that of 28bc561,
       and lists the added cycles. Row 8 and Port Path Run: Gate Enables at
       the Ports give the mean.
     - ``test=crowded`` at seeds 1 to 150 on the bench of each commit. The
       runs at 4d43e13 and 28bc561 were repeated on the bench of 4d43e13
       with the Verilator options of ``make bench``. They gave the same
       means (0.404 and 0.425) and paired difference, and every run
       passed.
   * - 22
     - The documents and records still describe the RTL of 28bc561. In
       Erica-RBU Specification, the table of section 2.7 loads the slice
       descriptor register at edge 2 and grants the lane at edge 3, where
       4d43e13 loads the register at edge 3 (``desc_arrived_q``), copies
       ``pkt_valid`` at edge 3 and makes the grant and the first credit in
       the cycle after. Section 2.5 pushes the tracker with each request
       taken and does not say that 4d43e13 sends at most one request and
       takes at most one response every second cycle, pops the tracker a
       cycle after each response and acknowledges a slice at most every
       third cycle. Sections 2.6 and 4.3 feed the lane
       arbiters and the slice clock gate from ``pkt_valid`` and ``active``,
       which are now registered first. The gate follows ``active`` a cycle
       late and stays open for the edge after each pulse, while section 7
       of Erica-RBU Ports, Registers and Timing still says that the top
       enables the slice's clock while ``active`` is high. Section 4 of
       Erica-RBU Integration Notes says that ``l1_rsp_valid`` enables the
       L1 port register's clock gates, which now load on ``l1_rsp_ready``.
       The comment on the SRAM write data in
       ``rtl/slice/rbu_slice_ray_queue.sv`` still says that the freed entry
       waits for the top's credit, where the tail entry now loads at the
       next edge. The port audit named in the commit messages
       as the reason for the changes is not recorded in ``runs/``, which
       section 9.1 of the specification requires of an RTL change after the
       freeze.
     - minor
     - Sections 2.5 to 2.7 and 4.3 of Erica-RBU Specification and section
       7 of Erica-RBU Ports, Registers and Timing were brought to 4d43e13
       in commit c375b15, made after this review, and were found to match
       the RTL. In the header latency table the slice descriptor register
       and the copy of ``pkt_valid`` load at edge 3, and the grant and the
       first credit fall in the cycle after, 7 edges with a port free and 2
       to spare. Section 2.5 now also gives the reason for the response
       spacing (row 19), and section 3.2 frees a bin an edge after its last
       ray. Section 4 of Erica-RBU Integration Notes now loads the L1 port
       register on ``l1_rsp_ready``, and its section 1 says that the
       layouts come from the RTL of 9ff454e. Port Path Run: Gate Enables at
       the Ports records the audit with its figures before and after. The
       comment in ``rtl/slice/rbu_slice_ray_queue.sv`` is to be fixed with
       the next RTL change, because the RTL stays frozen while a layout is
       built from it.
     - Reading of the documents against the RTL of 4d43e13, before and
       after the updates. The bench's header timing (at most 7 edges over
       153,819 timed headers in the runs of this review).

   * - 23
     - The bump model gave each rail its own 50 um grid, with a ``VSS``
       source 21.8 um beside each ``VDD`` source, which is twice the bumps
       of one 50 um array. Bumps at 50 um pitch are one array shared by
       ``VDD`` and ``VSS`` in a checkerboard. With only the sources changed,
       route 5's top dropped 2.57% on ``VDD`` and 2.94% on ``VSS`` against
       1.81% and 1.92%.
     - serious
     - One checkerboard array with a row over each band of SRAMs (Erica-RBU
       Specification, section 5.5), and M8 and M9 straps 2 um wide with a
       pair under every bump column.
     - Top Grid Run 1 on route 5's database, and signoff ``ir`` of Top
       Route Run 6: 1.29% on ``VDD`` and 1.41% on ``VSS`` against 1.5%.
   * - 24
     - Hold was repaired with a 10 ps margin on every scan link, although
       Slice Clock Tree Run 1 had found that any margin buffers every link,
       and the margin was a round number rather than a measured one.
     - minor
     - The margin is measured: the placement estimate put each of slice
       route 3's scan links within 7.2 ps of extraction at FF, but a tree
       stage margin of 7.2 ps spent 4,689 buffers on one link held at
       +2.1 ps, so the slice keeps route 3's arrangement. On the top the
       estimate is up to 60 ps off on a link, so the misses go to a hold
       ECO on extracted parasitics, which is still open.
     - Top Clock Tree Run 3, Slice Route Run 4, Top Route Run 6.
   * - 25
     - The quarter-rate power run offered 0.527 rays a cycle, 32% of the
       1.624 that full load reaches, not a quarter of it.
     - minor
     - Full load is the sustained workload, and the quarter run first
       repeats it and then offers a quarter of the rate it reached, on the
       same bench (Erica-RBU Specification, section 6.1). The bench fails
       unless the quarter run's rate out is within 3% of that quarter.
     - ``test=quarter`` in both levels' signoff runs, and Power Breakdown
       Run 1 (50.8% against 40%, open).
   * - 26
     - The documents of the port FIFO head change (row 20) misstated
       three things. The specification's quarter-rate bench figures (0.406
       offered, 0.401 out, SRAM enable 0.101) were older than the bench,
       which prints 0.410, 0.406 and 0.102 before and after the change. Row
       20 named ``make port-paths`` a check of the flow's synthesized top,
       but the check synthesizes the RTL on its own. The Yosys proof that
       row 20 cited was not kept, so it could not be run again.
     - minor
     - The figures and the description are corrected, and the proof is kept
       as ``make equiv-fifo`` (commit 121ad2e).
     - ``make equiv-fifo`` in ``make ci``, and ``test=quarter`` in the top's
       signoff run.

3 Open limits
=============

Three rows leave a limit in place. The throughput target of two rays a
cycle cannot be met through two 256-bit output ports with two header beats
for each bin of at most 16 rays (2 x 16 / 18 = 1.78), so it stays at 2.0 in
the limits and stays open with that derivation. The RTL gives 1.540 in
``test=workload`` at seed 1 and 1.551 as the mean of seeds 1 to 100
(``make bench`` at commit a8835d6), below the model's 1.648, and the cause
is not yet found. The loss with more live instances than bins (row 8) is a
property of the close rules and is reported, not removed.
``test=crowded`` averages 0.404 rays a cycle over seeds 1 to 150 at commit
4d43e13. The IR shares of row 9 hold only down to 1.6 rays a cycle, so at
the RTL's figure the summed drop at the exact factor decides.

Row 20 moves ``ray_outN_ready`` off the port FIFO head's clock gate. Its
setup at SS is judged by the next routed top, which has not yet been
built from the RTL of commit ced69c6.
