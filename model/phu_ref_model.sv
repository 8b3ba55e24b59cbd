// Transaction-level reference model of eyre-phu, as seen at its ports and registers
`timescale 1ns/1ps
package phu_ref_model_pkg;

  // Register map
  localparam logic [9:0] REG_SLICE_ENABLE   = 10'h000;
  localparam logic [9:0] REG_RECORD_CREDITS = 10'h004;
  localparam logic [9:0] REG_ECC_INJECT     = 10'h008;
  localparam logic [9:0] REG_DROP_COUNT     = 10'h010;
  localparam logic [9:0] REG_ECC_CORRECTED  = 10'h014;
  localparam logic [9:0] REG_ECC_UNCORRECTABLE = 10'h018;
  localparam logic [9:0] REG_STALE_COMMITS  = 10'h01C;

  // A register write acts from this edge after the accepting one
  localparam int CONFIG_DELAY = 5;

  // A register read samples its value at this edge after the accepting one
  localparam int READ_SAMPLE_DELAY = 2;

  localparam int STATE_GROUP_BITS = 112;
  localparam int STATE_CODEWORD_BITS = 120;
  localparam int TAG_CODEWORD_BITS = 24;

  typedef enum int {
    COMMIT_STALE,
    COMMIT_DROP,
    COMMIT_RESUME,
    CONFIG_WRITE,
    CONFIG_READ
  } commit_kind_t;

  typedef struct {
    logic [447:0] state;
    logic [15:0]  tag;
    int           port;
    int           order;
    longint       accept_edge;
    bit           injected;
    bit [2:0]     inject_word;
    bit [6:0]     inject_first;
    bit [6:0]     inject_second;
    bit           inject_double;
    int           robbed_slot;
  } lane_t;

  typedef struct {
    int           port;
    logic [463:0] data;
    bit           error;
    int           slice;
    int           commit_port;
    int           commit_sequence;
    longint       commit_edge;
    logic [15:0]  original_tag;
  } resume_t;

  typedef struct {
    commit_kind_t kind;
    logic [9:0]   address;
    resume_t      resume;
  } commit_result_t;

  // A commit to a slot that awaits no recorded lane, while lanes without a record may hold it
  typedef struct {
    logic [9:0]   slot;
    logic [63:0]  data;
    int           port;
    int           commit_order;
    longint       accepted_edge;
    bit           counted;
  } loose_commit_t;

  typedef struct {
    longint       effect_edge;
    logic [9:0]   address;
    logic [31:0]  data;
  } config_write_t;

  typedef struct {
    logic [9:0]   address;
    longint       accepted_edge;
    bit           held;
    bit           sampled;
    logic [31:0]  value;
  } config_read_t;

  // FP32 compare
  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  // Ordinary FP32 a <= b: unordered with a NaN, and -0 equal to +0
  function automatic bit fp32_less_equal(logic [31:0] a, logic [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return 1'b0;
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return 1'b1;
    if (a[31] != b[31])
      return a[31];
    if (!a[31])
      return a[30:0] <= b[30:0];
    return a[30:0] >= b[30:0];
  endfunction

  function automatic bit interval_accepts(logic [31:0] t_min, logic [31:0] t_max,
                                          logic [31:0] distance, bit no_hit);
    return !no_hit && fp32_less_equal(t_min, distance) && fp32_less_equal(distance, t_max);
  endfunction

  // Random numbers
  class phu_random;
    bit [63:0] seed_state;

    function new(longint seed);
      seed_state = 64'h9E3779B97F4A7C15 ^ seed;
      if (seed_state == 0)
        seed_state = 64'h1;
      repeat (4)
        void'(next64());
    endfunction

    function bit [63:0] next64();
      seed_state ^= seed_state << 13;
      seed_state ^= seed_state >> 7;
      seed_state ^= seed_state << 17;
      return seed_state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [463:0] wide464();
      logic [463:0] value;
      for (int i = 0; i < 15; i++)
        value[i*32 +: 32] = next32();
      return value;
    endfunction
  endclass

  class phu_ref_model;
    bit            epoch;
    bit            epoch_known;
    bit [3:0]      credits_loaded;
    int            credit_loads [4];
    bit [3:0]      slice_enable;
    bit [7:0]      drop_count [4];
    bit [7:0]      corrected_count [4];
    bit [7:0]      uncorrectable_count [4];
    bit [7:0]      stale_count;

    // ECC injection arm of each slice
    bit            arm_valid [4];
    bit [2:0]      arm_word [4];
    bit [6:0]      arm_first [4];
    bit [6:0]      arm_second [4];
    bit            arm_double [4];

    bit            awaiting [1024];
    lane_t         slot_lane [1024];
    lane_t         in_flight [logic [15:0]];
    int            suspend_sequence [4];
    int            last_record_sequence [4][4];
    int            commit_sequence [4];
    int            partner_records;
    loose_commit_t loose_commits [$];
    int            robbed_lanes;
    int            robbed_records;

    config_write_t pending_writes [$];
    config_read_t  pending_reads [4][$];
    longint        enable_edge [$];
    bit [3:0]      enable_value [$];

    function new();
      epoch_known = 1'b0;
      epoch = 1'b0;
      partner_records = 0;
      robbed_lanes = 0;
      robbed_records = 0;
      for (int p = 0; p < 4; p++) begin
        credit_loads[p] = 0;
        suspend_sequence[p] = 0;
        commit_sequence[p] = 0;
        for (int s = 0; s < 4; s++)
          last_record_sequence[p][s] = -1;
      end
      reset_unit(0);
    endfunction

    // Reset: everything but the epoch bit's history
    function void reset_unit(longint reset_edge);
      if (epoch_known)
        epoch = !epoch;
      credits_loaded = 4'b0000;
      slice_enable = 4'hF;
      stale_count = 8'd0;
      for (int s = 0; s < 4; s++) begin
        drop_count[s] = 8'd0;
        corrected_count[s] = 8'd0;
        uncorrectable_count[s] = 8'd0;
        arm_valid[s] = 1'b0;
      end
      foreach (awaiting[i])
        awaiting[i] = 1'b0;
      in_flight.delete();
      loose_commits.delete();
      pending_writes.delete();
      for (int p = 0; p < 4; p++)
        pending_reads[p].delete();
      enable_edge.delete();
      enable_value.delete();
      enable_edge.push_back(reset_edge);
      enable_value.push_back(4'hF);
    endfunction

    function automatic bit [7:0] saturate(bit [7:0] count);
      return (count == 8'hFF) ? count : count + 8'd1;
    endfunction

    // Register writes acting at this edge, then the reads that sample at it
    function void tick(longint now);
      while (pending_writes.size() > 0 && pending_writes[0].effect_edge <= now) begin
        config_write_t write;
        write = pending_writes.pop_front();
        apply_write(write.address, write.data, now);
      end
      for (int p = 0; p < 4; p++) begin
        foreach (pending_reads[p][i]) begin
          if (!pending_reads[p][i].held && !pending_reads[p][i].sampled &&
              now >= pending_reads[p][i].accepted_edge + READ_SAMPLE_DELAY) begin
            pending_reads[p][i].value = sampled_value(pending_reads[p][i].address, pending_reads[p][i].accepted_edge);
            pending_reads[p][i].sampled = 1'b1;
          end
        end
      end
    endfunction

    function void apply_write(logic [9:0] address, logic [31:0] data, longint now);
      if (address == REG_SLICE_ENABLE) begin
        slice_enable = data[3:0];
        enable_edge.push_back(now);
        enable_value.push_back(data[3:0]);
      end else if (address >= REG_RECORD_CREDITS && address < REG_RECORD_CREDITS + 4) begin
        credits_loaded[address - REG_RECORD_CREDITS] = 1'b1;
        credit_loads[address - REG_RECORD_CREDITS]++;
      end else if (address == REG_ECC_INJECT) begin
        for (int s = 0; s < 4; s++) begin
          if (data[s]) begin
            arm_valid[s] = 1'b1;
            arm_word[s] = data[6:4];
            arm_first[s] = data[13:7];
            arm_second[s] = data[20:14];
            arm_double[s] = data[21];
          end
        end
      end
    endfunction

    function logic [31:0] register_value(logic [9:0] address);
      if (address == REG_SLICE_ENABLE)
        return {28'd0, slice_enable};
      if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + 4)
        return {24'd0, drop_count[address - REG_DROP_COUNT]};
      if (address >= REG_ECC_CORRECTED && address < REG_ECC_CORRECTED + 4)
        return {24'd0, corrected_count[address - REG_ECC_CORRECTED]};
      if (address >= REG_ECC_UNCORRECTABLE && address < REG_ECC_UNCORRECTABLE + 4)
        return {24'd0, uncorrectable_count[address - REG_ECC_UNCORRECTABLE]};
      if (address == REG_STALE_COMMITS)
        return {24'd0, stale_count};
      return 32'd0;
    endfunction

    // A read sees every write accepted up to its own edge, before that write acts in the partitions
    function logic [31:0] sampled_value(logic [9:0] address, longint accepted_edge);
      logic [31:0] value;
      value = register_value(address);
      if (address == REG_SLICE_ENABLE) begin
        foreach (pending_writes[i]) begin
          if (pending_writes[i].address == REG_SLICE_ENABLE && pending_writes[i].effect_edge - CONFIG_DELAY <= accepted_edge)
            value = {28'd0, pending_writes[i].data[3:0]};
        end
      end
      return value;
    endfunction

    function int reads_waiting(int port);
      return pending_reads[port].size();
    endfunction

    function bit read_held(int port);
      foreach (pending_reads[port][i])
        if (pending_reads[port][i].held)
          return 1'b1;
      return 1'b0;
    endfunction

    // Slices enabled at any edge from first_edge to last_edge
    function bit [3:0] enables_between(longint first_edge, longint last_edge);
      bit [3:0] union_value;
      union_value = 4'h0;
      for (int i = 0; i < enable_edge.size(); i++) begin
        longint until_edge;
        until_edge = (i + 1 < enable_edge.size()) ? enable_edge[i+1] - 1 : last_edge;
        if (enable_edge[i] <= last_edge && until_edge >= first_edge)
          union_value |= enable_value[i];
      end
      return union_value;
    endfunction

    // Both slices of the port's pair disabled at some edge from first_edge to last_edge
    function bit pair_closed_between(int port, longint first_edge, longint last_edge);
      for (int i = 0; i < enable_edge.size(); i++) begin
        longint until_edge;
        until_edge = (i + 1 < enable_edge.size()) ? enable_edge[i+1] - 1 : last_edge;
        if (enable_edge[i] <= last_edge && until_edge >= first_edge && !enable_value[i][port] && !enable_value[i][port ^ 1])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Slices a suspend on this port may be steered to
    function bit [3:0] allowed_slices(int port, bit [3:0] enables);
      bit [3:0] reachable;
      reachable = 4'h0;
      reachable[port] = 1'b1;
      reachable[port ^ 1] = 1'b1;
      return reachable & enables;
    endfunction

    function void suspend(int port, logic [463:0] data, longint now, output string error_text);
      lane_t lane;
      error_text = "";
      if (in_flight.exists(data[463:448])) begin
        error_text = $sformatf("testbench reused tag %h", data[463:448]);
        return;
      end
      lane.state = data[447:0];
      lane.tag = data[463:448];
      lane.port = port;
      lane.order = suspend_sequence[port];
      lane.accept_edge = now;
      lane.injected = 1'b0;
      lane.inject_word = 3'd0;
      lane.inject_first = 7'd0;
      lane.inject_second = 7'd0;
      lane.inject_double = 1'b0;
      lane.robbed_slot = -1;
      suspend_sequence[port]++;
      in_flight[lane.tag] = lane;
    endfunction

    // Lane record on record port p
    function void record(int port, logic [383:0] data, longint now, output string error_text);
      lane_t      lane;
      logic [9:0] slot;
      logic [15:0] tag;
      bit [3:0]   allowed;
      error_text = "";
      slot = data[9:0];
      tag = data[27:12];
      if (!in_flight.exists(tag)) begin
        error_text = $sformatf("record on port %0d for tag %h that has no suspend outstanding", port, tag);
        return;
      end
      lane = in_flight[tag];
      if (data[383:28] !== lane.state[355:0]) begin
        error_text = $sformatf("record on port %0d tag %h: state differs from the suspend", port, tag);
        return;
      end
      if (slot[9:8] != port[1:0]) begin
        error_text = $sformatf("record on port %0d carries slot %h of another slice", port, slot);
        return;
      end
      if (epoch_known && data[10] != epoch) begin
        error_text = $sformatf("record on port %0d tag %h has epoch %0d, unit epoch is %0d", port, tag, data[10], epoch);
        return;
      end
      allowed = allowed_slices(lane.port, enables_between(lane.accept_edge - 2, now));
      // a lane that the port holds when its pair closes goes to its home slice
      if (pair_closed_between(lane.port, lane.accept_edge - 2, now))
        allowed[lane.port] = 1'b1;
      if (!allowed[port]) begin
        error_text = $sformatf("suspend on port %0d (tag %h) went to slice %0d, allowed slices %b",
                               lane.port, tag, port, allowed);
        return;
      end
      if (lane.order <= last_record_sequence[lane.port][port]) begin
        error_text = $sformatf("slice %0d sent the record of tag %h out of order for port %0d", port, tag, lane.port);
        return;
      end
      if (lane.robbed_slot >= 0 && slot != 10'(lane.robbed_slot)) begin
        error_text = $sformatf("record of tag %h carries slot %h, a commit to slot %h resumed it before its record",
                               tag, slot, 10'(lane.robbed_slot));
        return;
      end
      if (awaiting[slot]) begin
        error_text = $sformatf("slot %h given to tag %h while still awaiting the commit of tag %h",
                               slot, tag, slot_lane[slot].tag);
        return;
      end
      if (!epoch_known) begin
        epoch = data[10];
        epoch_known = 1'b1;
      end
      last_record_sequence[lane.port][port] = lane.order;
      if (lane.port != port)
        partner_records++;
      if (arm_valid[port]) begin
        lane.injected = 1'b1;
        lane.inject_word = arm_word[port];
        lane.inject_first = arm_first[port];
        lane.inject_second = arm_second[port];
        lane.inject_double = arm_double[port];
        arm_valid[port] = 1'b0;
      end
      // A lane resumed before its record no longer awaits a commit, so its own commit is dropped
      // or taken by the slot's next lane.
      if (lane.robbed_slot >= 0) begin
        robbed_records++;
      end else begin
        awaiting[slot] = 1'b1;
        slot_lane[slot] = lane;
      end
      in_flight.delete(tag);
    endfunction

    // Register read reply on record port p, for the oldest read of commit port p. A read taken
    // while an earlier one waited for its reply is decoded as the reply leaves, so it reads as if
    // accepted at the edge before the one that sees the reply.
    function void reply(int port, logic [383:0] data, longint now, output string error_text);
      logic [9:0]  address;
      logic [31:0] expected;
      config_read_t read;
      error_text = "";
      if (pending_reads[port].size() == 0) begin
        error_text = $sformatf("read reply on port %0d without a read", port);
        return;
      end
      read = pending_reads[port].pop_front();
      if (pending_reads[port].size() > 0 && pending_reads[port][0].held) begin
        pending_reads[port][0].held = 1'b0;
        pending_reads[port][0].accepted_edge = now - 1;
      end
      address = read.address;
      expected = read.value;
      if (!read.sampled)
        error_text = $sformatf("reply on port %0d for %h sent before the edge that samples its value", port, address);
      else if (data[9:0] != address)
        error_text = $sformatf("reply on port %0d has address %h, read was for %h", port, data[9:0], address);
      else if (data[11] != 1'b1 || data[383:44] != '0)
        error_text = $sformatf("reply on port %0d for %h is not formatted as a reply", port, address);
      else if (epoch_known && data[10] != epoch)
        error_text = $sformatf("reply on port %0d has epoch %0d, unit epoch is %0d", port, data[10], epoch);
      else if (data[43:12] !== expected)
        error_text = $sformatf("read of register %h gave %h, expected %h", address, data[43:12], expected);
      if (error_text == "" && !epoch_known) begin
        epoch = data[10];
        epoch_known = 1'b1;
      end
    endfunction

    // Data, port and error flag as read back from a slot word with the lane's injected flips
    // A bit number past the end of the codeword flips nothing, and a double flip of one bit is a
    // single flip, so the error class follows the number of distinct bits flipped.
    function void read_slot_word(lane_t lane, int slice, output logic [447:0] state,
                                 output logic [15:0] tag, output int resume_port, output bit error);
      logic [1:0] port_code;
      int         flips [$];
      int         size;
      state = lane.state;
      tag = lane.tag;
      port_code = (lane.port == slice) ? 2'd0 : 2'd1;
      error = 1'b0;
      if (lane.injected && lane.inject_word <= 4) begin
        size = (lane.inject_word < 4) ? STATE_CODEWORD_BITS : TAG_CODEWORD_BITS;
        if (lane.inject_first < size)
          flips.push_back(lane.inject_first);
        if (lane.inject_double && lane.inject_second < size && lane.inject_second != lane.inject_first)
          flips.push_back(lane.inject_second);
        if (flips.size() == 1) begin
          corrected_count[slice] = saturate(corrected_count[slice]);
        end else if (flips.size() == 2) begin
          uncorrectable_count[slice] = saturate(uncorrectable_count[slice]);
          error = 1'b1;
          foreach (flips[i]) begin
            if (lane.inject_word < 4) begin
              if (flips[i] < STATE_GROUP_BITS)
                state[lane.inject_word * STATE_GROUP_BITS + flips[i]] ^= 1'b1;
            end else begin
              if (flips[i] < 16)
                tag[flips[i]] ^= 1'b1;
              else if (flips[i] < 18)
                port_code[flips[i] - 16] ^= 1'b1;
            end
          end
        end
      end
      resume_port = (port_code == 2'd1) ? (slice ^ 1) : slice;
    endfunction

    // Accepted transfer on commit port p
    function commit_result_t commit(int port, logic [63:0] data, longint now);
      commit_result_t result;
      logic [9:0]     slot;
      int             slice;
      lane_t          lane;
      logic [447:0]   state;
      logic [15:0]    tag;
      int             resume_port;
      bit             error;
      slot = data[9:0];
      slice = slot[9:8];
      result.address = slot;
      result.resume.port = -1;
      if (data[50]) begin
        if (data[53]) begin
          config_read_t read;
          read.address = slot;
          read.accepted_edge = now;
          read.held = pending_reads[port].size() > 0;
          read.sampled = 1'b0;
          read.value = 32'd0;
          pending_reads[port].push_back(read);
          result.kind = CONFIG_READ;
        end else begin
          config_write_t write;
          write.effect_edge = now + CONFIG_DELAY;
          write.address = slot;
          write.data = data[41:10];
          pending_writes.push_back(write);
          result.kind = CONFIG_WRITE;
        end
        return result;
      end
      if (!credits_loaded[slice] || (epoch_known && data[51] != epoch)) begin
        stale_count = saturate(stale_count);
        result.kind = COMMIT_STALE;
        return result;
      end
      // Lanes of this slice without a record may hold the slot, and the outcome is settled by the resume
      if (!awaiting[slot]) begin
        if (!slice_quiet(slice)) begin
          loose_commit_t loose;
          loose.slot = slot;
          loose.data = data;
          loose.port = port;
          loose.commit_order = commit_sequence[port];
          loose.accepted_edge = now;
          loose.counted = drop_count[slice] != 8'hFF;
          loose_commits.push_back(loose);
          commit_sequence[port]++;
        end
        drop_count[slice] = saturate(drop_count[slice]);
        result.kind = COMMIT_DROP;
        return result;
      end
      lane = slot_lane[slot];
      awaiting[slot] = 1'b0;
      read_slot_word(lane, slice, state, tag, resume_port, error);
      if (interval_accepts(lane.state[31:0], lane.state[63:32], data[41:10], data[52])) begin
        state[63:32] = data[41:10];
        state[71:64] = data[49:42];
      end
      result.kind = COMMIT_RESUME;
      result.resume.port = resume_port;
      result.resume.data = {tag, state};
      result.resume.error = error;
      result.resume.slice = slice;
      result.resume.commit_port = port;
      result.resume.commit_sequence = commit_sequence[port];
      result.resume.commit_edge = now;
      result.resume.original_tag = lane.tag;
      commit_sequence[port]++;
      return result;
    endfunction

    // Resume with a commit's outcome merged into a lane
    function void merge_commit(lane_t lane, logic [63:0] data, int slice, output logic [463:0] merged,
                               output int resume_port, output bit error);
      logic [447:0] state;
      logic [15:0]  tag;
      read_slot_word(lane, slice, state, tag, resume_port, error);
      if (interval_accepts(lane.state[31:0], lane.state[63:32], data[41:10], data[52])) begin
        state[63:32] = data[41:10];
        state[71:64] = data[49:42];
      end
      merged = {tag, state};
    endfunction

    // A resume that no checked commit explains may come from a loose commit that took a lane
    // suspended before it. The drop counted for that commit is taken back.
    function bit resolve_loose(int port, logic [463:0] data, bit error, output resume_t resume);
      logic [15:0]  tag;
      tag = data[463:448];
      for (int i = 0; i < loose_commits.size(); i++) begin
        loose_commit_t loose;
        lane_t         lane;
        int            slice;
        bit            recorded;
        logic [463:0]  merged;
        int            resume_port;
        bit            merged_error;
        loose = loose_commits[i];
        slice = loose.slot[9:8];
        if (in_flight.exists(tag)) begin
          lane = in_flight[tag];
          recorded = 1'b0;
          if (lane.robbed_slot >= 0 || (lane.port != slice && lane.port != (slice ^ 1)))
            continue;
        end else if (awaiting[loose.slot] && slot_lane[loose.slot].tag == tag) begin
          lane = slot_lane[loose.slot];
          recorded = 1'b1;
        end else begin
          continue;
        end
        if (lane.accept_edge >= loose.accepted_edge)
          continue;
        merge_commit(lane, loose.data, slice, merged, resume_port, merged_error);
        if (merged !== data || resume_port != port || merged_error != error)
          continue;
        if (recorded) begin
          awaiting[loose.slot] = 1'b0;
        end else begin
          lane.robbed_slot = loose.slot;
          in_flight[tag] = lane;
        end
        if (loose.counted)
          drop_count[slice] = drop_count[slice] - 8'd1;
        robbed_lanes++;
        resume.port = port;
        resume.data = data;
        resume.error = error;
        resume.slice = slice;
        resume.commit_port = loose.port;
        resume.commit_sequence = loose.commit_order;
        resume.commit_edge = loose.accepted_edge;
        resume.original_tag = tag;
        loose_commits.delete(i);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // No suspend outstanding that could still take a slot of this slice
    function bit slice_quiet(int slice);
      foreach (in_flight[tag]) begin
        if (in_flight[tag].port == slice || in_flight[tag].port == (slice ^ 1))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function int awaiting_count();
      int count;
      count = 0;
      foreach (awaiting[i])
        count += awaiting[i];
      return count;
    endfunction
  endclass

endpackage
