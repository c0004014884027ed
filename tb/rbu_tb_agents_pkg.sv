// ============================================================================
// rbu_tb_agents_pkg.sv - L1 model, ray sources and output monitors
// ============================================================================

package rbu_tb_agents_pkg;

  import rbu_pkg::*;
  import rbu_tb_pkg::*;

  // ==========================================================================
  // Instance names, never reused within a run
  // ==========================================================================

  class InstancePool;
    Random rng;
    bit    used[int unsigned];

    function new(Random source);
      rng = source;
    endfunction

    function logic [INST_W-1:0] fresh(logic [2:0] slice);
      logic [INST_W-1:0] inst;
      do
        inst = inst_in_slice(rng.word(), slice);
      while (used.exists(inst));
      used[inst] = 1;
      return inst;
    endfunction
  endclass

  // ==========================================================================
  // Live instances of a sustained stream
  // ==========================================================================

  class Workload;
    InstancePool       pool;
    int                per_slice    = 0;
    int                retire_after = 0;
    logic [INST_W-1:0] live[SLICES][$];
    int                sent[int unsigned];

    function new(InstancePool names, int live_per_slice, int rays_per_instance);
      pool         = names;
      per_slice    = live_per_slice;
      retire_after = rays_per_instance;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < per_slice; k++)
          live[s].push_back(pool.fresh(s[2:0]));
    endfunction

    // Uniform over all live instances, a retired one replaced in its slice
    function logic [INST_W-1:0] pick(Random rng);
      int                slice;
      int                index;
      logic [INST_W-1:0] inst;
      slice = rng.below(SLICES);
      index = rng.below(per_slice);
      inst  = live[slice][index];
      if (sent.exists(inst))
        sent[inst]++;
      else
        sent[inst] = 1;
      if (sent[inst] >= retire_after) begin
        sent.delete(inst);
        live[slice][index] = pool.fresh(slice[2:0]);
      end
      return inst;
    endfunction
  endclass

  // ==========================================================================
  // Ray input source
  // ==========================================================================

  typedef struct {
    logic [INST_W-1:0] inst;
    longint            earliest;
  } item_t;

  class InputDriver;
    int        port = 0;
    Random     rng;
    Scoreboard sb;

    // Offer held until taken
    bit                valid  = 0;
    logic [INST_W-1:0] inst   = '0;
    int unsigned       id     = 0;
    int unsigned       number = 0;
    logic [RAY_W-1:0]  record = '0;

    // Sources
    item_t       items[$];
    Workload     workload;
    int          stream_percent = 0;
    real         stream_rate    = 0.0;
    real         stream_credit  = 0.0;
    int unsigned next_number[int unsigned];

    // Values for the next edge
    bit                drive_valid = 0;
    logic [RAY_W-1:0]  drive_ray   = '0;
    logic [INST_W-1:0] drive_inst  = '0;

    // Statistics
    longint taken    = 0;
    longint stalls   = 0;
    bit     transfer = 0;
    bit     fresh    = 0;

    function new(int index, Random source, Scoreboard board);
      port = index;
      rng  = source;
      sb   = board;
    endfunction

    function void offer(logic [INST_W-1:0] name);
      inst = name;
      if (!next_number.exists(inst))
        next_number[inst] = 0;
      number = next_number[inst];
      next_number[inst]++;
      id     = sb.next_ray_id;
      sb.next_ray_id++;
      record = ray_record(id, inst, port[0], number);
      valid  = 1;
    endfunction

    function bit idle();
      return !valid && items.size() == 0;
    endfunction

    // ready is the unit's ready seen by the next edge
    // A stream rate in rays a cycle spaces the offers evenly, so that a
    // window of the run offers that rate exactly
    function void step(bit ready, bit keep, longint cycle);
      fresh = 0;
      if (!valid) begin
        if (items.size() > 0) begin
          if (items[0].earliest <= cycle)
            offer(items.pop_front().inst);
        end
        else if (workload != null && stream_rate > 0.0) begin
          stream_credit += stream_rate;
          if (stream_credit >= 1.0) begin
            stream_credit -= 1.0;
            offer(workload.pick(rng));
          end
        end
        else if (workload != null && stream_percent > 0 && rng.chance(stream_percent)) begin
          offer(workload.pick(rng));
        end
        fresh = valid;
      end

      drive_valid = valid;
      drive_ray   = valid ? record : {rng.next(), rng.next(), rng.next(), rng.next()};
      drive_inst  = valid ? inst : rng.word();

      transfer = valid && ready;
      if (transfer) begin
        if (keep)
          sb.ray_in(id, inst, port[0], number, cycle);
        taken++;
        valid = 0;
      end
      else if (valid) begin
        stalls++;
      end
    endfunction
  endclass

  // ==========================================================================
  // L1 model
  // ==========================================================================

  class L1Model;
    Random     rng;
    Scoreboard sb;

    // Settings
    int latency_min     = 10;
    int latency_max     = 30;
    int ready_percent   = 100;
    int present_percent = 100;

    // Requests taken and not answered, in order
    logic [ADDR_W-1:0] pending_addr[$];
    int unsigned       pending_serial[$];
    longint            pending_due[$];
    int unsigned       next_serial = 1;

    // Values for the next edge
    bit               req_ready = 0;
    bit               rsp_valid = 0;
    logic [RSP_W-1:0] rsp_data  = '0;

    // Request seen at the last edge
    bit                last_req_valid = 0;
    bit                last_req_taken = 0;
    logic [ADDR_W-1:0] last_req_addr  = '0;
    longint            presented      = 0;

    // Events at the next edge
    bit          req_taken  = 0;
    bit          rsp_taken  = 0;
    int unsigned rsp_serial = 0;

    // Response offered, and whether it followed the last one at once
    int unsigned offered_serial = 0;
    bit          offered_at_once = 0;
    bit          taken_at_once   = 0;

    // Statistics
    longint requests     = 0;
    int     most_pending = 0;

    function new(Random source, Scoreboard board);
      rng = source;
      sb  = board;
    endfunction

    function void reset();
      pending_addr.delete();
      pending_serial.delete();
      pending_due.delete();
      req_ready      = 0;
      rsp_valid      = 0;
      last_req_valid = 0;
      last_req_taken = 0;
      req_taken      = 0;
      rsp_taken      = 0;
    endfunction

    function int unanswered();
      return pending_serial.size();
    endfunction

    function void step(bit req_valid, logic [ADDR_W-1:0] req_addr, bit rsp_ready,
                       bit judge, longint cycle);
      logic [DESC_W-1:0] value;
      bit                follows;

      // The unit takes no response while none is outstanding
      if (judge && rsp_ready && pending_serial.size() == 0)
        fail("l1_rsp_ready high while no L1 request is outstanding");

      // The unit holds a request until it is taken
      if (judge && last_req_valid && !last_req_taken) begin
        if (!req_valid)
          fail("l1_req_valid dropped before the request was taken");
        else if (req_addr != last_req_addr)
          fail("l1_req_addr changed before the request was taken");
      end

      // Response in request order once its latency has passed
      follows = rsp_taken;
      if (rsp_taken)
        rsp_valid = 0;
      if (!rsp_valid && pending_serial.size() > 0 && pending_due[0] <= cycle &&
          rng.chance(present_percent)) begin
        value           = descriptor(pending_addr[0], pending_serial[0]);
        rsp_data        = {rng.next(), value};
        rsp_valid       = 1;
        offered_serial  = pending_serial[0];
        offered_at_once = follows;
      end
      rsp_taken = rsp_valid && rsp_ready;
      if (rsp_taken) begin
        taken_at_once = offered_at_once;
        rsp_serial    = pending_serial.pop_front();
        void'(pending_addr.pop_front());
        void'(pending_due.pop_front());
      end

      // Request
      req_ready = rng.chance(ready_percent);
      if (req_valid && (!last_req_valid || last_req_taken))
        presented = cycle;
      req_taken = req_valid && req_ready;
      if (req_taken) begin
        pending_addr.push_back(req_addr);
        pending_serial.push_back(next_serial);
        pending_due.push_back(cycle + rng.range(latency_min, latency_max));
        if (judge && pending_serial.size() > TRACKER)
          fail($sformatf("%0d L1 requests outstanding, the tracker holds %0d", pending_serial.size(), TRACKER));
        if (pending_serial.size() > most_pending)
          most_pending = pending_serial.size();
        if (judge)
          sb.request(next_serial, req_addr, cycle, presented);
        next_serial++;
        requests++;
      end
      last_req_valid = req_valid;
      last_req_taken = req_taken;
      last_req_addr  = req_addr;
    endfunction

    function logic [RSP_W-1:0] drive_data();
      if (rsp_valid)
        return rsp_data;
      return {rng.next(), rng.next(), rng.next(), rng.next(),
              rng.next(), rng.next(), rng.next(), rng.next()};
    endfunction
  endclass

  // ==========================================================================
  // Ray output monitor
  // ==========================================================================

  class OutputMonitor;
    int        port = 0;
    Scoreboard sb;

    // Packet in progress (0 idle, 1 header beat 1 next, 2 rays)
    int    state     = 0;
    Packet packet;
    int    remaining = 0;
    int    beat      = 0;
    bit    steady    = 0;

    // Beat offered and not yet taken
    bit               holding     = 0;
    logic [RAY_W-1:0] held_data   = '0;
    bit               held_header = 0;
    bit               held_last   = 0;

    // Payload of the previous cycle
    bit               previous_seen   = 0;
    logic [RAY_W-1:0] previous_data   = '0;
    bit               previous_header = 0;
    bit               previous_last   = 0;

    // This cycle
    bit          presented        = 0;
    int unsigned presented_serial = 0;
    bit          word_taken       = 0;

    // Header beat 1 held back by the port
    longint      beat0_cycle      = -1;
    bit          held_after_beat0 = 0;

    // Back-pressure after a chosen beat of one instance
    int                ready_percent = 100;
    logic [INST_W-1:0] stall_inst    = '0;
    bit                stall_armed   = 0;
    int                stall_beat    = 0;
    int                stall_length  = 0;
    longint            stall_until   = -1;
    bit                ready         = 0;

    function new(int index, Scoreboard board);
      port = index;
      sb   = board;
    endfunction

    function void reset();
      state         = 0;
      holding       = 0;
      steady        = 0;
      packet        = null;
      previous_seen = 0;
    endfunction

    function bit in_progress();
      return state != 0;
    endfunction

    function bit carries(int unsigned serial);
      return packet != null && state != 0 && packet.serial == serial;
    endfunction

    function void decide_ready(Random rng, longint cycle);
      ready = cycle > stall_until && rng.chance(ready_percent);
    endfunction

    function void observe(bit valid, logic [RAY_W-1:0] data, bit header, bit last,
                          bit judge, longint cycle);
      int unsigned serial;

      word_taken = 0;
      if (!judge) begin
        reset();
        presented = 0;
        return;
      end
      if (state == 1 && !ready)
        held_after_beat0 = 1;

      // The unit holds a beat until it is taken
      if (holding) begin
        if (!valid)
          fail($sformatf("ray_out%0d_valid dropped before the beat was taken", port));
        else if (data != held_data || header != held_header || last != held_last)
          fail($sformatf("ray_out%0d beat changed before it was taken", port));
      end

      // The payload stays still while valid is low
      if (previous_seen && !valid &&
          (data != previous_data || header != previous_header || last != previous_last))
        fail($sformatf("ray_out%0d payload changed while valid was low", port));
      previous_seen   = 1;
      previous_data   = data;
      previous_header = header;
      previous_last   = last;

      // A packet runs back to back while ready stays high
      if (state != 0 && steady && !valid)
        fail($sformatf("ray_out%0d: gap inside a packet while ready stayed high", port));

      presented = valid;
      if (valid && state == 0) begin
        serial           = data[95:64];
        presented_serial = serial;
        if (header && sb.requests.exists(serial) && sb.requests[serial].header_seen < 0)
          sb.requests[serial].header_seen = cycle - 1;
      end
      else if (packet != null) begin
        presented_serial = packet.serial;
      end

      if (valid && state == 0 && !holding)
        steady = 1;
      steady = steady && ready;

      if (valid && ready) begin
        take(data, header, last, cycle);
        holding = 0;
      end
      else begin
        holding     = valid;
        held_data   = data;
        held_header = header;
        held_last   = last;
      end
    endfunction

    function void take(logic [RAY_W-1:0] data, bit header, bit last, longint cycle);
      case (state)
        0: begin
          if (!header || last) begin
            fail($sformatf("ray_out%0d: packet does not open with header beat 0", port));
            return;
          end
          void'(sb.header_start(port, data, packet));
          state            = 1;
          beat             = 0;
          beat0_cycle      = cycle;
          held_after_beat0 = 0;
        end
        1: begin
          if (!header || last) begin
            fail($sformatf("ray_out%0d: second beat of a packet is not header beat 1", port));
            state = 0;
            return;
          end
          sb.header_word(port, data, packet);
          remaining  = packet.count;
          state      = 2;
          beat       = 1;
          word_taken = 1;
        end
        default: begin
          if (header)
            fail($sformatf("ray_out%0d: header flag on a ray beat", port));
          sb.ray_out(port, data, packet);
          remaining--;
          beat++;
          if (last != (remaining <= 0))
            fail($sformatf("ray_out%0d: last flag %0d with %0d rays to go", port, last, remaining));
          if (last || remaining <= 0) begin
            sb.packet_done(packet);
            state = 0;
          end
        end
      endcase

      if (stall_armed && packet != null && packet.inst == stall_inst && beat == stall_beat) begin
        stall_armed = 0;
        stall_until = cycle + stall_length;
      end
    endfunction
  endclass

endpackage
