// ============================================================================
// rbu_tb_pkg.sv - testbench records, random source and scoreboard
// ============================================================================

package rbu_tb_pkg;

  import rbu_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint cycle_now   = 0;
  int     error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle_now, text);
  endfunction

  // ==========================================================================
  // Cases exercised, counted from what the ports showed
  // ==========================================================================

  int case_count[string];
  bit case_wanted[string];

  function automatic void note_case(string name, int amount = 1);
    if (case_count.exists(name))
      case_count[name] += amount;
    else
      case_count[name] = amount;
  endfunction

  // A run fails when a case that it is meant to exercise never occurred
  function automatic void want_case(string name);
    case_wanted[name] = 1;
    if (!case_count.exists(name))
      case_count[name] = 0;
  endfunction

  function automatic void report_cases();
    foreach (case_count[name]) begin
      $display("CASE %s %0d", name, case_count[name]);
      if (case_wanted.exists(name) && case_count[name] == 0)
        fail($sformatf("case %s never exercised", name));
    end
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_AGE_LIMIT    = 8'h04;
  localparam logic [7:0] REG_DESC_BASE_LO = 8'h08;
  localparam logic [7:0] REG_DESC_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_COMMIT       = 8'h10;
  localparam logic [7:0] REG_SNAPSHOT     = 8'h14;
  localparam logic [7:0] REG_RAYS_IN      = 8'h20;
  localparam logic [7:0] REG_RAYS_OUT     = 8'h24;
  localparam logic [7:0] REG_PACKETS      = 8'h28;
  localparam logic [7:0] REG_CLOSE_FULL   = 8'h2C;
  localparam logic [7:0] REG_CLOSE_AGE    = 8'h30;
  localparam logic [7:0] REG_CLOSE_EVICT  = 8'h34;

  localparam logic [31:0] ID_VALUE        = 32'h52425501;
  localparam int          AGE_RESET       = 32'h100;

  // Counter order as in the map
  localparam int COUNTERS = 6;

  // ==========================================================================
  // Random source
  // ==========================================================================

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5DEECE66D1234567);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E3779B97F4A7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 16;
    endfunction
  endclass

  // ==========================================================================
  // Instance hash and payload formats
  // ==========================================================================

  function automatic logic [2:0] slice_of(logic [INST_W-1:0] inst);
    logic [2:0] fold;
    fold = '0;
    for (int group = 0; group < 8; group++)
      fold = fold ^ inst[3*group +: 3];
    return fold;
  endfunction

  function automatic logic [INST_W-1:0] inst_in_slice(logic [INST_W-1:0] raw, logic [2:0] slice);
    logic [INST_W-1:0] inst;
    inst      = raw;
    inst[2:0] = raw[2:0] ^ slice_of(raw) ^ slice;
    return inst;
  endfunction

  // Ray record of id, instance, port and number, padded from the id
  function automatic logic [RAY_W-1:0] ray_record(int unsigned id, logic [INST_W-1:0] inst,
                                                  bit port, int unsigned number);
    logic [RAY_W-1:0] record;
    longint unsigned  pattern;
    pattern        = mix64({32'(id), 32'h0000_0A57});
    record[31:0]   = id;
    record[55:32]  = inst;
    record[56]     = port;
    record[63:57]  = pattern[6:0];
    record[95:64]  = number;
    for (int word = 0; word < 5; word++) begin
      pattern = mix64(pattern + longint'(word));
      record[96 + 32*word +: 32] = pattern[47:16];
    end
    return record;
  endfunction

  // Descriptor of request address and serial, padded from both
  function automatic logic [DESC_W-1:0] descriptor(logic [ADDR_W-1:0] addr, int unsigned serial);
    logic [DESC_W-1:0] value;
    longint unsigned   pattern;
    pattern       = mix64(addr ^ {32'(serial), 32'hD35C0000});
    value[63:0]   = addr;
    value[95:64]  = serial;
    for (int word = 0; word < 11; word++) begin
      pattern = mix64(pattern + longint'(word));
      value[96 + 32*word +: 32] = pattern[47:16];
    end
    return value;
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef struct packed {
    logic [31:0]       id;
    logic [INST_W-1:0] inst;
    logic              port;
    logic [31:0]       number;
    logic [63:0]       taken;
  } ray_info_t;

  typedef struct packed {
    logic [ADDR_W-1:0] base;
    logic [14:0]       age;
  } control_set_t;

  class Request;
    int unsigned       serial      = 0;
    logic [ADDR_W-1:0] addr        = '0;
    logic [ADDR_W-1:0] base        = '0;
    logic [INST_W-1:0] inst        = '0;
    logic [2:0]        slice       = '0;
    longint            requested   = 0;
    longint            answered    = -1;
    longint            header_seen = -1;
    bit                started     = 0;
    int                age_low     = 0;
  endclass

  class Packet;
    int unsigned       serial      = 0;
    logic [INST_W-1:0] inst        = '0;
    int                count       = 0;
    logic [1:0]        cause       = '0;
    int                port        = 0;
    longint            first_taken = -1;
    longint            last_taken  = -1;
    ray_info_t         rays[$];
  endclass

  typedef struct {
    int unsigned       serial;
    logic [INST_W-1:0] inst;
    int                count;
    logic [1:0]        cause;
    int                port;
    logic [ADDR_W-1:0] base;
    longint            requested;
    longint            first_taken;
    longint            last_taken;
  } summary_t;

  // Header deadline of one taken response
  class Deadline;
    int unsigned serial           = 0;
    longint      handshake        = 0;
    bit          port_free[2];
    bit          has_previous     = 0;
    int unsigned previous         = 0;
    bit          previous_seen    = 0;
    bit          previous_blocked = 0;
    bit          beside_held      = 0;
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class Scoreboard;

    // Rays held by the unit
    int unsigned next_ray_id = 1;
    ray_info_t   held[int unsigned];
    int          held_per_inst[int unsigned];
    int unsigned input_order[int unsigned][$];

    // Fetches and packets
    Request      requests[int unsigned];
    int unsigned slice_order[SLICES][$];
    Packet       finished[int unsigned];
    Deadline     deadlines[$];
    summary_t    history[$];
    int          unstarted = 0;

    // Counts since the last core reset
    longint rays_in     = 0;
    longint rays_out    = 0;
    longint packets     = 0;
    longint headers     = 0;
    longint close_full  = 0;
    longint close_age   = 0;
    longint close_evict = 0;
    longint fetches     = 0;

    // Control sets that the core may hold, oldest first
    control_set_t sets[$];
    control_set_t retired[$];
    longint       retired_at       = -1000;
    longint       set_change       = 0;

    // ------------------------------------------------------------------------
    // Core reset discards all that the unit held
    // ------------------------------------------------------------------------

    function void discard();
      held.delete();
      held_per_inst.delete();
      input_order.delete();
      requests.delete();
      for (int s = 0; s < SLICES; s++)
        slice_order[s].delete();
      finished.delete();
      deadlines.delete();
      unstarted   = 0;
      rays_in     = 0;
      rays_out    = 0;
      packets     = 0;
      headers     = 0;
      close_full  = 0;
      close_age   = 0;
      close_evict = 0;
      fetches     = 0;
    endfunction

    function bit quiet();
      return held.size() == 0 && requests.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Control sets
    // ------------------------------------------------------------------------

    // A core reset with nothing committed leaves the core without a set.
    // Otherwise any set still in flight may arrive before the resend.
    function void core_set_reset(bit committed);
      if (!committed) begin
        sets.delete();
        retired.delete();
      end
    endfunction

    function void commit(control_set_t value);
      sets.push_back(value);
      set_change = cycle_now;
    endfunction

    // Only the newest set is in force once DELIVERED reads back
    function void settle();
      while (sets.size() > 1)
        retired.push_back(sets.pop_front());
      retired_at = cycle_now;
      set_change = cycle_now;
    endfunction

    // Lowest age limit among the sets that the core may hold
    function int age_floor();
      int low;
      low = 32'h7FFF;
      foreach (sets[i])
        if (sets[i].age < low)
          low = sets[i].age;
      return low;
    endfunction

    // ------------------------------------------------------------------------
    // Rays in
    // ------------------------------------------------------------------------

    function void ray_in(int unsigned id, logic [INST_W-1:0] inst, bit port,
                         int unsigned number, longint cycle);
      ray_info_t info;
      info.id       = id;
      info.inst     = inst;
      info.port     = port;
      info.number = number;
      info.taken    = cycle;
      held[id]      = info;
      input_order[{7'd0, port, inst}].push_back(id);
      if (held_per_inst.exists(inst))
        held_per_inst[inst]++;
      else
        held_per_inst[inst] = 1;
      rays_in++;
    endfunction

    // ------------------------------------------------------------------------
    // L1 request naming an instance whose rays are held
    // ------------------------------------------------------------------------

    function void request(int unsigned serial, logic [ADDR_W-1:0] addr, longint cycle, longint presented);
      Request            entry;
      control_set_t      used;
      int                match;
      logic [INST_W-1:0] inst;

      if (sets.size() == 0) begin
        fail($sformatf("L1 request %h while the core holds no control set", addr));
        return;
      end

      match = -1;
      for (int i = sets.size() - 1; i >= 0 && match < 0; i--)
        if (names_held(addr, sets[i].base, inst))
          match = i;

      // A fetch requested before the new set arrived keeps its address
      if (match < 0 && presented <= retired_at + 8)
        foreach (retired[i])
          if (match < 0 && names_held(addr, retired[i].base, inst))
            match = 0;

      if (match < 0) begin
        fail($sformatf("L1 request %h is DESC_BASE + inst * 64 for no held instance (DESC_BASE %h)",
                       addr, sets[sets.size()-1].base));
        return;
      end

      // A request on a newer set retires the older ones
      used = sets[match];
      for (int i = match - 1; i >= 0; i--)
        if (sets[i].base != used.base)
          sets.delete(i);
      if (match > 0)
        retired.delete();

      entry           = new();
      entry.serial    = serial;
      entry.addr      = addr;
      entry.base      = addr - {inst, 6'd0};
      entry.inst      = inst;
      entry.slice     = slice_of(inst);
      entry.requested = cycle;
      entry.age_low = age_floor();
      requests[serial] = entry;
      slice_order[entry.slice].push_back(serial);
      unstarted++;
      fetches++;
    endfunction

    function bit names_held(logic [ADDR_W-1:0] addr, logic [ADDR_W-1:0] base,
                            output logic [INST_W-1:0] inst);
      logic [ADDR_W-1:0] offset;
      offset = addr - base;
      inst   = offset[29:6];
      return offset[5:0] == 0 && offset[63:30] == 0 &&
             held_per_inst.exists(inst) && held_per_inst[inst] > 0;
    endfunction

    // ------------------------------------------------------------------------
    // L1 response taken by the unit
    // ------------------------------------------------------------------------

    function void response(int unsigned serial, longint cycle, bit free0, bit free1);
      Deadline    deadline;
      int         position;
      logic [2:0] slice;

      if (!requests.exists(serial)) begin
        fail($sformatf("L1 response %0d taken for no open request", serial));
        return;
      end
      requests[serial].answered = cycle;

      deadline              = new();
      deadline.serial       = serial;
      deadline.handshake    = cycle;
      deadline.port_free[0] = free0;
      deadline.port_free[1] = free1;
      slice    = requests[serial].slice;
      position = -1;
      for (int i = 0; i < slice_order[slice].size(); i++)
        if (slice_order[slice][i] == serial)
          position = i;
      if (position > 0) begin
        deadline.previous = slice_order[slice][position - 1];
        deadline.has_previous = !finished.exists(deadline.previous);
      end
      deadlines.push_back(deadline);
    endfunction

    // ------------------------------------------------------------------------
    // Header beat 0 on a port
    // ------------------------------------------------------------------------

    function bit header_start(int port, logic [RAY_W-1:0] data, output Packet packet);
      logic [DESC_W-1:0] expected;
      int unsigned       serial;

      serial            = data[95:64];
      packet            = new();
      packet.serial     = serial;
      packet.port       = port;
      headers++;

      if (!requests.exists(serial)) begin
        fail($sformatf("port %0d: header beat 0 names no open request (serial %0d, address %h)",
                       port, serial, data[63:0]));
        return 0;
      end
      if (requests[serial].started) begin
        fail($sformatf("port %0d: descriptor %0d sent twice", port, serial));
        return 0;
      end
      if (requests[serial].answered < 0)
        fail($sformatf("port %0d: descriptor %0d sent before its response was taken", port, serial));
      expected = descriptor(requests[serial].addr, serial);
      if (data != expected[255:0])
        fail($sformatf("port %0d: header beat 0 of descriptor %0d differs from the L1 data", port, serial));
      requests[serial].started = 1;
      unstarted--;
      packet.inst = requests[serial].inst;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Header beat 1
    // ------------------------------------------------------------------------

    function void header_word(int port, logic [RAY_W-1:0] data, Packet packet);
      logic [DESC_W-1:0] expected;

      packet.count = data[221:216];
      packet.cause = data[223:222];

      if (requests.exists(packet.serial)) begin
        expected = descriptor(requests[packet.serial].addr, packet.serial);
        if (data[191:0] != expected[447:256])
          fail($sformatf("port %0d: header beat 1 of descriptor %0d carries other descriptor bits",
                         port, packet.serial));
      end
      if (data[215:192] != packet.inst)
        fail($sformatf("port %0d: header instance %h, fetched for %h", port, data[215:192], packet.inst));
      packet.inst = data[215:192];
      if (packet.count < 1 || packet.count > DEPTH)
        fail($sformatf("port %0d: ray count %0d outside 1 to %0d", port, packet.count, DEPTH));
      if (packet.cause == 2'd3)
        fail($sformatf("port %0d: close cause 3", port));
      if ((packet.count == DEPTH) != (packet.cause == CAUSE_FULL))
        fail($sformatf("port %0d: instance %h has %0d rays with close cause %0d",
                       port, packet.inst, packet.count, packet.cause));
      if (data[255:224] != 0)
        fail($sformatf("port %0d: header beat 1 bits 255:224 are %h", port, data[255:224]));
    endfunction

    // ------------------------------------------------------------------------
    // Ray beat
    // ------------------------------------------------------------------------

    function void ray_out(int port, logic [RAY_W-1:0] data, Packet packet);
      int unsigned id;
      ray_info_t   info;

      id = data[31:0];
      if (!held.exists(id)) begin
        fail($sformatf("port %0d: ray %0d is not held by the unit (sent twice, stale or corrupt)",
                       port, id));
        return;
      end
      info = held[id];
      if (data != ray_record(info.id, info.inst, info.port, info.number))
        fail($sformatf("port %0d: ray %0d record corrupted", port, id));
      if (info.inst != packet.inst)
        fail($sformatf("port %0d: ray of instance %h in a packet of instance %h",
                       port, info.inst, packet.inst));
      held.delete(id);
      held_per_inst[info.inst]--;
      if (held_per_inst[info.inst] == 0)
        held_per_inst.delete(info.inst);
      packet.rays.push_back(info);
      if (packet.first_taken < 0 || longint'(info.taken) < packet.first_taken)
        packet.first_taken = info.taken;
      if (longint'(info.taken) > packet.last_taken)
        packet.last_taken = info.taken;
      rays_out++;
    endfunction

    // ------------------------------------------------------------------------
    // Whole packet with its counts, close time and order in its slice
    // ------------------------------------------------------------------------

    function void packet_done(Packet packet);
      Request   entry;
      summary_t summary;
      longint   open_time;

      packets++;
      case (packet.cause)
        CAUSE_FULL:  close_full++;
        CAUSE_AGE:   close_age++;
        CAUSE_EVICT: close_evict++;
        default: ;
      endcase

      if (packet.rays.size() != packet.count)
        fail($sformatf("port %0d: packet of instance %h has %0d rays, header says %0d",
                       packet.port, packet.inst, packet.rays.size(), packet.count));

      if (!requests.exists(packet.serial))
        return;
      entry = requests[packet.serial];

      // Age close no earlier than AGE_LIMIT after the first ray was taken.
      // The contract bounds the close from below only. A late fetch is
      // legal, because the first ray can wait in the input queue behind a
      // slice that waits for a free bin, closes leave one at a time, and a
      // full tracker or a low l1_req_ready holds the request. That every bin
      // closes at all is checked by the drain at the end of each step.
      open_time = entry.requested - packet.first_taken;
      if (packet.cause == CAUSE_AGE && packet.first_taken > set_change + 64)
        if (open_time < entry.age_low)
          fail($sformatf("instance %h closed by age early, fetched %0d cycles after its first ray, AGE_LIMIT %0d",
                         packet.inst, open_time, entry.age_low));

      // Full bin whose rays came on one port in consecutive cycles
      if (packet.cause == CAUSE_FULL && back_to_back(packet))
        note_case("bin_filled_back_to_back");

      summary.serial      = packet.serial;
      summary.inst        = packet.inst;
      summary.count       = packet.count;
      summary.cause       = packet.cause;
      summary.port        = packet.port;
      summary.base        = entry.base;
      summary.requested   = entry.requested;
      summary.first_taken = packet.first_taken;
      summary.last_taken  = packet.last_taken;
      history.push_back(summary);
      if (history.size() > 4096)
        void'(history.pop_front());

      finished[packet.serial] = packet;
      order_check(entry.slice);
    endfunction

    function bit back_to_back(Packet packet);
      foreach (packet.rays[i])
        if (packet.rays[i].port != packet.rays[0].port ||
            longint'(packet.rays[i].taken) != longint'(packet.rays[0].taken) + i)
          return 0;
      return 1;
    endfunction

    // Packets of a slice in request order hold each port's rays in input order
    function void order_check(logic [2:0] slice);
      Packet       packet;
      int unsigned key;

      while (slice_order[slice].size() > 0 && finished.exists(slice_order[slice][0])) begin
        packet = finished[slice_order[slice][0]];
        finished.delete(packet.serial);
        requests.delete(packet.serial);
        void'(slice_order[slice].pop_front());
        foreach (packet.rays[i]) begin
          key = {7'd0, packet.rays[i].port, packet.rays[i].inst};
          if (!input_order.exists(key) || input_order[key].size() == 0) begin
            fail($sformatf("ray %0d has no place in the input order", packet.rays[i].id));
          end
          else if (input_order[key][0] != packet.rays[i].id) begin
            fail($sformatf("instance %h port %0d: ray %0d left before ray %0d",
                           packet.rays[i].inst, packet.rays[i].port, packet.rays[i].id,
                           input_order[key][0]));
            for (int j = 0; j < input_order[key].size(); j++)
              if (input_order[key][j] == packet.rays[i].id) begin
                input_order[key].delete(j);
                break;
              end
          end
          else begin
            void'(input_order[key].pop_front());
          end
          if (input_order.exists(key) && input_order[key].size() == 0)
            input_order.delete(key);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Nothing left behind at the end of traffic
    // ------------------------------------------------------------------------

    function void drained_check(string where);
      if (held.size() != 0)
        fail($sformatf("%s: %0d rays taken but never sent", where, held.size()));
      if (requests.size() != 0)
        fail($sformatf("%s: %0d L1 requests without a packet", where, requests.size()));
      if (fetches != packets)
        fail($sformatf("%s: %0d L1 requests for %0d packets", where, fetches, packets));
    endfunction

    function void counts(output longint value[COUNTERS]);
      value[0] = rays_in;
      value[1] = rays_out;
      value[2] = packets;
      value[3] = close_full;
      value[4] = close_age;
      value[5] = close_evict;
    endfunction

  endclass

endpackage
