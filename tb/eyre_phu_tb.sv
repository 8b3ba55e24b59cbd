// Self-checking top-level testbench of eyre-phu
`timescale 1ns/1ps

module eyre_phu_tb;
  import phu_ref_model_pkg::*;

  localparam longint FP_INFINITY = 64'h7F800000;
  localparam int     INTERVAL_CLASSES = 13;

  // Places for one slice's commits: lanes held behind its stalled resume port (window, resume queue
  // and port register), its commit queue with the landing register, the endpoint's commit buffer
  // and each commit port's queue
  localparam int RESUME_PLACES        = 55;
  localparam int SLICE_COMMIT_PLACES  = 4;
  localparam int COMMIT_BUFFER_PLACES = 32;
  localparam int COMMIT_PORT_PLACES   = 2;

  // Shader's choice of commit port
  localparam int COMMITS_OWN     = 0;
  localparam int COMMITS_RANDOM  = 1;
  localparam int COMMITS_IN_TURN = 2;
  localparam int COMMITS_FEWEST  = 3;
  localparam int COMMITS_PARTNER = 4;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic [3:0]   sus_valid;
  wire  [3:0]   sus_ready;
  logic [463:0] sus_data [4];
  wire  [3:0]   rsm_valid;
  logic [3:0]   rsm_ready;
  wire  [463:0] rsm_data [4];
  wire  [3:0]   rsm_error;
  wire  [3:0]   rec_valid;
  wire  [383:0] rec_data [4];
  logic [3:0]   rec_credit;
  logic [3:0]   cmt_valid;
  wire  [3:0]   cmt_ready;
  logic [63:0]  cmt_data [4];
  wire          scan_en = 1'b0;
  logic [49:0]  scan_in = 50'h1;
  wire  [49:0]  scan_out;

  eyre_phu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sus0_valid  (sus_valid[0]),
    .sus0_ready  (sus_ready[0]),
    .sus0_data   (sus_data[0]),
    .sus1_valid  (sus_valid[1]),
    .sus1_ready  (sus_ready[1]),
    .sus1_data   (sus_data[1]),
    .sus2_valid  (sus_valid[2]),
    .sus2_ready  (sus_ready[2]),
    .sus2_data   (sus_data[2]),
    .sus3_valid  (sus_valid[3]),
    .sus3_ready  (sus_ready[3]),
    .sus3_data   (sus_data[3]),
    .rsm0_valid  (rsm_valid[0]),
    .rsm0_ready  (rsm_ready[0]),
    .rsm0_data   (rsm_data[0]),
    .rsm0_error  (rsm_error[0]),
    .rsm1_valid  (rsm_valid[1]),
    .rsm1_ready  (rsm_ready[1]),
    .rsm1_data   (rsm_data[1]),
    .rsm1_error  (rsm_error[1]),
    .rsm2_valid  (rsm_valid[2]),
    .rsm2_ready  (rsm_ready[2]),
    .rsm2_data   (rsm_data[2]),
    .rsm2_error  (rsm_error[2]),
    .rsm3_valid  (rsm_valid[3]),
    .rsm3_ready  (rsm_ready[3]),
    .rsm3_data   (rsm_data[3]),
    .rsm3_error  (rsm_error[3]),
    .rec0_valid  (rec_valid[0]),
    .rec0_data   (rec_data[0]),
    .rec0_credit (rec_credit[0]),
    .rec1_valid  (rec_valid[1]),
    .rec1_data   (rec_data[1]),
    .rec1_credit (rec_credit[1]),
    .rec2_valid  (rec_valid[2]),
    .rec2_data   (rec_data[2]),
    .rec2_credit (rec_credit[2]),
    .rec3_valid  (rec_valid[3]),
    .rec3_data   (rec_data[3]),
    .rec3_credit (rec_credit[3]),
    .cmt0_valid  (cmt_valid[0]),
    .cmt0_ready  (cmt_ready[0]),
    .cmt0_data   (cmt_data[0]),
    .cmt1_valid  (cmt_valid[1]),
    .cmt1_ready  (cmt_ready[1]),
    .cmt1_data   (cmt_data[1]),
    .cmt2_valid  (cmt_valid[2]),
    .cmt2_ready  (cmt_ready[2]),
    .cmt2_data   (cmt_data[2]),
    .cmt3_valid  (cmt_valid[3]),
    .cmt3_ready  (cmt_ready[3]),
    .cmt3_data   (cmt_data[3])
  );

  // Run state
  phu_ref_model model;
  phu_random    random;
  string        test_name;
  string        test_names [$];
  int           name_start;
  int           seed;
  bit           keep_going;
  bit           trace;
  int           error_count;
  string        first_error;

  longint edge_count;
  bit     started;
  bit     in_reset;
  longint reset_low_edge;
  longint reset_high_edge;
  bit     check_first_access;
  longint watchdog_edges;

  // Traversal side: 0 idle, 1 every cycle, 2 random, 3 from the queue
  int           suspend_mode [4];
  int           suspend_percent [4];
  logic [463:0] suspend_queue [4][$];
  logic [463:0] suspend_offer [4];
  bit           suspend_offer_valid [4];
  logic [15:0]  next_tag;
  longint       suspend_edge_of_tag [logic [15:0]];
  int           suspend_port_of_tag [logic [15:0]];
  bit           expect_stopped [4];

  // Resume side: 0 stalled, 1 every cycle, 2 random, 3 while allowed
  int           resume_mode [4];
  int           resume_percent [4];
  int           resume_allowance [4];
  resume_t      expected_resumes [$];
  int           last_resume_sequence [4][4][4];
  logic [463:0] last_resume_data [4];
  bit           last_resume_error [4];
  bit           last_resume_pending [4];

  // Shader side
  logic [383:0] shader_buffer [4][$];
  int           shader_percent [4];
  int           shader_credits [4];
  bit           shader_loaded [4];
  int           shader_depth [4];
  int           seen_credit_loads [4];
  int           spurious_pulses [4];
  bit           auto_commit;
  int           commit_port_rule;
  int           last_commit_port;
  int           commit_delay_least;
  int           commit_delay_most;
  longint       hold_first_edge;
  longint       hold_last_edge;
  int           hold_latency;
  int           release_count [4];
  bit           free_on_commit;
  int           credit_returns [4];
  logic [383:0] held_records [4][$];
  logic [63:0]  commit_queue [4][$];
  int           commit_percent [4];
  longint       commits_taken [4];
  longint       commit_edge [4];
  longint       stale_results;
  longint       previous_commit_edge [4];
  longint       pulse_edge [4];
  longint       previous_pulse_edge [4];
  logic [383:0] last_record [4];

  // Commits that the shader sends once their latency has passed
  typedef struct {
    longint      due_edge;
    int          record_port;
    logic [63:0] packet;
  } delayed_commit_t;
  delayed_commit_t delayed_commits [$];

  // Suspends and commits taken at the first three edges of a reset
  int           reset_suspends [3];
  int           reset_commits [3];

  // Figures
  longint       total_suspends [4];
  longint       total_records [4];
  longint       total_resumes [4];
  bit           measure_latency;
  int           max_record_latency;
  int           max_resume_latency;
  int           resume_latency_samples;
  int           record_latency_samples;
  logic [463:0] last_resumed_data;
  longint       resumes_matched;

  // Suspend port of each lane record, logged per record port while enabled
  bit           log_record_ports;
  int           record_port_log [4][$];

  // Checks
  function automatic void check_fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (keep_going) begin
      $display("[%0d] ERROR %s", edge_count, text);
    end else begin
      $display("[%0d] BENCH FAIL %s", edge_count, text);
      $error("%s", text);
    end
  endfunction

  function automatic void finish_bench();
    $display("run ended after %0d cycles", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // FP32 values by their place in the ordering
  function automatic logic [31:0] fp_from_ordinal(longint ordinal);
    longint magnitude;
    if (ordinal > FP_INFINITY)
      ordinal = FP_INFINITY;
    if (ordinal < -FP_INFINITY)
      ordinal = -FP_INFINITY;
    if (ordinal >= 0)
      return {1'b0, ordinal[30:0]};
    magnitude = -ordinal;
    return {1'b1, magnitude[30:0]};
  endfunction

  function automatic longint ordinal_of(logic [31:0] value);
    longint magnitude;
    magnitude = longint'(value[30:0]);
    return value[31] ? -magnitude : magnitude;
  endfunction

  // Lane state generation
  function automatic logic [447:0] make_state();
    logic [463:0] bits;
    longint       t_min;
    longint       t_max;
    int           kind;
    bits = random.wide464();
    kind = random.below(INTERVAL_CLASSES);
    case (kind)
      0, 1, 2, 3, 4, 5: begin
        t_min = random.below(32'h42000000);
        t_max = t_min + random.below(1 << 24);
      end
      6: begin
        t_min = -longint'(random.below(32'h40000000));
        t_max = random.below(32'h40000000);
      end
      7: begin
        t_min = random.below(32'h42000000);
        t_max = t_min;
      end
      8: begin
        t_max = random.below(32'h42000000);
        t_min = t_max + 1 + random.below(1000);
      end
      9: begin
        t_min = random.below(32'h42000000);
        t_max = FP_INFINITY;
      end
      10: begin
        t_min = -FP_INFINITY;
        t_max = random.below(32'h42000000);
      end
      11: begin
        t_min = random.below(32'h00800000);
        t_max = t_min + random.below(256);
      end
      default: begin
        t_min = -longint'(random.below(32'h42000000));
        t_max = t_min + random.below(1 << 20);
      end
    endcase
    bits[31:0] = fp_from_ordinal(t_min);
    bits[63:32] = fp_from_ordinal(t_max);
    if (kind == 12 && random.percent(50)) begin
      bits[31:0] = {random.below(2) == 1, 31'd0};
      bits[63:32] = random.percent(50) ? {random.below(2) == 1, 31'd0} : fp_from_ordinal(random.below(32'h40000000));
    end
    return bits[447:0];
  endfunction

  function automatic logic [463:0] make_lane();
    logic [463:0] lane;
    lane[447:0] = make_state();
    lane[463:448] = next_tag;
    next_tag = next_tag + 16'd1;
    return lane;
  endfunction

  // Distance for a record's interval, over the outcome classes
  function automatic logic [31:0] make_distance(logic [31:0] t_min_bits, logic [31:0] t_max_bits);
    longint t_min;
    longint t_max;
    int     kind;
    t_min = ordinal_of(t_min_bits);
    t_max = ordinal_of(t_max_bits);
    kind = random.below(100);
    if (kind < 40) begin
      if (t_max >= t_min)
        return fp_from_ordinal(t_min + random.below(int'(t_max - t_min > 64'h7FFFFFF0 ? 64'h7FFFFFF0 : t_max - t_min + 1)));
      return fp_from_ordinal(t_max + random.below(int'(t_min - t_max + 1)));
    end
    if (kind < 50)
      return t_min_bits;
    if (kind < 60)
      return t_max_bits;
    if (kind < 66)
      return fp_from_ordinal(t_min - 1);
    if (kind < 72)
      return fp_from_ordinal(t_max + 1);
    if (kind < 76)
      return fp_from_ordinal(t_min - 1 - random.below(32'h10000000));
    if (kind < 80)
      return fp_from_ordinal(t_max + 1 + random.below(32'h10000000));
    if (kind < 84)
      return {random.below(2) == 1, 8'hFF, 1'b1, 22'(random.next32())};
    if (kind < 86)
      return {random.below(2) == 1, 8'hFF, 22'(random.next32()), 1'b1};
    if (kind < 90)
      return 32'h7F800000;
    if (kind < 93)
      return 32'hFF800000;
    if (t_min_bits[30:0] == 31'd0)
      return {~t_min_bits[31], 31'd0};
    if (t_max_bits[30:0] == 31'd0)
      return {~t_max_bits[31], 31'd0};
    return {random.below(2) == 1, 31'd0};
  endfunction

  // Commit and configuration packets
  function automatic logic [63:0] lane_commit(logic [9:0] slot, logic [31:0] distance, logic [7:0] hit_kind,
                                              bit epoch, bit no_hit);
    logic [63:0] packet;
    packet = {random.next32(), random.next32()};
    packet[9:0] = slot;
    packet[41:10] = distance;
    packet[49:42] = hit_kind;
    packet[50] = 1'b0;
    packet[51] = epoch;
    packet[52] = no_hit;
    return packet;
  endfunction

  function automatic logic [63:0] config_packet(logic [9:0] address, logic [31:0] data, bit read);
    logic [63:0] packet;
    packet = {random.next32(), random.next32()};
    packet[9:0] = address;
    packet[41:10] = read ? 32'(random.next32()) : data;
    packet[50] = 1'b1;
    packet[53] = read;
    return packet;
  endfunction

  function automatic logic [63:0] answer_record(logic [383:0] record);
    logic [31:0] distance;
    bit          no_hit;
    distance = make_distance(record[59:28], record[91:60]);
    no_hit = random.percent(12);
    return lane_commit(record[9:0], distance, 8'(random.next32()), record[10], no_hit);
  endfunction

  function automatic int commit_port_for(int record_port);
    int port;
    case (commit_port_rule)
      COMMITS_RANDOM:
        return random.below(4);
      COMMITS_IN_TURN: begin
        last_commit_port = (last_commit_port + 1) % 4;
        return last_commit_port;
      end
      COMMITS_FEWEST: begin
        port = 0;
        for (int q = 1; q < 4; q++)
          if (commit_queue[q].size() < commit_queue[port].size())
            port = q;
        return port;
      end
      COMMITS_PARTNER:
        return record_port ^ 1;
      default:
        return record_port;
    endcase
  endfunction

  function automatic void delay_commit(int record_port, logic [63:0] packet);
    delayed_commit_t commit;
    if (edge_count >= hold_first_edge && edge_count <= hold_last_edge)
      commit.due_edge = edge_count + hold_latency;
    else
      commit.due_edge = edge_count + commit_delay_least + random.below(commit_delay_most - commit_delay_least + 1);
    commit.record_port = record_port;
    commit.packet = packet;
    delayed_commits.push_back(commit);
  endfunction

  // Status
  function automatic int outstanding_work();
    int count;
    count = model.in_flight.size() + expected_resumes.size() + delayed_commits.size();
    for (int p = 0; p < 4; p++) begin
      count += shader_buffer[p].size() + commit_queue[p].size() + suspend_queue[p].size();
      count += model.reads_waiting(p);
    end
    return count;
  endfunction

  // Per-edge monitor and drivers
  always @(posedge clk) begin
    edge_count++;
    if (edge_count > watchdog_edges) begin
      check_fail("watchdog: the run did not finish");
      finish_bench();
    end

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_low_edge = edge_count;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_high_edge = edge_count;
    end

    if (in_reset && edge_count == reset_low_edge + 3)
      begin_reset();

    for (int p = 0; p < 4; p++) begin
      if (rec_credit[p] === 1'b1) begin
        previous_pulse_edge[p] = pulse_edge[p];
        pulse_edge[p] = edge_count;
      end
    end

    if (started)
      monitor_edge();

    drive_edge();
  end

  // Both ends of every chain are gated with scan_en, in the partitions and at the top, and the
  // top's func constraints rely on it: they take the partitions' scan outputs as 0 and cut the
  // paths into their scan inputs. So scan_out must stay low whenever scan_en is low, and scan_in
  // moves on every edge (a shift register with feedback, which draws on no random stream), so
  // that the model's checks fail if any of it reaches a register.
  always @(posedge clk) begin
    if (scan_en === 1'b0 && scan_out !== 50'd0)
      check_fail($sformatf("scan_out %h while scan_en is low", scan_out));
    scan_in <= {scan_in[48:0], scan_in[49] ^ scan_in[48] ^ scan_in[23] ^ scan_in[22]};
  end

  // rst_n passes the top's reset register and the partition's before it acts. The readies are
  // checked low from the third edge that samples it low and the record and resume valids from the
  // fourth, both up to the second edge after it rises.
  function automatic bit in_closed_window(int first_low_edge);
    if (in_reset)
      return edge_count >= reset_low_edge + first_low_edge - 1;
    return edge_count <= reset_high_edge + 2;
  endfunction

  function automatic string reset_edge_name();
    if (in_reset)
      return $sformatf("R+%0d", edge_count - reset_low_edge);
    return $sformatf("%0d after the release", edge_count - reset_high_edge);
  endfunction

  function automatic void begin_reset();
    started = 1'b1;
    model.reset_unit(edge_count);
    expected_resumes.delete();
    for (int p = 0; p < 4; p++) begin
      shader_loaded[p] = 1'b0;
      shader_credits[p] = 0;
      last_resume_pending[p] = 1'b0;
    end
    suspend_edge_of_tag.delete();
  endfunction

  function automatic void monitor_edge();
    string text;
    int    reset_offset;
    model.tick(edge_count);

    for (int p = 0; p < 4; p++) begin
      // A load replaces the count, and the shader loads only with its buffer empty
      if (model.credit_loads[p] != seen_credit_loads[p]) begin
        seen_credit_loads[p] = model.credit_loads[p];
        shader_loaded[p] = 1'b1;
        shader_credits[p] = shader_depth[p];
      end
    end

    // Closed ports around reset, R being the first edge that samples rst_n low
    if (in_closed_window(3)) begin
      for (int p = 0; p < 4; p++) begin
        if (sus_ready[p] !== 1'b0 || cmt_ready[p] !== 1'b0)
          check_fail($sformatf("port %0d ready at edge %0d, %s of a reset (sus_ready %b cmt_ready %b)", p, edge_count,
                               reset_edge_name(), sus_ready[p], cmt_ready[p]));
      end
    end
    if (in_closed_window(4)) begin
      for (int p = 0; p < 4; p++) begin
        if (rec_valid[p] !== 1'b0 || rsm_valid[p] !== 1'b0)
          check_fail($sformatf("port %0d not closed at edge %0d, %s of a reset (rec_valid %b rsm_valid %b)", p, edge_count,
                               reset_edge_name(), rec_valid[p], rsm_valid[p]));
      end
      return;
    end
    reset_offset = in_reset ? int'(edge_count - reset_low_edge) : -1;

    // First edge that the ports accept after reset
    if (check_first_access && !in_reset && edge_count == reset_high_edge + 3) begin
      for (int p = 0; p < 4; p++) begin
        if (sus_valid[p] && sus_ready[p] !== 1'b1)
          check_fail($sformatf("suspend port %0d did not accept at the third edge after reset", p));
        if (cmt_valid[p] && cmt_ready[p] !== 1'b1)
          check_fail($sformatf("commit port %0d did not accept at the third edge after reset", p));
      end
    end

    // Suspends
    for (int p = 0; p < 4; p++) begin
      if (sus_ready[p] === 1'bx)
        check_fail($sformatf("sus%0d_ready unknown", p));
      if (expect_stopped[p] && sus_ready[p] === 1'b1)
        check_fail($sformatf("suspend port %0d accepts with both its slices disabled", p));
      if (sus_valid[p] && sus_ready[p] === 1'b1) begin
        if (trace)
          $display("[%0d] suspend port %0d tag %h", edge_count, p, sus_data[p][463:448]);
        model.suspend(p, sus_data[p], edge_count, text);
        if (text != "")
          check_fail(text);
        suspend_edge_of_tag[sus_data[p][463:448]] = edge_count;
        suspend_port_of_tag[sus_data[p][463:448]] = p;
        total_suspends[p]++;
        if (reset_offset >= 0 && reset_offset < 3)
          reset_suspends[reset_offset]++;
        if (suspend_mode[p] == 3)
          void'(suspend_queue[p].pop_front());
        suspend_offer_valid[p] = 1'b0;
      end
    end

    // Records and read replies
    for (int p = 0; p < 4; p++) begin
      if (rec_valid[p] === 1'bx)
        check_fail($sformatf("rec%0d_valid unknown", p));
      if (rec_valid[p] === 1'b1) begin
        if (trace)
          $display("[%0d] record port %0d slot %h epoch %0d status %0d tag %h", edge_count, p, rec_data[p][9:0],
                   rec_data[p][10], rec_data[p][11], rec_data[p][27:12]);
        if (!shader_loaded[p] || shader_credits[p] <= 0)
          check_fail($sformatf("record port %0d sent without a credit", p));
        shader_credits[p]--;
        if (rec_data[p][11]) begin
          model.reply(p, rec_data[p], edge_count, text);
          if (text != "")
            check_fail(text);
        end else begin
          if (measure_latency && suspend_edge_of_tag.exists(rec_data[p][27:12])) begin
            int latency;
            latency = int'(edge_count - suspend_edge_of_tag[rec_data[p][27:12]]);
            record_latency_samples++;
            if (latency > max_record_latency)
              max_record_latency = latency;
          end
          if (log_record_ports && suspend_port_of_tag.exists(rec_data[p][27:12]))
            record_port_log[p].push_back(suspend_port_of_tag[rec_data[p][27:12]]);
          model.record(p, rec_data[p], edge_count, text);
          if (text != "")
            check_fail(text);
          total_records[p]++;
          last_record[p] = rec_data[p];
        end
        shader_buffer[p].push_back(rec_data[p]);
      end
    end

    // Resumes
    for (int p = 0; p < 4; p++) begin
      if (rsm_valid[p] === 1'bx)
        check_fail($sformatf("rsm%0d_valid unknown", p));
      if (last_resume_pending[p] && !in_reset) begin
        if (rsm_valid[p] !== 1'b1 || rsm_data[p] !== last_resume_data[p] || rsm_error[p] !== last_resume_error[p])
          check_fail($sformatf("resume port %0d changed its offer before it was taken", p));
      end
      last_resume_pending[p] = 1'b0;
      if (rsm_valid[p] === 1'b1) begin
        if (rsm_ready[p]) begin
          if (trace)
            $display("[%0d] resume port %0d tag %h error %0d", edge_count, p, rsm_data[p][463:448], rsm_error[p]);
          match_resume(p);
          if (resume_allowance[p] > 0)
            resume_allowance[p]--;
        end else begin
          last_resume_pending[p] = 1'b1;
          last_resume_data[p] = rsm_data[p];
          last_resume_error[p] = rsm_error[p];
        end
      end
    end

    // Commits
    for (int p = 0; p < 4; p++) begin
      if (cmt_ready[p] === 1'bx)
        check_fail($sformatf("cmt%0d_ready unknown", p));
      if (model.read_held(p) && cmt_ready[p] === 1'b1)
        check_fail($sformatf("cmt%0d_ready high at edge %0d with a second read held behind the first reply%s", p, edge_count,
                             cmt_valid[p] ? ", and a transfer taken" : ""));
      if (cmt_valid[p] && cmt_ready[p] === 1'b1) begin
        commit_result_t result;
        if (reset_offset >= 0 && reset_offset < 3)
          reset_commits[reset_offset]++;
        result = model.commit(p, cmt_data[p], edge_count);
        if (free_on_commit && !cmt_data[p][50])
          credit_returns[cmt_data[p][9:8]]++;
        if (trace)
          $display("[%0d] commit port %0d data %h kind %s", edge_count, p, cmt_data[p], result.kind.name());
        void'(commit_queue[p].pop_front());
        commits_taken[p]++;
        previous_commit_edge[p] = commit_edge[p];
        commit_edge[p] = edge_count;
        case (result.kind)
          COMMIT_RESUME:
            expected_resumes.push_back(result.resume);
          COMMIT_STALE:
            stale_results++;
          default: ;
        endcase
      end
    end
  endfunction

  function automatic void match_resume(int p);
    int      found;
    resume_t expected;
    found = -1;
    for (int i = 0; i < expected_resumes.size(); i++) begin
      if (expected_resumes[i].port == p && expected_resumes[i].data === rsm_data[p]) begin
        found = i;
        break;
      end
    end
    if (found < 0 && model.resolve_loose(p, rsm_data[p], rsm_error[p], expected)) begin
      if (trace)
        $display("[%0d] resume port %0d tag %h taken by a loose commit in slice %0d", edge_count, p,
                 rsm_data[p][463:448], expected.slice);
      expected_resumes.push_back(expected);
      found = expected_resumes.size() - 1;
    end
    if (found < 0) begin
      for (int i = 0; i < expected_resumes.size(); i++) begin
        if (expected_resumes[i].original_tag == rsm_data[p][463:448] || expected_resumes[i].data[463:448] == rsm_data[p][463:448]) begin
          check_fail($sformatf("resume on port %0d for tag %h does not match: expected port %0d data %h error %0d, got data %h error %0d",
                               p, rsm_data[p][463:448], expected_resumes[i].port, expected_resumes[i].data,
                               expected_resumes[i].error, rsm_data[p], rsm_error[p]));
          expected_resumes.delete(i);
          return;
        end
      end
      check_fail($sformatf("unexpected resume on port %0d, tag %h", p, rsm_data[p][463:448]));
      return;
    end
    expected = expected_resumes[found];
    expected_resumes.delete(found);
    if (rsm_error[p] !== expected.error)
      check_fail($sformatf("resume of tag %h on port %0d has rsm_error %b, expected %b", rsm_data[p][463:448], p,
                           rsm_error[p], expected.error));
    if (expected.commit_sequence <= last_resume_sequence[expected.slice][p][expected.commit_port])
      check_fail($sformatf("slice %0d resumed tag %h on port %0d ahead of an earlier commit from commit port %0d",
                           expected.slice, rsm_data[p][463:448], p, expected.commit_port));
    last_resume_sequence[expected.slice][p][expected.commit_port] = expected.commit_sequence;
    if (measure_latency) begin
      int latency;
      latency = int'(edge_count - expected.commit_edge);
      resume_latency_samples++;
      if (latency > max_resume_latency)
        max_resume_latency = latency;
    end
    last_resumed_data = rsm_data[p];
    resumes_matched++;
    total_resumes[p]++;
  endfunction

  task automatic drive_edge();
    // Suspend ports
    for (int p = 0; p < 4; p++) begin
      bit offer;
      offer = 1'b0;
      case (suspend_mode[p])
        1: begin
          if (!suspend_offer_valid[p]) begin
            suspend_offer[p] = make_lane();
            suspend_offer_valid[p] = 1'b1;
          end
          offer = 1'b1;
        end
        2: begin
          if (random.percent(suspend_percent[p])) begin
            if (!suspend_offer_valid[p] || random.percent(20)) begin
              suspend_offer[p] = make_lane();
              suspend_offer_valid[p] = 1'b1;
            end
            offer = 1'b1;
          end
        end
        3: begin
          if (suspend_queue[p].size() > 0) begin
            suspend_offer[p] = suspend_queue[p][0];
            offer = 1'b1;
          end
        end
        default: ;
      endcase
      sus_valid[p] <= offer;
      sus_data[p] <= offer ? suspend_offer[p] : random.wide464();
    end

    // Resume ports
    for (int p = 0; p < 4; p++) begin
      case (resume_mode[p])
        0: rsm_ready[p] <= 1'b0;
        1: rsm_ready[p] <= 1'b1;
        3: rsm_ready[p] <= resume_allowance[p] > 0;
        default: rsm_ready[p] <= random.percent(resume_percent[p]);
      endcase
    end

    // Shader record buffers and credit pulses
    for (int p = 0; p < 4; p++) begin
      bit pulse;
      pulse = 1'b0;
      if (spurious_pulses[p] > 0) begin
        spurious_pulses[p]--;
        pulse = 1'b1;
      end else begin
        if (shader_buffer[p].size() > 0 && (release_count[p] > 0 || random.percent(shader_percent[p]))) begin
          logic [383:0] item;
          item = shader_buffer[p].pop_front();
          if (release_count[p] > 0)
            release_count[p]--;
          // with free_on_commit, a lane record's buffer is freed once its commit has been taken
          if (!free_on_commit || item[11])
            credit_returns[p]++;
          if (!item[11]) begin
            if (!auto_commit)
              held_records[p].push_back(item);
            else if (commit_delay_most > 0)
              delay_commit(p, answer_record(item));
            else
              commit_queue[commit_port_for(p)].push_back(answer_record(item));
          end
        end
        if (credit_returns[p] > 0) begin
          credit_returns[p]--;
          pulse = 1'b1;
          if (shader_loaded[p])
            shader_credits[p]++;
        end
      end
      rec_credit[p] <= pulse;
    end

    // Delayed commits whose time has come, in the order they were made
    for (int i = 0; i < delayed_commits.size(); ) begin
      if (delayed_commits[i].due_edge <= edge_count) begin
        commit_queue[commit_port_for(delayed_commits[i].record_port)].push_back(delayed_commits[i].packet);
        delayed_commits.delete(i);
      end else begin
        i++;
      end
    end

    // Commit ports
    for (int p = 0; p < 4; p++) begin
      bit offer;
      offer = commit_queue[p].size() > 0 && random.percent(commit_percent[p]);
      cmt_valid[p] <= offer;
      cmt_data[p] <= offer ? commit_queue[p][0] : {random.next32(), random.next32()};
    end
  endtask

  // Sequence tasks, all stepping on the falling edge
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns at the falling edge before the first edge that the ports accept
  task automatic wait_ports_open();
    while (in_reset || edge_count < reset_high_edge + 2)
      @(negedge clk);
  endtask

  // Queues a packet and waits until the port has taken it
  task automatic send_packet(int port, logic [63:0] packet);
    longint position;
    int     waited;
    position = commits_taken[port] + commit_queue[port].size();
    commit_queue[port].push_back(packet);
    waited = 0;
    while (commits_taken[port] <= position) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        check_fail($sformatf("commit port %0d never took a configuration packet", port));
        finish_bench();
      end
    end
  endtask

  task automatic config_write(int port, logic [9:0] address, logic [31:0] data);
    send_packet(port, config_packet(address, data, 1'b0));
  endtask

  // Reads a register and waits for its reply, which the monitor checks against the model
  task automatic config_read(int port, logic [9:0] address);
    int waited;
    send_packet(port, config_packet(address, 32'd0, 1'b1));
    waited = 0;
    while (model.reads_waiting(port) > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        check_fail($sformatf("no reply to the read of %h on port %0d", address, port));
        finish_bench();
      end
    end
  endtask

  // The shader empties its buffer before it loads the count
  task automatic load_credits(int port, int depth, int config_port, bit hold = 1'b0);
    int waited;
    waited = 0;
    while (shader_buffer[port].size() > 0 || spurious_pulses[port] > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        check_fail($sformatf("shader buffer %0d never emptied", port));
        finish_bench();
      end
    end
    if (hold)
      shader_percent[port] = 0;
    wait_edges(2);
    shader_depth[port] = depth;
    config_write(config_port, REG_RECORD_CREDITS + 10'(port), 32'(depth));
  endtask

  // Loads all four counts in one cycle, count p from commit port p + rotation, with the records held.
  // With pulse_at_load, the shader's last two credit pulses are sampled at the edge before the load
  // is accepted and at that edge (case M3 of the protocol models).
  task automatic load_credits_together(int depth [4], int rotation, bit pulse_at_load = 1'b0);
    longint position [4];
    int     waited;
    waited = 0;
    while (shader_buffer[0].size() + shader_buffer[1].size() + shader_buffer[2].size() + shader_buffer[3].size() > 0 ||
           spurious_pulses[0] + spurious_pulses[1] + spurious_pulses[2] + spurious_pulses[3] > 0 ||
           commit_queue[0].size() + commit_queue[1].size() + commit_queue[2].size() + commit_queue[3].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        check_fail("shader buffers never emptied");
        finish_bench();
      end
    end
    for (int p = 0; p < 4; p++)
      shader_percent[p] = 0;
    wait_edges(2);
    if (pulse_at_load) begin
      for (int p = 0; p < 4; p++)
        spurious_pulses[p] = 2;
      @(negedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      int port;
      port = (p + rotation) % 4;
      shader_depth[p] = depth[p];
      position[port] = commits_taken[port];
      commit_queue[port].push_back(config_packet(REG_RECORD_CREDITS + 10'(p), 32'(depth[p]), 1'b0));
    end
    waited = 0;
    while (commits_taken[0] <= position[0] || commits_taken[1] <= position[1] ||
           commits_taken[2] <= position[2] || commits_taken[3] <= position[3]) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        check_fail("commit ports never took the credit loads");
        finish_bench();
      end
    end
    if (pulse_at_load) begin
      for (int p = 0; p < 4; p++) begin
        int port;
        port = (p + rotation) % 4;
        if (pulse_edge[p] != commit_edge[port] || previous_pulse_edge[p] != commit_edge[port] - 1)
          check_fail($sformatf("credit pulses of port %0d at edges %0d and %0d, its load accepted at edge %0d",
                               p, previous_pulse_edge[p], pulse_edge[p], commit_edge[port]));
      end
    end
  endtask

  task automatic load_all_credits(int depth);
    fork
      load_credits(0, depth, 0);
      load_credits(1, depth, 1);
      load_credits(2, depth, 2);
      load_credits(3, depth, 3);
    join
    wait_edges(CONFIG_DELAY + 2);
  endtask

  task automatic set_slice_enable(int port, logic [3:0] value);
    config_write(port, REG_SLICE_ENABLE, {28'd0, value});
    wait_edges(CONFIG_DELAY + 2);
  endtask

  task automatic set_traffic(int suspend, int resume, int shader);
    for (int p = 0; p < 4; p++) begin
      suspend_mode[p] = suspend;
      resume_mode[p] = resume;
      shader_percent[p] = shader;
    end
  endtask

  task automatic set_random_traffic(int suspend_chance, int resume_chance, int shader_chance, int commit_chance);
    for (int p = 0; p < 4; p++) begin
      suspend_mode[p] = 2;
      suspend_percent[p] = suspend_chance;
      resume_mode[p] = 2;
      resume_percent[p] = resume_chance;
      shader_percent[p] = shader_chance;
      commit_percent[p] = commit_chance;
    end
  endtask

  // Stops new suspends and lets every lane leave
  task automatic drain(int limit);
    int waited;
    for (int p = 0; p < 4; p++) begin
      suspend_mode[p] = 3;
      resume_mode[p] = 1;
      shader_percent[p] = 100;
      commit_percent[p] = 100;
    end
    waited = 0;
    while (outstanding_work() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        check_fail($sformatf("traffic did not drain: %0d suspends without a record, %0d resumes missing, %0d records held",
                             model.in_flight.size(), expected_resumes.size(),
                             shader_buffer[0].size() + shader_buffer[1].size() + shader_buffer[2].size() + shader_buffer[3].size()));
        finish_bench();
      end
    end
    wait_edges(20);
    if (model.awaiting_count() != 0 && auto_commit)
      check_fail($sformatf("%0d slots still await a commit after the drain", model.awaiting_count()));
  endtask

  task automatic start_unit(int reset_edges, int depth);
    apply_reset(reset_edges);
    wait_ports_open();
    if (depth > 0)
      load_all_credits(depth);
  endtask

  function automatic longint all_resumes();
    return total_resumes[0] + total_resumes[1] + total_resumes[2] + total_resumes[3];
  endfunction

  // Handoffs a cycle over a window, counted at the resume ports
  task automatic measure_rate(int window, output real rate);
    longint first_resumes;
    first_resumes = all_resumes();
    wait_edges(window);
    rate = real'(all_resumes() - first_resumes) / real'(window);
  endtask

  // The shader answers the records that leave in the next cycles only after the given latency
  task automatic hold_answers(int cycles, int latency);
    hold_first_edge = edge_count + 1;
    hold_last_edge = edge_count + cycles;
    hold_latency = latency;
    wait_edges(cycles);
  endtask

  // One directed lane: suspend, wait for its record, send the commit, wait for the resume
  task automatic directed_lane(int suspend_port, logic [447:0] state, int commit_port,
                               logic [31:0] distance, logic [7:0] hit_kind, bit no_hit,
                               output logic [463:0] resumed, output logic [383:0] record);
    logic [463:0] lane;
    longint       matched;
    int           waited;
    int           record_port;
    lane = {next_tag, state};
    next_tag++;
    suspend_mode[suspend_port] = 3;
    suspend_queue[suspend_port].push_back(lane);
    waited = 0;
    record_port = -1;
    while (record_port < 0) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        foreach (held_records[p][i]) begin
          if (held_records[p][i][27:12] == lane[463:448]) begin
            record = held_records[p][i];
            held_records[p].delete(i);
            record_port = p;
            break;
          end
        end
      end
      waited++;
      if (waited > 500) begin
        check_fail($sformatf("no record for directed lane %h", lane[463:448]));
        finish_bench();
      end
    end
    matched = resumes_matched;
    commit_queue[commit_port].push_back(lane_commit(record[9:0], distance, hit_kind, record[10], no_hit));
    waited = 0;
    while (resumes_matched == matched || last_resumed_data[463:448] != lane[463:448]) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        check_fail($sformatf("no resume for directed lane %h", lane[463:448]));
        finish_bench();
      end
    end
    resumed = last_resumed_data;
  endtask

  // Tests
  // Waits until every suspend has its record and every record queue is empty
  task automatic wait_records(int limit);
    int waited;
    waited = 0;
    while (model.in_flight.size() > 0 || suspend_queue[0].size() + suspend_queue[1].size() +
           suspend_queue[2].size() + suspend_queue[3].size() > 0 ||
           shader_buffer[0].size() + shader_buffer[1].size() + shader_buffer[2].size() + shader_buffer[3].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        check_fail($sformatf("records missing: %0d suspends have no record", model.in_flight.size()));
        finish_bench();
      end
    end
  endtask

  task automatic wait_resumes(int limit);
    int waited;
    waited = 0;
    while (expected_resumes.size() > 0 || delayed_commits.size() > 0 || commit_queue[0].size() + commit_queue[1].size() +
           commit_queue[2].size() + commit_queue[3].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        check_fail($sformatf("resumes missing: %0d expected", expected_resumes.size()));
        finish_bench();
      end
    end
  endtask

  // Reads every status counter, which must match the model
  task automatic read_slice_counters(int slice);
    config_read(slice, REG_DROP_COUNT + 10'(slice));
    config_read(slice, REG_ECC_CORRECTED + 10'(slice));
    config_read(slice, REG_ECC_UNCORRECTABLE + 10'(slice));
    if (slice == 0)
      config_read(slice, REG_STALE_COMMITS);
  endtask

  task automatic read_counters();
    fork
      read_slice_counters(0);
      read_slice_counters(1);
      read_slice_counters(2);
      read_slice_counters(3);
    join
  endtask

  // Answers every held record, on its own commit port or a random one
  task automatic answer_held();
    for (int p = 0; p < 4; p++) begin
      while (held_records[p].size() > 0)
        commit_queue[commit_port_for(p)].push_back(answer_record(held_records[p].pop_front()));
    end
  endtask

  // One window of the workload, checked against the bar
  task automatic workload_rate(string name, int window, inout real worst);
    real rate;
    measure_rate(window, rate);
    $display("rate with %s %0.3f, %0d lanes recorded and not resumed", name, rate, all_records() - all_resumes());
    if (rate < 1.99)
      check_fail($sformatf("sustained rate %0.3f handoffs a cycle with %s, two expected", rate, name));
    if (rate < worst)
      worst = rate;
  endtask

  // Sustained workload, with the commits on their own ports, on random ports, on random ports after
  // two stretches of held answers and on random ports at random latency. Its figure is the worst.
  task automatic test_workload();
    real worst;
    // above anything that four resume ports can reach
    worst = 4.0;
    start_unit(5, 32);
    set_traffic(1, 1, 100);
    wait_edges(300);
    workload_rate("commits on their own ports", 1600, worst);
    commit_port_rule = COMMITS_RANDOM;
    wait_edges(300);
    workload_rate("commits on random ports", 1600, worst);
    commit_port_rule = COMMITS_OWN;

    // Configuration packets in traffic
    config_read(0, REG_SLICE_ENABLE);
    config_write(1, REG_SLICE_ENABLE, 32'h6);
    wait_edges(150);
    config_read(2, REG_SLICE_ENABLE);
    config_write(3, REG_ECC_INJECT, {10'd0, 1'b1, 7'd3, 7'd2, 3'd1, 4'h0});
    config_write(0, 10'h3F5, random.next32());
    config_read(1, 10'h3F5);
    config_read(3, REG_DROP_COUNT + 10'd2);
    config_read(0, REG_STALE_COMMITS);
    config_read(2, REG_ECC_CORRECTED + 10'd1);
    config_read(1, REG_RECORD_CREDITS + 10'd1);
    config_write(2, REG_SLICE_ENABLE, 32'hF);
    wait_edges(100);
    config_read(0, REG_SLICE_ENABLE);
    drain(2000);

    // Held answers
    start_unit(5, 64);
    set_traffic(1, 1, 100);
    commit_port_rule = COMMITS_RANDOM;
    commit_delay_least = 1;
    commit_delay_most = 2;
    wait_edges(2400);
    hold_answers(100, 101);
    wait_edges(2000);
    hold_answers(100, 101);
    wait_edges(2000);
    workload_rate("answers held twice for 100 cycles, on random ports", 6000, worst);
    drain(5000);

    // Random latency
    start_unit(5, 64);
    set_traffic(1, 1, 100);
    commit_port_rule = COMMITS_RANDOM;
    commit_delay_least = 0;
    commit_delay_most = 50;
    wait_edges(2000);
    workload_rate("commits on random ports 0 to 50 cycles late", 6000, worst);
    $display("FIGURE handoffs_per_cycle %0.3f", worst);
    commit_port_rule = COMMITS_OWN;
    commit_delay_most = 0;
    drain(3000);
  endtask

  // Uncontended latency and the miss bypass
  task automatic test_latency();
    logic [463:0] resumed;
    logic [383:0] record;
    logic [447:0] state;
    logic [447:0] expected;
    start_unit(4, 8);
    auto_commit = 1'b0;
    measure_latency = 1'b1;
    for (int p = 0; p < 4; p++) begin
      state = make_state();
      state[31:0] = 32'h3F800000;
      state[63:32] = 32'h40000000;
      wait_edges(20);
      directed_lane(p, state, p, 32'h3FC00000, 8'h5A, 1'b0, resumed, record);
      expected = state;
      expected[63:32] = 32'h3FC00000;
      expected[71:64] = 8'h5A;
      if (resumed[447:0] !== expected)
        check_fail($sformatf("hit on port %0d did not set t_max and hit_kind", p));
    end
    measure_latency = 1'b0;
    if (record_latency_samples != 4 || resume_latency_samples != 4)
      check_fail("latency samples missing");
    $display("FIGURE suspend_to_record_cycles %0d", max_record_latency);
    $display("FIGURE commit_to_resume_cycles %0d", max_resume_latency);
    if (max_record_latency > 9)
      check_fail($sformatf("suspend to record took %0d cycles, limit 9", max_record_latency));
    if (max_resume_latency > 14)
      check_fail($sformatf("commit to resume took %0d cycles, limit 14", max_resume_latency));

    // Miss with no_hit and an infinite distance, once where +inf lies in the interval
    for (int i = 0; i < 2; i++) begin
      state = make_state();
      state[31:0] = 32'h00000000;
      state[63:32] = (i == 0) ? 32'h7F800000 : 32'h42C80000;
      state[71:64] = 8'h33;
      wait_edges(5);
      directed_lane(i * 2, state, 1, 32'h7F800000, 8'hC4, 1'b1, resumed, record);
      if (resumed[447:0] !== state)
        check_fail("a miss with no_hit changed the lane state");
    end
    auto_commit = 1'b1;
    drain(500);
  endtask

  // Sustained rate for one way of choosing the commit port, after 400 cycles of it
  task automatic rate_case(string name, int rule, int delay_least, int delay_most);
    real rate;
    commit_port_rule = rule;
    commit_delay_least = delay_least;
    commit_delay_most = delay_most;
    wait_edges(400);
    measure_rate(2000, rate);
    $display("rate with %s %0.3f", name, rate);
    if (rate < 1.99)
      check_fail($sformatf("sustained rate %0.3f handoffs a cycle with %s, two expected", rate, name));
  endtask

  // Full traffic with the commits spread over the commit ports in several ways. The shader frees
  // each record's buffer only once the record's commit has been taken.
  task automatic test_commit_rate();
    start_unit(5, 64);
    free_on_commit = 1'b1;
    set_traffic(1, 1, 100);
    rate_case("commits on their own ports", COMMITS_OWN, 0, 1);
    rate_case("commits on the partner's port", COMMITS_PARTNER, 0, 1);
    rate_case("commits on random ports", COMMITS_RANDOM, 0, 1);
    rate_case("commits on random ports 20 cycles late", COMMITS_RANDOM, 20, 20);
    rate_case("commits on random ports 0 to 50 cycles late", COMMITS_RANDOM, 0, 50);
    rate_case("commits on ports 0 to 3 in turn", COMMITS_IN_TURN, 0, 1);
    rate_case("commits on the port with the fewest waiting", COMMITS_FEWEST, 0, 1);
    commit_port_rule = COMMITS_OWN;
    commit_delay_most = 0;
    drain(3000);
  endtask

  // Waits until the commit port has refused its offer for the given number of edges in a row
  task automatic wait_commit_port_stopped(int port, int quiet, int limit);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < quiet) begin
      @(negedge clk);
      still = (cmt_valid[port] && cmt_ready[port] !== 1'b1) ? still + 1 : 0;
      waited++;
      if (waited > limit) begin
        check_fail($sformatf("commit port %0d never stopped taking commits", port));
        finish_bench();
      end
    end
  endtask

  // A commit for a slice that cannot take it yet must not hold back the same port's commits for
  // other slices while fewer commits wait for that slice than the unit has places for. Resume port 0
  // stalls, so 55 lanes fill slice 0's resume queue, port register and window, and its later commits
  // wait in the slice's commit queue (landing register and three entries) and the endpoint's commit
  // buffer. Once more wait than that, a port with one of them at its head stops, after taking it and
  // one more into its two-entry queue.
  task automatic test_commit_slices();
    int     resume_places;
    int     waiting_places;
    int     port_entries;
    int     lanes;
    int     first_commits;
    longint first;
    longint taken;
    longint stale_before;
    int     waited;
    resume_places = RESUME_PLACES;
    waiting_places = SLICE_COMMIT_PLACES + COMMIT_BUFFER_PLACES;
    port_entries = COMMIT_PORT_PLACES;
    first_commits = resume_places + waiting_places - 4;
    lanes = resume_places + waiting_places + 20;
    start_unit(5, 64);
    auto_commit = 1'b0;
    resume_mode[0] = 0;

    // Lanes into slice 0, paced as in M6 so that every lane stays on its home slice, and two into
    // each other slice
    for (int p = 0; p < 4; p++)
      suspend_mode[p] = 3;
    for (int i = 0; i < lanes; i++) begin
      suspend_queue[0].push_back(make_lane());
      wait_edges(2);
    end
    for (int p = 1; p < 4; p++) begin
      suspend_queue[p].push_back(make_lane());
      suspend_queue[p].push_back(make_lane());
    end
    wait_records(1000);
    for (int p = 0; p < 4; p++) begin
      if (held_records[p].size() != ((p == 0) ? lanes : 2))
        check_fail($sformatf("record port %0d sent %0d records, %0d expected", p, held_records[p].size(), (p == 0) ? lanes : 2));
    end

    // Commits for slice 0 on commit port 0 until four places are left past the full window
    first = commits_taken[0];
    for (int i = 0; i < first_commits; i++)
      commit_queue[0].push_back(answer_record(held_records[0].pop_front()));
    waited = 0;
    while (commit_queue[0].size() > 0 && waited <= 300) begin
      @(negedge clk);
      waited++;
    end
    if (commit_queue[0].size() > 0)
      check_fail($sformatf("commit port 0 stopped after %0d of its %0d commits for the stalled slice 0, with %0d places past its full window",
                           commits_taken[0] - first, first_commits, waiting_places));
    wait_edges(40);

    // Three more for slice 0 on port 2, leaving one place, four old-epoch ones for slice 0, then one
    // for each other slice
    taken = commits_taken[2];
    stale_before = stale_results;
    for (int i = 0; i < 3; i++)
      commit_queue[2].push_back(answer_record(held_records[0].pop_front()));
    for (int i = 0; i < 4; i++)
      commit_queue[2].push_back(lane_commit({2'd0, 8'(random.next32())}, random.next32(), 8'h00, ~model.epoch, 1'b0));
    for (int s = 1; s < 4; s++)
      commit_queue[2].push_back(answer_record(held_records[s].pop_front()));
    waited = 0;
    while (commits_taken[2] < taken + 10 || checked_in_slice(1) + checked_in_slice(2) + checked_in_slice(3) > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        check_fail($sformatf("commit port 2 took %0d of its 10 commits after %0d commits for the stalled slice 0 were sent past its full window, which has %0d places behind it; its commits for slices 1 to 3 are held back",
                             commits_taken[2] - taken, waiting_places - 1, waiting_places));
        break;
      end
    end
    if (stale_results - stale_before != 4)
      check_fail($sformatf("%0d of the four old-epoch commits behind the waiting ones were taken", stale_results - stale_before));
    config_read(1, REG_STALE_COMMITS);

    // Commits for slice 0 on port 0 until it stops, which takes the last place and fills the port's
    // queue. Port 2 must then stop behind one of them.
    for (int i = 0; i < 20; i++)
      commit_queue[0].push_back(answer_record(held_records[0].pop_front()));
    wait_commit_port_stopped(0, 40, 1000);
    $display("commit port 0 stopped after taking %0d commits for the stalled slice 0", commits_taken[0] - first);
    if (commits_taken[0] - first != resume_places + waiting_places + port_entries - 3)
      check_fail($sformatf("commit port 0 stopped after taking %0d commits for the stalled slice 0, %0d expected from %0d lanes in the window and resume queues, %0d places behind them and %0d in the port, less the three on port 2",
                           commits_taken[0] - first, resume_places + waiting_places + port_entries - 3, resume_places,
                           waiting_places, port_entries));
    taken = commits_taken[2];
    commit_queue[2].push_back(answer_record(held_records[0].pop_front()));
    commit_queue[2].push_back(answer_record(held_records[2].pop_front()));
    commit_queue[2].push_back(answer_record(held_records[3].pop_front()));
    wait_edges(60);
    if (commits_taken[2] - taken > 2 || cmt_ready[2] !== 1'b0)
      check_fail($sformatf("commit port 2 took %0d of three commits behind one for slice 0 past the limit, and cmt2_ready is %b",
                           commits_taken[2] - taken, cmt_ready[2]));

    // Released, every commit goes on and each port's resumes keep their commit order
    resume_mode[0] = 1;
    wait_resumes(2000);
    answer_held();
    auto_commit = 1'b1;
    drain(3000);
    read_counters();
  endtask

  // A read whose reply waits for a record credit, on each commit port p in turn, while the shader
  // holds every record buffer of port p until their commits are taken. The port must go on taking
  // the commits and writes behind the read, and the reply must leave first once a credit is back,
  // with the value from before the write behind it. A second read is taken, but the port then takes
  // nothing more until the first reply has left.
  task automatic test_read_reply();
    for (int p = 0; p < 4; p++)
      read_reply_on_port(p);
  endtask

  task automatic read_reply_on_port(int p);
    logic [383:0] records [$];
    logic [3:0]   partner_off;
    int           other;
    longint       first;
    longint       taken;
    longint       stale_before;
    int           freed;
    int           waited;
    partner_off = 4'hF ^ (4'h1 << (p ^ 1));
    other = (p + 1) % 4;
    start_unit(5, 0);
    fork
      load_credits(0, (p == 0) ? 4 : 16, 0);
      load_credits(1, (p == 1) ? 4 : 16, 1);
      load_credits(2, (p == 2) ? 4 : 16, 2);
      load_credits(3, (p == 3) ? 4 : 16, 3);
    join
    wait_edges(CONFIG_DELAY + 2);
    auto_commit = 1'b0;
    shader_percent[p] = 0;
    suspend_mode[p] = 3;

    // Four lanes on suspend port p use record port p's four credits
    wait_edges(20);
    first = total_records[p];
    for (int i = 0; i < 4; i++)
      suspend_queue[p].push_back(make_lane());
    waited = 0;
    while (total_records[p] < first + 4) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        check_fail($sformatf("record port %0d sent %0d of the four records", p, total_records[p] - first));
        finish_bench();
      end
    end
    foreach (shader_buffer[p][i])
      records.push_back(shader_buffer[p][i]);

    // With every buffer full, a write of SLICE_ENABLE, a read of it and a write behind the read.
    // The reply must carry the first write's value, and two lanes then wait behind the reply.
    wait_edges(1);
    taken = commits_taken[p];
    commit_queue[p].push_back(config_packet(REG_SLICE_ENABLE, {28'd0, partner_off}, 1'b0));
    commit_queue[p].push_back(config_packet(REG_SLICE_ENABLE, 32'h0, 1'b1));
    commit_queue[p].push_back(config_packet(REG_SLICE_ENABLE, 32'hF, 1'b0));
    suspend_queue[p].push_back(make_lane());
    suspend_queue[p].push_back(make_lane());

    // The commits 20 cycles after their records, each buffer freed once its commit is taken
    wait_edges(14);
    if (commits_taken[p] != taken + 3)
      check_fail($sformatf("commit port %0d took %0d of the write, read and write, all three expected", p, commits_taken[p] - taken));
    taken = commits_taken[p];
    foreach (records[i])
      commit_queue[p].push_back(answer_record(records[i]));
    freed = 0;
    waited = 0;
    while (commits_taken[p] < taken + 4 || checked_in_slice(p) > 0 || model.reads_waiting(p) > 0) begin
      @(negedge clk);
      if (commits_taken[p] - taken > freed) begin
        release_count[p] += int'(commits_taken[p] - taken) - freed;
        freed = int'(commits_taken[p] - taken);
      end
      waited++;
      if (waited > 300) begin
        check_fail($sformatf("commit port %0d took %0d of the four commits offered behind its read, whose reply waits for a record credit",
                             p, commits_taken[p] - taken));
        finish_bench();
      end
    end
    wait_edges(10);
    if (shader_buffer[p].size() == 0 || !shader_buffer[p][0][11])
      check_fail($sformatf("record port %0d sent a lane record ahead of the waiting read reply", p));

    // The four buffers freed are those of the answered records
    held_records[p].delete();

    // A second read is taken and held until the first reply has been sent, and the port takes
    // nothing behind it until then. One lane takes the last credit first. Both reads are of
    // STALE_COMMITS, and an old-epoch commit on another commit port while they wait must show in
    // the second reply only.
    suspend_queue[p].push_back(make_lane());
    wait_edges(20);
    if (shader_credits[p] != 0)
      check_fail($sformatf("record port %0d has %0d credits left, none expected", p, shader_credits[p]));
    taken = commits_taken[p];
    commit_queue[p].push_back(config_packet(REG_STALE_COMMITS, 32'h0, 1'b1));
    commit_queue[p].push_back(config_packet(REG_STALE_COMMITS, 32'h0, 1'b1));
    commit_queue[p].push_back(config_packet(REG_SLICE_ENABLE, 32'hF, 1'b0));
    wait_edges(20);
    if (commits_taken[p] != taken + 2 || model.reads_waiting(p) != 2)
      check_fail($sformatf("commit port %0d took %0d of two reads and a write with no record credit, the two reads expected",
                           p, commits_taken[p] - taken));
    stale_before = stale_results;
    commit_queue[other].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, ~model.epoch, 1'b0));
    wait_edges(20);
    if (stale_results != stale_before + 1)
      check_fail($sformatf("%0d of the old-epoch commit on commit port %0d were taken as stale", stale_results - stale_before, other));
    release_count[p] = 1;
    waited = 0;
    while (commits_taken[p] < taken + 3 || model.reads_waiting(p) > 0) begin
      @(negedge clk);
      if (model.reads_waiting(p) > 0 && release_count[p] == 0 && shader_buffer[p].size() > 0)
        release_count[p] = 1;
      waited++;
      if (waited > 300) begin
        check_fail($sformatf("commit port %0d has %0d reads without a reply, and took %0d of the two reads and the write",
                             p, model.reads_waiting(p), commits_taken[p] - taken));
        finish_bench();
      end
    end

    shader_percent[p] = 100;
    wait_records(300);
    answer_held();
    auto_commit = 1'b1;
    drain(2000);
    read_counters();
  endtask

  // Resets of 4 to 6 edges in traffic, with every suspend and commit port offered a transfer across
  // the start of each. The readies must be low from R+2, and a port must accept at the third edge
  // after the release.
  task automatic test_reset_window();
    int depth [4];
    check_first_access = 1'b1;
    start_unit(4, 16);
    commit_port_rule = COMMITS_RANDOM;
    for (int round = 0; round < 8; round++) begin
      set_random_traffic(80, 80, 100, 100);
      for (int p = 0; p < 4; p++)
        suspend_mode[p] = 1;
      wait_edges(150 + random.below(100));

      // Commits offered through the start of the reset; old-epoch ones, stale on either side of it
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 3; i++)
          commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, ~model.epoch, 1'b0));
      apply_reset(4 + random.below(3));
      wait_ports_open();
      for (int p = 0; p < 4; p++)
        depth[p] = 16;
      load_credits_together(depth, round, 1'b0);
      for (int p = 0; p < 4; p++)
        shader_percent[p] = 100;
      wait_edges(CONFIG_DELAY + 2);
      read_counters();
    end
    $display("suspends taken at R, R+1 and R+2 of 8 resets: %0d %0d %0d; commits: %0d %0d %0d", reset_suspends[0],
             reset_suspends[1], reset_suspends[2], reset_commits[0], reset_commits[1], reset_commits[2]);
    check_first_access = 1'b0;
    drain(3000);
  endtask

  // Ports 0 and 1 offered twelve lanes each, back to back, and a write of SLICE_ENABLE = 0xC on
  // commit port 2 k edges later. Every lane that the ports took must give a record while both
  // slices stay disabled for 400 cycles. The second pass starts with slice 0 disabled already, so
  // the lanes held then have been going to slice 1.
  task automatic test_disabled_slices();
    longint taken;
    longint accepted;
    int     stuck;
    int     waited;
    start_unit(5, 16);
    commit_delay_most = 2;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 10; k++) begin
        set_slice_enable(0, (pass == 0) ? 4'hF : 4'hE);
        wait_edges(20);
        suspend_mode[0] = 3;
        suspend_mode[1] = 3;
        accepted = total_suspends[0] + total_suspends[1];
        for (int i = 0; i < 12; i++) begin
          suspend_queue[0].push_back(make_lane());
          suspend_queue[1].push_back(make_lane());
        end
        wait_edges(k);
        taken = commits_taken[2];
        commit_queue[2].push_back(config_packet(REG_SLICE_ENABLE, 32'hC, 1'b0));
        waited = 0;
        while (commits_taken[2] == taken) begin
          @(negedge clk);
          waited++;
          if (waited > 100) begin
            check_fail("commit port 2 never took the write of SLICE_ENABLE");
            finish_bench();
          end
        end
        wait_edges(CONFIG_DELAY + 8);
        expect_stopped[0] = 1'b1;
        expect_stopped[1] = 1'b1;
        wait_edges(400 - CONFIG_DELAY - 8);
        stuck = 0;
        foreach (model.in_flight[tag])
          stuck += model.in_flight[tag].port < 2;
        $display("%s disabled %0d edges into the burst: %0d lanes taken, %0d without a record after 400 cycles",
                 (pass == 0) ? "slices 0 and 1" : "slice 0, then slices 0 and 1,", k,
                 total_suspends[0] + total_suspends[1] - accepted, stuck);
        if (stuck > 0)
          check_fail($sformatf("%0d lanes taken on suspend ports 0 and 1 have no record 400 cycles after slices 0 and 1 were disabled %0d edges into the burst",
                               stuck, k));
        expect_stopped[0] = 1'b0;
        expect_stopped[1] = 1'b0;
        set_slice_enable(0, 4'hF);
        wait_records(1000);
        wait_resumes(1000);
      end
    end
    commit_delay_most = 0;
    drain(2000);
    read_counters();
  endtask

  // Resume stalls, partner traffic and withheld shader credits
  task automatic test_backpressure();
    real rate;
    int  partners;
    int  checked;
    start_unit(6, 16);
    set_traffic(1, 1, 100);
    wait_edges(200);

    // Port 1 idle, so port 0 overflows into slice 1 while its resumes stall. The stall is long
    // enough to fill slice 0's resume window, whose commits then wait for an entry.
    partners = model.partner_records;
    suspend_mode[1] = 0;
    wait_edges(40);
    resume_mode[0] = 0;
    wait_edges(200);
    checked = checked_in_slice(0);
    wait_edges(40);
    $display("slice 0 holds %0d checked lanes with port 0 stalled", checked_in_slice(0));
    if (checked_in_slice(0) != checked)
      check_fail($sformatf("slice 0 took %0d more commits late in the resume stall, a full window expected",
                           checked_in_slice(0) - checked));
    resume_mode[0] = 1;
    suspend_mode[1] = 1;
    if (model.partner_records == partners)
      check_fail("no lane of port 0 went to slice 1 during the resume stall");
    wait_edges(250);
    measure_rate(600, rate);
    $display("rate after the resume stall %0.3f", rate);
    if (rate < 1.98)
      check_fail($sformatf("rate %0.3f after the resume stall, two expected", rate));

    resume_mode[1] = 0;
    resume_mode[3] = 0;
    wait_edges(40);
    resume_mode[1] = 1;
    resume_mode[3] = 1;
    shader_percent[1] = 0;
    shader_percent[2] = 0;
    wait_edges(40);
    shader_percent[1] = 100;
    shader_percent[2] = 100;
    wait_edges(250);
    measure_rate(400, rate);
    $display("rate after the credit stall %0.3f", rate);
    if (rate < 1.98)
      check_fail($sformatf("rate %0.3f after the credit stall, two expected", rate));

    drain(3000);
    window_age_case();
    for (int slice = 0; slice < 4; slice++)
      window_last_entry_case(slice);

    commit_port_rule = COMMITS_RANDOM;
    set_random_traffic(100, 60, 50, 80);
    wait_edges(400);
    drain(3000);
  endtask

  // Suspends lanes on one port into a slice and queues their commits on the commit port of that number
  task automatic commit_new_lanes(int port, int count, int slice = 0);
    for (int i = 0; i < count; i++)
      suspend_queue[port].push_back(make_lane());
    wait_records(300);
    while (held_records[slice].size() > 0)
      commit_queue[slice].push_back(answer_record(held_records[slice].pop_front()));
  endtask

  task automatic wait_commits_taken(int limit);
    int waited;
    waited = 0;
    while (commit_queue[0].size() + commit_queue[1].size() + commit_queue[2].size() + commit_queue[3].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        check_fail("commits were not taken");
        finish_bench();
      end
    end
  endtask

  // Age order in slice 0's window with an old home lane high in the window and a young one low in
  // it. Slice 1 is disabled, so ports 0 and 1 both suspend into slice 0, and both resume ports
  // stall. Each port's first five lanes fill its resume queue and port register. The window then
  // fills its lowest free entry first: 13 partner lanes, a home lane at entry 13, 28 partner lanes
  // and a home lane at entry 42. One home resume frees entry 13, a new home lane takes it, and
  // the home port must then resume the lane at entry 42 and the new lane in that order.
  task automatic window_age_case();
    set_slice_enable(0, 4'hD);
    auto_commit = 1'b0;
    resume_mode[0] = 0;
    resume_mode[1] = 0;
    commit_new_lanes(0, 5);
    commit_new_lanes(1, 5);
    wait_commits_taken(300);
    wait_edges(40);
    commit_new_lanes(1, 13);
    commit_new_lanes(0, 1);
    commit_new_lanes(1, 28);
    commit_new_lanes(0, 1);
    wait_commits_taken(300);
    wait_edges(40);
    resume_allowance[0] = 1;
    resume_mode[0] = 3;
    wait_edges(40);
    if (resume_allowance[0] != 0)
      check_fail("the stalled home port did not offer a resume");
    commit_new_lanes(0, 1);
    wait_commits_taken(300);
    wait_edges(40);
    resume_mode[0] = 1;
    wait_edges(80);
    resume_mode[1] = 1;
    auto_commit = 1'b1;
    set_slice_enable(0, 4'hF);
    drain(3000);
  endtask

  function automatic int waiting_for_port(int port);
    int count;
    count = 0;
    foreach (expected_resumes[i])
      count += expected_resumes[i].port == port;
    return count;
  endfunction

  // The window's last two entries in the given slice, whose partner slice is disabled so that
  // both ports of the half suspend into it, with both resume ports stalled. Past the five lanes of
  // each port in its resume queue and port register, 48 partner lanes fill entries 0 to 47, a home
  // lane entry 48 and a partner lane entry 49. One home resume lets that home lane out, and a new
  // home lane takes entry 48. It is then younger than the partner lane in entry 49 and the only
  // home lane in the window, so the home port must resume it while the partner port stays stalled.
  task automatic window_last_entry_case(int slice);
    int home;
    int partner;
    home = slice;
    partner = slice ^ 1;
    set_slice_enable(0, 4'hF & ~(4'd1 << partner));
    auto_commit = 1'b0;
    resume_mode[home] = 0;
    resume_mode[partner] = 0;
    commit_new_lanes(home, 5, slice);
    commit_new_lanes(partner, 5, slice);
    wait_commits_taken(300);
    wait_edges(40);
    commit_new_lanes(partner, 48, slice);
    commit_new_lanes(home, 1, slice);
    commit_new_lanes(partner, 1, slice);
    wait_commits_taken(300);
    wait_edges(40);
    resume_allowance[home] = 1;
    resume_mode[home] = 3;
    wait_edges(40);
    if (resume_allowance[home] != 0)
      check_fail($sformatf("the stalled home port %0d did not offer a resume", home));
    commit_new_lanes(home, 1, slice);
    wait_commits_taken(300);
    wait_edges(40);
    resume_mode[home] = 1;
    wait_edges(60);
    if (waiting_for_port(home) != 0)
      check_fail($sformatf("slice %0d left %0d lanes of home port %0d in its full window while partner port %0d stalled",
                           slice, waiting_for_port(home), home, partner));
    resume_mode[partner] = 1;
    auto_commit = 1'b1;
    set_slice_enable(0, 4'hF);
    drain(3000);
  endtask

  // One lane per selected port with the given injection armed in its slice
  task automatic ecc_lanes(logic [3:0] ports, bit [3:0] double_error);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        suspend_mode[p] = 3;
        suspend_queue[p].push_back(make_lane());
      end
    end
    wait_records(300);
    for (int p = 0; p < 4; p++) begin
      while (held_records[p].size() > 0) begin
        logic [383:0] record;
        record = held_records[p].pop_front();
        if (double_error[p])
          commit_queue[p].push_back(lane_commit(record[9:0], record[59:28], 8'h11, record[10], 1'b1));
        else
          commit_queue[p].push_back(answer_record(record));
      end
    end
    wait_resumes(300);
  endtask

  task automatic arm_injection(logic [3:0] mask, int word, int first, int second, bit both, int port = 0);
    config_write(port, REG_ECC_INJECT, {10'd0, both, 7'(second), 7'(first), 3'(word), mask});
  endtask

  task automatic read_register_block(int port);
    for (int address = 0; address < 32; address++)
      config_read(port, 10'(address));
  endtask

  function automatic bit counts_nonzero();
    bit nonzero;
    nonzero = model.stale_count != 0;
    for (int s = 0; s < 4; s++)
      nonzero &= model.drop_count[s] != 0 && model.corrected_count[s] != 0 && model.uncorrectable_count[s] != 0;
    return nonzero;
  endfunction

  // ECC injection, duplicate, never-used, old-epoch and early commits, counter saturation
  task automatic test_errors();
    logic [383:0] record;
    logic [383:0] other;
    logic [463:0] resumed;
    logic [63:0]  packet;
    int           first;
    int           second;
    bit [3:0]     doubles;
    bit           epoch;
    bit [7:0]     drops;
    longint       resumes;

    // Commits before the credit load, the first at the first edge that the ports accept
    check_first_access = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++)
        commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'(random.next32()),
                                              random.below(2) == 1, random.below(2) == 1));
    end
    start_unit(4, 0);
    check_first_access = 1'b0;
    wait_edges(20);
    load_all_credits(8);
    read_counters();
    auto_commit = 1'b0;

    // Single and double errors in every codeword of every slice
    for (int round = 0; round < 6; round++) begin
      doubles = 4'h0;
      for (int s = 0; s < 4; s++) begin
        int word;
        int kind;
        word = (round * 4 + s) % 5;
        kind = (round * 4 + s) / 5 % 4;
        if (word < 4) begin
          first = (kind == 1) ? 112 + random.below(8) : random.below(112);
          second = (kind == 3) ? 112 + random.below(8) : random.below(112);
          if (second == first)
            second = (first + 1) % 112;
        end else begin
          first = (kind == 1) ? 16 + random.below(2) : random.below(16);
          second = (kind == 2) ? 18 + random.below(6) : 16 + random.below(2);
          if (kind == 3) begin
            first = 16;
            second = 17;
          end
        end
        doubles[s] = kind >= 2;
        if (round != 5 || s % 2 == 0)
          arm_injection(4'(1 << s), word, first, second, doubles[s], (round + s) % 4);
        else
          doubles[s] = 1'b0;
      end
      wait_edges(CONFIG_DELAY + 4);
      ecc_lanes(4'hF, doubles);
      ecc_lanes(4'hF, 4'h0);
    end

    // Errors on lanes held in their partner slice. The second arm comes through commit port 2 with
    // an odd second bit, so that a lost low bit of the write data moves the flip to another tag bit.
    set_slice_enable(0, 4'h5);
    arm_injection(4'h1, 4, 16, 17, 1'b1);
    arm_injection(4'h4, 4, 16, 5, 1'b1, 2);
    wait_edges(CONFIG_DELAY + 4);
    ecc_lanes(4'hA, 4'h5);
    arm_injection(4'h5, 4, 16, 0, 1'b0);
    wait_edges(CONFIG_DELAY + 4);
    ecc_lanes(4'hA, 4'h0);
    arm_injection(4'h5, 0, 40, 0, 1'b0);
    wait_edges(CONFIG_DELAY + 4);
    ecc_lanes(4'hA, 4'h0);
    set_slice_enable(0, 4'hF);
    wait_edges(20);
    read_counters();

    // M4: duplicate commit right behind its original on one port, with no suspend waiting
    directed_lane(1, make_state(), 1, 32'h3F800000, 8'h01, 1'b0, resumed, record);
    suspend_queue[1].push_back(make_lane());
    wait_records(200);
    record = held_records[1].pop_front();
    packet = answer_record(record);
    drops = model.drop_count[1];
    resumes = all_resumes();
    commit_queue[1].push_back(packet);
    commit_queue[1].push_back(packet);
    wait_resumes(200);
    wait_edges(30);
    if (commit_edge[1] != previous_commit_edge[1] + 1)
      check_fail($sformatf("duplicate accepted %0d edges after its original, back to back expected",
                           commit_edge[1] - previous_commit_edge[1]));
    if (model.drop_count[1] != drops + 8'd1 || all_resumes() != resumes + 1)
      check_fail($sformatf("back-to-back duplicate: %0d drops and %0d resumes, 1 and 1 expected",
                           model.drop_count[1] - drops, all_resumes() - resumes));
    config_read(1, REG_DROP_COUNT + 10'd1);

    // Duplicate at once on two ports
    suspend_queue[2].push_back(make_lane());
    wait_records(200);
    record = held_records[2].pop_front();
    packet = answer_record(record);
    commit_queue[2].push_back(packet);
    commit_queue[3].push_back(packet);
    wait_resumes(200);

    // Duplicate that arrives after a suspend took another free slot
    begin
      int tries;
      tries = 0;
      suspend_queue[0].push_back(make_lane());
      wait_records(200);
      record = held_records[0].pop_front();
      packet = answer_record(record);
      commit_queue[0].push_back(packet);
      wait_resumes(200);
      forever begin
        suspend_queue[0].push_back(make_lane());
        wait_records(200);
        other = held_records[0].pop_front();
        if (other[9:0] != record[9:0])
          break;
        tries++;
        if (tries > 4) begin
          check_fail("the slice kept giving out the same slot");
          break;
        end
        commit_queue[0].push_back(answer_record(other));
        wait_resumes(200);
      end
      commit_queue[2].push_back(packet);
      wait_edges(40);
      if (expected_resumes.size() != 0)
        check_fail("duplicate commit was taken as a lane commit");
      commit_queue[0].push_back(answer_record(other));
      wait_resumes(200);
    end

    // M1: a duplicate held back until its slot is given to a new lane resumes that lane with the
    // duplicate's hit, and the new lane's own commit is dropped and counted
    begin
      logic [447:0] state;
      logic [63:0]  duplicate;
      logic [15:0]  new_tag;
      int           tries;
      state = make_state();
      state[31:0] = 32'h3F800000;
      state[63:32] = 32'h40800000;
      directed_lane(0, state, 0, 32'h40000000, 8'hA5, 1'b0, resumed, record);
      duplicate = lane_commit(record[9:0], 32'h40000000, 8'hA5, record[10], 1'b0);
      tries = 0;
      forever begin
        suspend_queue[0].push_back({next_tag, state});
        next_tag++;
        wait_records(200);
        other = held_records[0].pop_front();
        if (other[9:0] == record[9:0])
          break;
        tries++;
        if (tries > 8) begin
          check_fail("the slice never gave the slot out again");
          break;
        end
        commit_queue[0].push_back(lane_commit(other[9:0], 32'h0, 8'h00, other[10], 1'b1));
        wait_resumes(200);
      end
      new_tag = other[27:12];
      resumes = all_resumes();
      commit_queue[2].push_back(duplicate);
      wait_resumes(200);
      wait_edges(20);
      if (all_resumes() != resumes + 1 || last_resumed_data[463:448] != new_tag)
        check_fail("the held duplicate did not resume the slot's new lane");
      else if (last_resumed_data[63:32] != 32'h40000000 || last_resumed_data[71:64] != 8'hA5)
        check_fail("the lane resumed by the held duplicate does not carry the duplicate's hit");
      drops = model.drop_count[0];
      resumes = all_resumes();
      commit_queue[0].push_back(lane_commit(other[9:0], 32'h40400000, 8'h5A, other[10], 1'b0));
      wait_resumes(200);
      wait_edges(30);
      if (model.drop_count[0] != drops + 8'd1 || all_resumes() != resumes)
        check_fail("the new lane's own commit after the held duplicate was not dropped and counted");
      config_read(0, REG_DROP_COUNT);
    end

    // M6: a duplicate resumes a lane whose record waits in the record queue because the shader
    // holds every record credit. The record is still sent, and its commit is then dropped.
    begin
      logic [15:0]  first_tag;
      logic [383:0] found;
      longint       records;
      int           waited;
      int           robbed;
      int           robbed_records;
      wait_edges(20);
      if (shader_credits[3] != 8)
        check_fail($sformatf("record port 3 holds %0d credits before the case, 8 expected", shader_credits[3]));
      shader_percent[3] = 0;
      suspend_mode[3] = 3;
      records = total_records[3];
      first_tag = next_tag;
      // At the link's half a suspend a cycle every lane finds a credit at its home slice; back
      // to back, the steering sends the overflow to the partner slice
      for (int i = 0; i < 8; i++) begin
        suspend_queue[3].push_back(make_lane());
        wait_edges(2);
      end
      waited = 0;
      while (total_records[3] < records + 8) begin
        @(negedge clk);
        waited++;
        if (waited > 300) begin
          check_fail("record port 3 did not send its eight records");
          finish_bench();
        end
      end
      found = '0;
      foreach (shader_buffer[3][i])
        if (shader_buffer[3][i][27:12] == first_tag + 16'd7)
          found = shader_buffer[3][i];
      if (found[27:12] != first_tag + 16'd7)
        check_fail("the last record sent is not in the shader buffer");
      packet = answer_record(found);
      commit_queue[3].push_back(packet);
      wait_resumes(200);

      // Four new lanes, one of which the rotating pick places in the freed slot
      records = total_records[3];
      for (int i = 0; i < 4; i++)
        suspend_queue[3].push_back(make_lane());
      wait_edges(40);
      if (total_records[3] != records)
        check_fail("record port 3 sent a record without a credit");
      robbed = model.robbed_lanes;
      robbed_records = model.robbed_records;
      drops = model.drop_count[3];
      commit_queue[3].push_back(packet);
      wait_edges(40);
      if (model.robbed_lanes != robbed + 1 || model.drop_count[3] != drops)
        check_fail("the duplicate did not resume a lane whose record was still queued");
      shader_percent[3] = 100;
      wait_records(300);
      if (model.robbed_records != robbed_records + 1)
        check_fail("the record of the lane resumed by the duplicate was not sent");
      foreach (held_records[3][i]) begin
        if (held_records[3][i][27:12] == found[27:12]) begin
          held_records[3].delete(i);
          break;
        end
      end
      answer_held();
      wait_resumes(300);
      wait_edges(30);
      if (model.drop_count[3] != drops + 8'd1)
        check_fail($sformatf("after the duplicate %0d commits were dropped in slice 3, 1 expected",
                             model.drop_count[3] - drops));
      config_read(3, REG_DROP_COUNT + 10'd3);
    end

    // Commits to slots that were never given out
    epoch = model.epoch;
    for (int s = 0; s < 4; s++) begin
      commit_queue[s].push_back(lane_commit({2'(s), 8'hFF}, 32'h3F800000, 8'h00, epoch, 1'b0));
      commit_queue[(s + 1) % 4].push_back(lane_commit({2'(s), 8'hC0 + 8'(random.below(63))}, 32'h3F800000, 8'h00, epoch, 1'b1));
    end
    wait_resumes(200);

    // Old-epoch commits to slots that await a commit
    for (int p = 0; p < 4; p++)
      suspend_queue[p].push_back(make_lane());
    wait_records(200);
    for (int p = 0; p < 4; p++) begin
      foreach (held_records[p][i]) begin
        packet = answer_record(held_records[p][i]);
        packet[51] = ~packet[51];
        commit_queue[p].push_back(packet);
        commit_queue[(p + 2) % 4].push_back(packet);
      end
    end
    wait_resumes(200);
    wait_edges(30);
    if (expected_resumes.size() != 0)
      check_fail("old-epoch commit was taken");
    answer_held();
    wait_resumes(200);
    wait_edges(20);
    read_counters();

    // Saturating counters
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 66; i++) begin
        commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, ~epoch, 1'b0));
        commit_queue[p].push_back(lane_commit({2'd3, 2'd3, 6'(i)}, random.next32(), 8'h00, epoch, 1'b1));
      end
    end
    wait_resumes(2000);
    // The ports have taken every commit, but one may still wait in each place on the way to slice
    // 3's interval port (the ports' queues, the endpoint's output register, the commit buffer and the
    // slice's commit queue). The slice takes at most one every other cycle, its turn when suspends
    // compete, and the drop flag, the count and the endpoint's copy of it are registered.
    wait_edges(2 * (4 * COMMIT_PORT_PLACES + 1 + COMMIT_BUFFER_PLACES + SLICE_COMMIT_PLACES) + 3);
    read_counters();

    // Every address of the register block through every commit port. A read decoded at the wrong
    // address returns another count or zero, so every count must be nonzero here.
    if (!counts_nonzero())
      check_fail("a status count is still zero before the reads through every port");
    fork
      read_register_block(0);
      read_register_block(1);
      read_register_block(2);
      read_register_block(3);
    join
    auto_commit = 1'b1;
    drain(500);
  endtask

  // A reset of the minimum length with every commit port full. All four ports queue commits for
  // one slice whose resume port stalls, so its window fills and each port holds commits that it
  // cannot pass on when rst_n falls. The commits behind them are offered through the reset, and
  // every port must take one at the first edge that the ports accept. Each is stale (old epoch,
  // or current epoch before the credit load), and a commit kept in a port across the reset would
  // show up as an extra stale drop in STALE_COMMITS.
  task automatic reset_full_commit_ports(int slice, bit current_epoch_first);
    int     waited;
    int     blocked;
    int     taken;
    int     lanes;
    longint stale_before;
    longint open_edge;
    int     depth [4];

    // Each port gets a quarter of the places behind the ports, rounded up because the round robin
    // may give it one more, then fills its own queue and keeps two commits to offer through the reset
    lanes = 4 * ((RESUME_PLACES + SLICE_COMMIT_PLACES + COMMIT_BUFFER_PLACES + 3) / 4 + COMMIT_PORT_PLACES + 2);

    // Lanes into the slice, their records held
    drain(3000);
    auto_commit = 1'b0;
    commit_port_rule = COMMITS_OWN;
    resume_mode[slice] = 0;
    // paced as in M6, so that every lane stays on its home slice
    for (int i = 0; i < lanes; i++) begin
      suspend_queue[slice].push_back(make_lane());
      wait_edges(2);
    end
    wait_records(3000);
    for (int p = 0; p < 4; p++) begin
      if (p != slice && held_records[p].size() > 0)
        check_fail($sformatf("%0d records of port %0d suspends came out on record port %0d", held_records[p].size(),
                             slice, p));
    end

    // Commits spread over the four ports until every port stops accepting
    for (int i = 0; held_records[slice].size() > 0; i++)
      commit_queue[i % 4].push_back(answer_record(held_records[slice].pop_front()));
    blocked = 0;
    waited = 0;
    while (blocked < 8) begin
      @(negedge clk);
      blocked = (cmt_ready === 4'h0) ? blocked + 1 : 0;
      waited++;
      if (waited > 1000) begin
        check_fail($sformatf("commit ports never all stopped behind the stalled slice %0d (cmt_ready %b)", slice,
                             cmt_ready));
        finish_bench();
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (commit_queue[p].size() < 2)
        check_fail($sformatf("commit port %0d has %0d commits left to offer through the reset", p,
                             commit_queue[p].size()));
    end

    // Reset at the minimum length, from this edge
    stale_before = stale_results;
    rst_n = 1'b0;
    wait_edges(4);
    rst_n = 1'b1;
    if (current_epoch_first) begin
      for (int p = 0; p < 4; p++)
        commit_queue[p].push_front(lane_commit({2'(slice), 8'(random.next32())}, random.next32(), 8'h00, model.epoch,
                                               1'b0));
    end
    resume_mode[slice] = 1;
    wait_ports_open();
    if (stale_results != stale_before)
      check_fail($sformatf("%0d commits taken while the ports were full or closed", stale_results - stale_before));

    // First open edge: one commit taken on every port, old epoch or before the load, so stale
    open_edge = reset_high_edge + 3;
    wait_edges(1);
    for (int p = 0; p < 4; p++) begin
      if (commit_edge[p] != open_edge)
        check_fail($sformatf("commit port %0d took its first commit after the reset at edge %0d, not at %0d", p,
                             commit_edge[p], open_edge));
    end
    if (stale_results - stale_before != 4)
      check_fail($sformatf("%0d of the commits at the first open edge were stale, 4 expected",
                           stale_results - stale_before));

    // The rest of each port's commits, then the reload and counters
    taken = commits_taken[0] + commits_taken[1] + commits_taken[2] + commits_taken[3];
    wait_commits_taken(300);
    taken = commits_taken[0] + commits_taken[1] + commits_taken[2] + commits_taken[3] - taken + 4;
    if (stale_results - stale_before != taken)
      check_fail($sformatf("%0d commits after the reset, %0d of them stale", taken, stale_results - stale_before));
    $display("slice %0d stalled: commit ports full at the reset, %0d commits taken as stale after it", slice, taken);
    for (int p = 0; p < 4; p++)
      depth[p] = 25;
    load_credits_together(depth, slice, 1'b0);
    for (int p = 0; p < 4; p++)
      shader_percent[p] = 100;
    wait_edges(CONFIG_DELAY + 2);
    read_counters();

    // Traffic on every commit port again
    auto_commit = 1'b1;
    commit_port_rule = COMMITS_RANDOM;
    set_random_traffic(80, 80, 60, 90);
    wait_edges(150);
    drain(3000);
  endtask

  // Resets at the minimum length in traffic, stale commits and credit reloads
  task automatic test_reset();
    logic [383:0] old_records [$];
    longint       first_records [4];
    int           depth [4];

    // Power-up reset with credit pulses inside it and an access at the first open edge
    check_first_access = 1'b1;
    for (int p = 0; p < 4; p++) begin
      suspend_mode[p] = 1;
      spurious_pulses[p] = 12;
      commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, random.below(2) == 1, 1'b0));
    end
    start_unit(4, 0);
    wait_edges(10);

    // The loaded count is exact: no record beyond it while the shader returns nothing
    for (int p = 0; p < 4; p++)
      shader_percent[p] = 0;
    for (int p = 0; p < 4; p++)
      load_credits(p, 0, p);
    wait_edges(40);
    for (int p = 0; p < 4; p++) begin
      if (total_records[p] != 0)
        check_fail($sformatf("record port %0d sent %0d records on a loaded count of 0", p, total_records[p]));
    end
    for (int p = 0; p < 4; p++)
      load_credits(p, 6, p);
    wait_edges(60);
    for (int p = 0; p < 4; p++) begin
      if (total_records[p] != 6)
        check_fail($sformatf("record port %0d sent %0d records on a loaded count of 6", p, total_records[p]));
      shader_percent[p] = 100;
    end
    read_counters();

    for (int cycle = 0; cycle < 7; cycle++) begin
      // Random traffic, then a reset at a random point with records outstanding
      set_random_traffic(80, 80, 60, 90);
      commit_port_rule = COMMITS_RANDOM;
      wait_edges(100 + random.below(150));
      auto_commit = 1'b0;
      wait_edges(20 + random.below(20));
      for (int p = 0; p < 4; p++) begin
        suspend_mode[p] = 1;
        commit_percent[p] = 100;
      end
      apply_reset(4);
      // Offered at the first open edge; of the old epoch, so they are dropped on either side of the reload
      for (int p = 0; p < 4; p++) begin
        while (held_records[p].size() > 0)
          old_records.push_back(held_records[p].pop_front());
        spurious_pulses[p] = 4;
        commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, ~model.epoch, 1'b0));
      end
      auto_commit = 1'b1;
      wait_ports_open();

      if (cycle == 2) begin
        // Second reset in a row: an old commit between the resets, more after the second
        wait_edges(8);
        if (old_records.size() > 0)
          commit_queue[0].push_back(answer_record(old_records.pop_front()));
        wait_edges(6);
        apply_reset(4);
        for (int p = 0; p < 4; p++) begin
          spurious_pulses[p] = 3;
          commit_queue[p].push_back(lane_commit(10'(random.next32()), random.next32(), 8'h00, ~model.epoch, 1'b0));
        end
        wait_ports_open();
        wait_edges(20);

        // M2: new lanes hold slots before the load while the old commits, now of the current epoch
        // again, arrive. Each is dropped and counted as stale, as are the shader's answers to the
        // old records still in its buffer.
        begin
          int     old_commits;
          longint stale_before;
          longint commits_before;
          old_commits = old_records.size();
          stale_before = stale_results;
          commits_before = commits_taken[0] + commits_taken[1] + commits_taken[2] + commits_taken[3];
          if (old_commits == 0)
            check_fail("no record from before the first of two resets is left to answer");
          while (old_records.size() > 0) begin
            if (old_records[0][10] != model.epoch)
              check_fail("a record from before two resets differs from the current epoch");
            commit_queue[random.below(4)].push_back(answer_record(old_records.pop_front()));
          end
          wait_resumes(300);
          wait_edges(20);
          commits_before = commits_taken[0] + commits_taken[1] + commits_taken[2] + commits_taken[3] - commits_before;
          if (stale_results - stale_before != commits_before || commits_before < old_commits)
            check_fail($sformatf("%0d commits from before two resets, %0d of them counted as stale", commits_before,
                                 stale_results - stale_before));
          $display("%0d commits from before two resets dropped as stale", commits_before);
        end
      end

      // The shader empties its buffers before it reloads the counts, and returns nothing for a while
      for (int p = 0; p < 4; p++) begin
        shader_percent[p] = 100;
        suspend_mode[p] = 1;
      end
      // All four counts loaded together, each from another commit port. Over the initial load
      // and these, every commit port loads every count with 6 and with 25.
      for (int p = 0; p < 4; p++) begin
        first_records[p] = total_records[p];
        depth[p] = (cycle < 3) ? 6 : 25;
        commit_percent[p] = 100;
      end
      // M3: the pulses around the load are ignored, so exactly the loaded depth is sent
      load_credits_together(depth, cycle + 1, 1'b1);
      wait_edges(60);
      for (int p = 0; p < 4; p++) begin
        if (total_records[p] - first_records[p] != depth[p])
          check_fail($sformatf("record port %0d sent %0d records after a reload of %0d", p,
                               total_records[p] - first_records[p], depth[p]));
        shader_percent[p] = 100;
      end
      set_random_traffic(80, 80, 60, 90);
      wait_edges(40);

      // Old-epoch commits after the reload, with the slots given to new lanes
      while (old_records.size() > 0)
        commit_queue[random.below(4)].push_back(answer_record(old_records.pop_front()));
      wait_edges(40);
      read_counters();
    end

    // Full commit ports at the reset, each slice in turn at the head of every port
    for (int slice = 0; slice < 4; slice++)
      reset_full_commit_ports(slice, slice % 2 == 1);
    drain(3000);
  endtask

  // Records of one slice, logged for a number of cycles, alternate between its home and partner port
  task automatic check_alternation(int disabled, int cycles, int least);
    int remaining;
    int count [2];
    remaining = disabled ^ 1;
    record_port_log[remaining].delete();
    log_record_ports = 1'b1;
    wait_edges(cycles);
    log_record_ports = 1'b0;
    count[0] = 0;
    count[1] = 0;
    foreach (record_port_log[remaining][i]) begin
      int port;
      port = record_port_log[remaining][i];
      if (port != disabled && port != remaining) begin
        check_fail($sformatf("slice %0d took a lane of port %0d", remaining, port));
        return;
      end
      count[port == disabled]++;
      if (i > 0 && port == record_port_log[remaining][i-1]) begin
        check_fail($sformatf("slice %0d disabled: record %0d of slice %0d is the second in a row from port %0d",
                             disabled, i, remaining, port));
        return;
      end
    end
    $display("slice %0d disabled: slice %0d took %0d lanes of port %0d and %0d of port %0d in %0d cycles", disabled,
             remaining, count[0], remaining, count[1], disabled, cycles);
    if (count[0] + count[1] < least)
      check_fail($sformatf("slice %0d took only %0d lanes in %0d cycles", remaining, count[0] + count[1], cycles));
  endtask

  // Turns at the remaining slice, first with the commits held back so that the slice takes a
  // suspend whenever it has a credit, then with commits taking every other interval access
  task automatic check_turns(int disabled);
    for (int p = 0; p < 4; p++)
      suspend_mode[p] = (p / 2 == disabled / 2) ? 1 : 0;
    set_slice_enable(disabled, 4'hF & ~(4'd1 << disabled));
    wait_edges(30);
    auto_commit = 1'b0;
    wait_edges(20);
    check_alternation(disabled, 100, 60);
    auto_commit = 1'b1;
    answer_held();
    wait_edges(30);
    check_alternation(disabled, 200, 60);
  endtask

  // Steering between home and partner slices
  task automatic test_steering();
    longint port0;
    longint port1;
    int     partners;
    start_unit(5, 16);

    // Slice 0 disabled: ports 0 and 1 take turns at slice 1
    set_slice_enable(0, 4'hE);
    suspend_mode[0] = 1;
    suspend_mode[1] = 1;
    wait_edges(100);
    port0 = total_suspends[0];
    port1 = total_suspends[1];
    wait_edges(300);
    port0 = total_suspends[0] - port0;
    port1 = total_suspends[1] - port1;
    $display("slice 0 disabled: port 0 took %0d suspends, port 1 took %0d", port0, port1);
    if (3 * port0 < port0 + port1 || 3 * port1 < port0 + port1)
      check_fail($sformatf("ports 0 and 1 did not share slice 1: %0d and %0d suspends", port0, port1));

    // Each slice disabled in turn: the two ports of its half strictly alternate at the other slice
    for (int disabled = 0; disabled < 4; disabled++)
      check_turns(disabled);
    suspend_mode[2] = 0;
    suspend_mode[3] = 0;
    set_slice_enable(0, 4'hE);

    // Both slices of a half disabled: their ports stop, the other half goes on
    suspend_mode[2] = 1;
    suspend_mode[3] = 1;
    set_slice_enable(1, 4'hC);
    wait_edges(6);
    expect_stopped[0] = 1'b1;
    expect_stopped[1] = 1'b1;
    wait_edges(100);
    config_read(2, REG_SLICE_ENABLE);
    set_slice_enable(3, 4'h0);
    wait_edges(6);
    for (int p = 0; p < 4; p++)
      expect_stopped[p] = 1'b1;
    wait_edges(60);
    config_read(1, REG_SLICE_ENABLE);
    for (int p = 0; p < 4; p++)
      expect_stopped[p] = 1'b0;
    set_slice_enable(2, 4'hF);
    wait_edges(100);

    // Home slice full: the port goes to its partner
    set_traffic(0, 1, 100);
    wait_resumes(300);
    partners = model.partner_records;
    shader_percent[2] = 0;
    suspend_mode[2] = 1;
    wait_edges(80);
    if (model.partner_records == partners)
      check_fail("port 2 did not use slice 3 while slice 2 was full");
    shader_percent[2] = 100;

    // Enables written in traffic
    set_random_traffic(90, 90, 90, 90);
    commit_port_rule = COMMITS_RANDOM;
    for (int i = 0; i < 8; i++) begin
      set_slice_enable(random.below(4), 4'(random.below(16)));
      wait_edges(40 + random.below(40));
      config_read(random.below(4), REG_SLICE_ENABLE);
    end
    set_slice_enable(0, 4'hF);
    drain(3000);
  endtask

  // FP32 interval check corners, each with the outcome typed in
  task automatic test_interval();
    logic [31:0] case_min [$];
    logic [31:0] case_max [$];
    logic [31:0] case_distance [$];
    bit          case_no_hit [$];
    bit          case_accept [$];
    int          case_of_tag [logic [15:0]];
    int          sent;
    start_unit(5, 16);

    `define INTERVAL_CASE(low, high, distance, no_hit, accept) \
      begin case_min.push_back(low); case_max.push_back(high); case_distance.push_back(distance); \
      case_no_hit.push_back(no_hit); case_accept.push_back(accept); end
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h3FC00000, 0, 1)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h3F800000, 0, 1)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h40000000, 0, 1)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h3F7FFFFF, 0, 0)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h40000001, 0, 0)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'hBFC00000, 0, 0)
    `INTERVAL_CASE(32'h00000000, 32'h3F800000, 32'h80000000, 0, 1)
    `INTERVAL_CASE(32'h80000000, 32'h3F800000, 32'h00000000, 0, 1)
    `INTERVAL_CASE(32'hBF800000, 32'h80000000, 32'h00000000, 0, 1)
    `INTERVAL_CASE(32'hBF800000, 32'h00000000, 32'h80000000, 0, 1)
    `INTERVAL_CASE(32'h00000000, 32'h00000000, 32'h80000000, 0, 1)
    `INTERVAL_CASE(32'h80000000, 32'h80000000, 32'h00000000, 0, 1)
    `INTERVAL_CASE(32'h00000000, 32'h3F800000, 32'h80000001, 0, 0)
    `INTERVAL_CASE(32'hFF800000, 32'h7F800000, 32'h7FC00000, 0, 0)
    `INTERVAL_CASE(32'hFF800000, 32'h7F800000, 32'hFFC00001, 0, 0)
    `INTERVAL_CASE(32'hFF800000, 32'h7F800000, 32'h7F800001, 0, 0)
    `INTERVAL_CASE(32'h3F800000, 32'h7F800000, 32'h7F800000, 0, 1)
    `INTERVAL_CASE(32'hFF800000, 32'h00000000, 32'hFF800000, 0, 1)
    `INTERVAL_CASE(32'h3F800000, 32'h7F7FFFFF, 32'h7F800000, 0, 0)
    `INTERVAL_CASE(32'h40000000, 32'h3F800000, 32'h3FC00000, 0, 0)
    `INTERVAL_CASE(32'h40000000, 32'h3F800000, 32'h40000000, 0, 0)
    `INTERVAL_CASE(32'h3F800000, 32'h40000000, 32'h3FC00000, 1, 0)
    `INTERVAL_CASE(32'h00000000, 32'h7F800000, 32'h7F800000, 1, 0)
    `INTERVAL_CASE(32'h00000005, 32'h0000000A, 32'h00000007, 0, 1)
    `INTERVAL_CASE(32'h00000005, 32'h0000000A, 32'h00000004, 0, 0)
    `INTERVAL_CASE(32'h8000000A, 32'h80000005, 32'h80000007, 0, 1)
    `INTERVAL_CASE(32'h8000000A, 32'h80000005, 32'h80000004, 0, 0)
    `INTERVAL_CASE(32'h80000001, 32'h00000001, 32'h00000000, 0, 1)
    `INTERVAL_CASE(32'hC0400000, 32'hBF800000, 32'hC0000000, 0, 1)
    `INTERVAL_CASE(32'hC0400000, 32'hBF800000, 32'hBF000000, 0, 0)
    `INTERVAL_CASE(32'hC0400000, 32'hBF800000, 32'hC0600000, 0, 0)
    `INTERVAL_CASE(32'h00000000, 32'h7FC00000, 32'h3F800000, 0, 0)
    `INTERVAL_CASE(32'h7FC00000, 32'h7F800000, 32'h3F800000, 0, 0)
    `INTERVAL_CASE(32'h3F800000, 32'h3F800000, 32'h3F800000, 0, 1)
    `INTERVAL_CASE(32'h7F7FFFFF, 32'h7F800000, 32'h7F7FFFFF, 0, 1)
    `undef INTERVAL_CASE

    auto_commit = 1'b0;
    for (int i = 0; i < case_min.size(); i++) begin
      logic [463:0] lane;
      if (interval_accepts(case_min[i], case_max[i], case_distance[i], case_no_hit[i]) != case_accept[i])
        check_fail($sformatf("model disagrees with interval case %0d", i));
      lane = make_lane();
      lane[31:0] = case_min[i];
      lane[63:32] = case_max[i];
      case_of_tag[lane[463:448]] = i;
      suspend_mode[i % 4] = 3;
      suspend_queue[i % 4].push_back(lane);
    end
    sent = 0;
    while (sent < case_min.size()) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        while (held_records[p].size() > 0) begin
          logic [383:0] record;
          int           i;
          record = held_records[p].pop_front();
          i = case_of_tag[record[27:12]];
          commit_queue[(p + sent) % 4].push_back(lane_commit(record[9:0], case_distance[i], 8'(i + 1), record[10],
                                                             case_no_hit[i]));
          sent++;
        end
      end
    end
    wait_resumes(500);
    auto_commit = 1'b1;

    // Random intervals, commits for one slice from several ports
    commit_port_rule = COMMITS_RANDOM;
    set_random_traffic(100, 90, 90, 90);
    wait_edges(600);
    drain(2000);
  endtask

  // Slot and window occupancy
  function automatic int awaiting_in_slice(int slice);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++)
      count += model.awaiting[slice * 256 + i];
    return count;
  endfunction

  function automatic int checked_in_slice(int slice);
    int count;
    count = 0;
    foreach (expected_resumes[i])
      count += expected_resumes[i].slice == slice;
    return count;
  endfunction

  function automatic longint all_records();
    return total_records[0] + total_records[1] + total_records[2] + total_records[3];
  endfunction

  // Waits until no record has left for the given number of cycles
  task automatic wait_records_quiet(int quiet, int limit);
    longint last;
    int     still;
    int     waited;
    last = all_records();
    still = 0;
    waited = 0;
    while (still < quiet) begin
      @(negedge clk);
      waited++;
      if (all_records() != last) begin
        last = all_records();
        still = 0;
      end else begin
        still++;
      end
      if (waited > limit) begin
        check_fail("records kept coming");
        finish_bench();
      end
    end
  endtask

  function automatic void check_slice_full(int slice);
    if (awaiting_in_slice(slice) != 256)
      check_fail($sformatf("slice %0d holds %0d lanes when full, 256 expected", slice, awaiting_in_slice(slice)));
  endfunction

  // Frees each slot of a full slice in turn, so that a waiting suspend must find it as the only free
  // slot. The full slice otherwise puts one slot position of the allocator's pick under test.
  task automatic sweep_free_slot(int slice);
    for (int entry = 0; entry < 256; entry++) begin
      logic [383:0] freed;
      longint       first;
      int           found;
      int           waited;
      found = -1;
      foreach (held_records[slice][i])
        if (held_records[slice][i][7:0] == 8'(entry))
          found = i;
      if (found < 0) begin
        check_fail($sformatf("full slice %0d holds no record for slot entry %h", slice, 8'(entry)));
        finish_bench();
      end
      freed = held_records[slice][found];
      held_records[slice].delete(found);

      first = total_records[slice];
      commit_queue[entry % 4].push_back(answer_record(freed));
      waited = 0;
      while (total_records[slice] == first) begin
        @(negedge clk);
        waited++;
        if (waited > 300) begin
          check_fail($sformatf("no suspend took slot %h, the only free slot of slice %0d", freed[9:0], slice));
          finish_bench();
        end
      end
      if (last_record[slice][9:0] != freed[9:0])
        check_fail($sformatf("full slice %0d gave slot %h to a waiting suspend, the only free slot is %h", slice,
                             last_record[slice][9:0], freed[9:0]));
      check_slice_full(slice);
      wait_resumes(300);
    end
    wait_records_quiet(30, 1000);
    check_slice_full(slice);
  endtask

  // Every slot of every slice in use, then every slot in turn the only free one, then each slice's
  // lanes committed in a scrambled order from all four ports while suspends wait at the same slice
  task automatic test_fill();
    start_unit(5, 16);
    auto_commit = 1'b0;
    set_traffic(1, 1, 100);
    wait_records_quiet(60, 3000);
    for (int s = 0; s < 4; s++)
      check_slice_full(s);

    // M5: suspends wait at full slices while one slot's commit is granted. A waiting suspend takes
    // that slot, and the model checks that both lanes resume with their own data.
    for (int s = 0; s < 4; s++) begin
      logic [383:0] freed;
      longint       first;
      int           waited;
      freed = held_records[s].pop_front();
      first = total_records[s];
      commit_queue[(s + 1) % 4].push_back(answer_record(freed));
      waited = 0;
      while (total_records[s] == first) begin
        @(negedge clk);
        waited++;
        if (waited > 300) begin
          check_fail($sformatf("no suspend took the slot freed in full slice %0d", s));
          finish_bench();
        end
      end
      if (last_record[s][9:0] != freed[9:0])
        check_fail($sformatf("full slice %0d gave slot %h to a waiting suspend, the freed slot is %h", s,
                             last_record[s][9:0], freed[9:0]));
      wait_resumes(300);
      wait_records_quiet(30, 1000);
      check_slice_full(s);
    end

    // Single free slot at every position of every slice
    for (int s = 0; s < 4; s++)
      sweep_free_slot(s);

    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        logic [383:0] burst [$];
        longint       first;
        while (held_records[s].size() > 0)
          burst.push_back(held_records[s].pop_front());
        for (int i = burst.size() - 1; i > 0; i--) begin
          logic [383:0] swap;
          int           j;
          j = random.below(i + 1);
          swap = burst[i];
          burst[i] = burst[j];
          burst[j] = swap;
        end
        foreach (burst[i])
          commit_queue[random.below(4)].push_back(answer_record(burst[i]));

        // Commits wait at the slice all through the window, so suspends get every other access
        wait_edges(20);
        first = total_records[s];
        wait_edges(200);
        $display("slice %0d took %0d suspends in 200 cycles of commits", s, total_records[s] - first);
        if (total_records[s] - first < 80)
          check_fail($sformatf("slice %0d took %0d suspends in 200 cycles while commits waited, 100 expected",
                               s, total_records[s] - first));
        wait_resumes(3000);
        wait_records_quiet(60, 3000);
        check_slice_full(s);
      end
    end
    auto_commit = 1'b1;
    answer_held();
    drain(8000);
  endtask

  // Resume ports of the enabled slices: home ports take resumes at one rate, partner ports at another
  task automatic set_resume_rates(logic [3:0] enables, int home_percent, int partner_percent);
    for (int s = 0; s < 4; s++) begin
      if (enables[s]) begin
        resume_mode[s] = (home_percent == 0) ? 0 : (home_percent == 100) ? 1 : 2;
        resume_percent[s] = home_percent;
        resume_mode[s ^ 1] = (partner_percent == 0) ? 0 : (partner_percent == 100) ? 1 : 2;
        resume_percent[s ^ 1] = partner_percent;
      end
    end
  endtask

  // One slice of each half enabled, so it holds lanes of both its ports. The resume ports stall
  // until the window is full, then are released one at a time and in turn at limited rates.
  task automatic window_round(logic [3:0] enables);
    set_slice_enable(0, enables);
    set_traffic(1, 0, 100);
    wait_edges(300);
    for (int s = 0; s < 4; s++) begin
      if (enables[s]) begin
        $display("slice %0d holds %0d checked lanes with its ports stalled", s, checked_in_slice(s));
        if (checked_in_slice(s) < 50)
          check_fail($sformatf("slice %0d stopped at %0d checked lanes with its ports stalled", s, checked_in_slice(s)));
      end
    end
    set_resume_rates(enables, 40, 0);
    wait_edges(150);
    set_resume_rates(enables, 0, 40);
    wait_edges(150);
    set_resume_rates(enables, 0, 0);
    wait_edges(100);

    // Old lanes of one port left waiting behind a flowing other port, then both released
    set_resume_rates(enables, 0, 100);
    wait_edges(150);
    set_resume_rates(enables, 100, 100);
    wait_edges(100);
    set_resume_rates(enables, 100, 0);
    wait_edges(150);
    set_resume_rates(enables, 100, 100);
    wait_edges(100);

    set_resume_rates(enables, 0, 0);
    wait_edges(100);
    set_resume_rates(enables, 25, 100);
    wait_edges(150);
    set_resume_rates(enables, 100, 25);
    wait_edges(150);
    set_resume_rates(enables, 30, 30);
    wait_edges(150);
    drain(6000);
  endtask

  task automatic test_window();
    start_unit(5, 16);
    window_round(4'h5);
    window_round(4'hA);
    set_slice_enable(0, 4'hF);
    read_counters();
  endtask

  // Arms one injection in every slice and sends one lane into each
  task automatic ecc_round(int word, int first, int second, bit both);
    arm_injection(4'hF, word, first, second, both, (word + first + second) % 4);
    wait_edges(CONFIG_DELAY + 2);
    for (int p = 0; p < 4; p++)
      suspend_queue[p].push_back(make_lane());
    wait_records(300);
  endtask

  // Every single error of every codeword in every slice, and double errors at random pairs
  task automatic test_ecc();
    watchdog_edges = edge_count + 100000;
    start_unit(4, 16);
    for (int p = 0; p < 4; p++)
      suspend_mode[p] = 3;

    // A write with an empty mask leaves the arms as they were
    for (int s = 0; s < 4; s++) begin
      arm_injection(4'(1 << s), s, 7 + 13 * s, 0, 1'b0, s);
      arm_injection(4'h0, 4, 16, 3, 1'b1, (s + 1) % 4);
      wait_edges(CONFIG_DELAY + 2);
      suspend_queue[s].push_back(make_lane());
      wait_records(300);
    end

    // A later write replaces an unused arm, and codewords 5 to 7 and bits past the end flip nothing
    arm_injection(4'hF, 1, 3, 90, 1'b1);
    ecc_round(2, 40, 0, 1'b0);
    ecc_round(5, 3, 4, 1'b1);
    ecc_round(7, 0, 1, 1'b0);
    ecc_round(4, 24, 2, 1'b0);
    ecc_round(0, 120, 127, 1'b1);
    ecc_round(4, 3, 30, 1'b1);
    ecc_round(3, 119, 120, 1'b1);
    wait_resumes(500);
    wait_edges(10);
    read_counters();

    for (int word = 0; word < 5; word++) begin
      int size;
      int pairs;
      size = (word < 4) ? STATE_CODEWORD_BITS : TAG_CODEWORD_BITS;
      pairs = (word < 4) ? 40 : 24;
      for (int position = 0; position < size; position++) begin
        ecc_round(word, position, 0, 1'b0);
        if (position % 40 == 39) begin
          wait_resumes(500);
          wait_edges(10);
          read_counters();
        end
      end
      for (int i = 0; i < pairs; i++) begin
        int first;
        int second;
        first = random.below(size);
        second = random.below(size - 1);
        if (second >= first)
          second++;
        ecc_round(word, first, second, 1'b1);
      end
      wait_resumes(500);
      wait_edges(10);
      read_counters();

      // The corrected counts saturate in the third codeword, and a reset clears them after it
      if (word == 2) begin
        drain(2000);
        start_unit(4, 16);
        for (int p = 0; p < 4; p++)
          suspend_mode[p] = 3;
      end
    end
    drain(2000);
  endtask

  // Random traffic with changing rates, enables and reads
  task automatic test_random();
    start_unit(4 + random.below(4), 4 + random.below(28));
    for (int phase = 0; phase < 8; phase++) begin
      commit_port_rule = (random.below(2) == 1) ? COMMITS_RANDOM : COMMITS_OWN;
      set_random_traffic(30 + random.below(71), 30 + random.below(71), 20 + random.below(81), 30 + random.below(71));
      if (random.percent(30))
        config_write(random.below(4), REG_SLICE_ENABLE, 32'(random.below(16)));
      wait_edges(100 + random.below(60));

      // A resume port stalled for a while, taken up again before the reads
      if (random.percent(50)) begin
        int port;
        port = random.below(4);
        resume_mode[port] = 0;
        wait_edges(20 + random.below(60));
        resume_mode[port] = 2;
      end
      config_read(random.below(4), REG_SLICE_ENABLE);
      if (random.percent(50))
        config_read(random.below(4), REG_DROP_COUNT + 10'(random.below(4)));
    end
    set_slice_enable(0, 4'hF);
    drain(4000);
    read_counters();
  endtask

  // Settings that each test starts from
  task automatic bench_defaults();
    log_record_ports = 1'b0;
    auto_commit = 1'b1;
    commit_port_rule = COMMITS_OWN;
    last_commit_port = 3;
    commit_delay_least = 0;
    commit_delay_most = 0;
    hold_first_edge = 0;
    hold_last_edge = -1;
    hold_latency = 0;
    free_on_commit = 1'b0;
    measure_latency = 1'b0;
    max_record_latency = 0;
    max_resume_latency = 0;
    record_latency_samples = 0;
    resume_latency_samples = 0;
    resumes_matched = 0;
    stale_results = 0;
    for (int i = 0; i < 3; i++) begin
      reset_suspends[i] = 0;
      reset_commits[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      suspend_mode[p] = 0;
      suspend_percent[p] = 100;
      suspend_offer_valid[p] = 1'b0;
      resume_mode[p] = 1;
      resume_percent[p] = 100;
      resume_allowance[p] = 0;
      shader_percent[p] = 100;
      shader_credits[p] = 0;
      shader_loaded[p] = 1'b0;
      shader_depth[p] = 0;
      seen_credit_loads[p] = 0;
      spurious_pulses[p] = 0;
      commit_percent[p] = 100;
      commits_taken[p] = 0;
      commit_edge[p] = -1;
      previous_commit_edge[p] = -1;
      pulse_edge[p] = -1;
      previous_pulse_edge[p] = -1;
      last_record[p] = '0;
      release_count[p] = 0;
      credit_returns[p] = 0;
      last_resume_pending[p] = 1'b0;
      expect_stopped[p] = 1'b0;
      total_suspends[p] = 0;
      total_records[p] = 0;
      total_resumes[p] = 0;
      for (int s = 0; s < 4; s++)
        for (int q = 0; q < 4; q++)
          last_resume_sequence[s][p][q] = -1;
    end
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    error_count = 0;
    edge_count = 0;
    started = 1'b0;
    in_reset = 1'b0;
    reset_low_edge = 0;
    reset_high_edge = 0;
    check_first_access = 1'b0;
    watchdog_edges = 40000;
    next_tag = 16'(random.next32());
    bench_defaults();
    rst_n = 1'b0;
    sus_valid = 4'h0;
    rsm_ready = 4'h0;
    rec_credit = 4'h0;
    cmt_valid = 4'h0;
    for (int p = 0; p < 4; p++) begin
      sus_data[p] = '0;
      cmt_data[p] = '0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // A run may name several tests, which then follow one another
    test_names = {};
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    foreach (test_names[n]) begin
      if (n > 0)
        bench_defaults();
      watchdog_edges = edge_count + 40000;
      run_test(test_names[n]);
    end
    finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "reset":        test_reset();
      "steering":     test_steering();
      "interval":     test_interval();
      "random":       test_random();
      "fill":         test_fill();
      "window":       test_window();
      "ecc":          test_ecc();
      "commit_rate":  test_commit_rate();
      "commit_slices": test_commit_slices();
      "read_reply":   test_read_reply();
      "reset_window": test_reset_window();
      "disabled_slices": test_disabled_slices();
      default: check_fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
