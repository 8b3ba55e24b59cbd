// Four-state reset check of eyre-phu: no control output unknown after a reset from power-up
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int  PORTS = 4;
  localparam int  CONTROLS = 5 * PORTS;
  localparam int  CLOSING_EDGE = 4;
  localparam int  IDLE_CYCLES = 32;
  localparam int  CONFIG_WAIT = 12;
  localparam int  SUSPENDS_PER_PORT = 3;
  localparam int  RECORD_DEPTH = 4;
  localparam int  TRAFFIC_LIMIT = 1500;
  localparam int  TAIL_CYCLES = 16;

  localparam [9:0]  RECORD_CREDITS = 10'h004;
  localparam [9:0]  STALE_COMMITS = 10'h01C;
  localparam [31:0] FP_ZERO = 32'h00000000;
  localparam [31:0] FP_TWO = 32'h40000000;
  localparam [31:0] FP_HUNDRED = 32'h42C80000;

  // Clock and reset
  logic clk;
  logic rst_n;
  int   reset_edges;
  int   release_edge;
  int   edge_count;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = CLOSING_EDGE;
    release_edge = reset_edges + 1;
    edge_count = 0;
    rst_n = reset_edges == 0;
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // Ports
  logic [3:0]   sus_valid;
  wire  [3:0]   sus_ready;
  logic [463:0] sus_data [PORTS];
  wire  [3:0]   rsm_valid;
  logic [3:0]   rsm_ready;
  wire  [463:0] rsm_data [PORTS];
  wire  [3:0]   rsm_error;
  wire  [3:0]   rec_valid;
  wire  [383:0] rec_data [PORTS];
  logic [3:0]   rec_credit;
  logic [3:0]   cmt_valid;
  wire  [3:0]   cmt_ready;
  logic [63:0]  cmt_data [PORTS];
  wire  [49:0]  scan_out;

  eyre_phu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (50'd0),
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

  // Packets
  function automatic logic [63:0] config_write(logic [9:0] address, logic [31:0] value);
    return {10'd0, 1'b0, 1'b0, 1'b0, 1'b1, 8'd0, value, address};
  endfunction

  function automatic logic [63:0] config_read(logic [9:0] address);
    return {10'd0, 1'b1, 1'b0, 1'b0, 1'b1, 8'd0, 32'd0, address};
  endfunction

  function automatic logic [63:0] lane_commit(logic [9:0] slot, logic epoch, logic no_hit, logic [7:0] hit_kind);
    return {10'd0, 1'b0, no_hit, epoch, 1'b0, hit_kind, FP_TWO, slot};
  endfunction

  function automatic logic [463:0] suspend_lane(int port, int index);
    logic [383:0] context_bits;
    for (int word = 0; word < 12; word++)
      context_bits[32*word +: 32] = $urandom;
    return {4'hA, port[1:0], 2'd0, index[7:0], context_bits[375:0], 8'd0, FP_HUNDRED, FP_ZERO};
  endfunction

  // Shader side
  logic [463:0] suspend_queue [PORTS][$];
  logic [63:0]  commit_queue [PORTS][$];
  int           credits_owed [PORTS];
  int           traffic_edge;
  int           done_edge;
  int           suspends_sent;
  int           records_seen;
  int           replies_seen;
  int           commits_sent;
  int           resumes_seen;
  int           hits_sent;
  bit           finished;
  bit           traffic_timeout;

  initial begin
    sus_valid = '0;
    rsm_ready = '1;
    rec_credit = '0;
    cmt_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      sus_data[p] = 'x;
      cmt_data[p] = 'x;
      credits_owed[p] = 0;
    end
    traffic_edge = release_edge + 2 + IDLE_CYCLES;
    done_edge = 0;
    suspends_sent = 0;
    records_seen = 0;
    replies_seen = 0;
    commits_sent = 0;
    resumes_seen = 0;
    hits_sent = 0;
    finished = 0;
    traffic_timeout = 0;
  end

  // Control outputs
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  int                  unknown_first [CONTROLS];
  int                  unknown_last [CONTROLS];
  int                  unknown_edges [CONTROLS];
  int                  unknown_total;
  int                  other_errors;
  bit                  error_with_valid;

  assign control = {cmt_ready, rec_valid, rsm_error, rsm_valid, sus_ready};

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      control_name[p] = $sformatf("sus%0d_ready", p);
      control_name[PORTS + p] = $sformatf("rsm%0d_valid", p);
      control_name[2 * PORTS + p] = $sformatf("rsm%0d_error", p);
      control_name[3 * PORTS + p] = $sformatf("rec%0d_valid", p);
      control_name[4 * PORTS + p] = $sformatf("cmt%0d_ready", p);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_first[i] = 0;
      unknown_last[i] = 0;
      unknown_edges[i] = 0;
    end
    unknown_total = 0;
    other_errors = 0;
    error_with_valid = $test$plusargs("rsm_error_with_valid");
  end

  // Every input changes just after a rising edge, from what the edge sampled
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    check_edge();
    rst_n <= edge_count >= reset_edges;

    // traffic
    if (edge_count == traffic_edge) begin
      for (int p = 0; p < PORTS; p++)
        commit_queue[p].push_back(config_write(RECORD_CREDITS + p[9:0], RECORD_DEPTH));
    end
    if (edge_count == traffic_edge + CONFIG_WAIT) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < SUSPENDS_PER_PORT; i++)
          suspend_queue[p].push_back(suspend_lane(p, i));
      commit_queue[1].push_back(config_read(STALE_COMMITS));
    end

    for (int p = 0; p < PORTS; p++) begin
      // suspends
      if (sus_valid[p] && sus_ready[p] === 1'b1) begin
        void'(suspend_queue[p].pop_front());
        suspends_sent++;
      end
      sus_valid[p] <= suspend_queue[p].size() != 0;
      sus_data[p] <= suspend_queue[p].size() != 0 ? suspend_queue[p][0] : 'x;

      // records: one commit for each lane record, and the buffer freed at once
      if (rec_valid[p] === 1'b1 && edge_count > release_edge + 2) begin
        credits_owed[p]++;
        if (rec_data[p][11]) begin
          replies_seen++;
        end else begin
          records_seen++;
          commit_queue[p].push_back(lane_commit(rec_data[p][9:0], rec_data[p][10], records_seen[0], records_seen[7:0]));
          if (!records_seen[0])
            hits_sent++;
        end
      end
      rec_credit[p] <= credits_owed[p] != 0;
      if (credits_owed[p] != 0)
        credits_owed[p]--;

      // commits and configuration packets
      if (cmt_valid[p] && cmt_ready[p] === 1'b1) begin
        if (!commit_queue[p][0][50])
          commits_sent++;
        void'(commit_queue[p].pop_front());
      end
      cmt_valid[p] <= commit_queue[p].size() != 0;
      cmt_data[p] <= commit_queue[p].size() != 0 ? commit_queue[p][0] : 'x;

      // resumes, taken on a changing pattern once traffic starts
      if (rsm_valid[p] === 1'b1 && rsm_ready[p] && edge_count > release_edge + 2)
        resumes_seen++;
      rsm_ready[p] <= edge_count < traffic_edge || $urandom_range(3) != 0;
    end

    // end of the run
    if (done_edge == 0 && edge_count > traffic_edge + CONFIG_WAIT && replies_seen == 1 &&
        resumes_seen == PORTS * SUSPENDS_PER_PORT && commits_sent == PORTS * SUSPENDS_PER_PORT)
      done_edge = edge_count;
    if (done_edge != 0 && edge_count == done_edge + TAIL_CYCLES)
      finished = 1;
    if (done_edge == 0 && edge_count == traffic_edge + TRAFFIC_LIMIT) begin
      traffic_timeout = 1;
      finished = 1;
    end
  end

  // Values sampled at one edge: control outputs known from the closing edge on, ports closed
  // up to the second edge after the release, and the epoch known once the release toggled it
  task automatic check_edge();
    if (edge_count >= CLOSING_EDGE) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (error_with_valid && i / PORTS == 2 && rsm_valid[i % PORTS] === 1'b0)
          continue;
        if ($isunknown(control[i])) begin
          if (unknown_edges[i] == 0) begin
            unknown_first[i] = edge_count;
            $display("X %s is %b at edge %0d (reset released at edge %0d)", control_name[i], control[i], edge_count,
                     release_edge);
          end
          unknown_last[i] = edge_count;
          unknown_edges[i]++;
          unknown_total++;
        end
      end
    end

    if (edge_count >= CLOSING_EDGE && edge_count <= release_edge + 2) begin
      for (int p = 0; p < PORTS; p++) begin
        if (sus_ready[p] !== 1'b0 || cmt_ready[p] !== 1'b0 || rec_valid[p] !== 1'b0 || rsm_valid[p] !== 1'b0) begin
          if (other_errors < 10)
            $display("OPEN port %0d at edge %0d of the reset: sus_ready %b cmt_ready %b rec_valid %b rsm_valid %b", p,
                     edge_count, sus_ready[p], cmt_ready[p], rec_valid[p], rsm_valid[p]);
          other_errors++;
        end
      end
    end

    if (edge_count >= release_edge + 3 && $isunknown(dut.u_endpoint.epoch)) begin
      if (other_errors < 10)
        $display("X u_endpoint.epoch is %b at edge %0d", dut.u_endpoint.epoch, edge_count);
      other_errors++;
    end

    // headers of records and whole resumes, where they are sent
    for (int p = 0; p < PORTS; p++) begin
      if (rec_valid[p] === 1'b1 && $isunknown(rec_data[p][11:0])) begin
        if (other_errors < 10)
          $display("X rec%0d_data[11:0] is %b at edge %0d", p, rec_data[p][11:0], edge_count);
        other_errors++;
      end
      if (rsm_valid[p] === 1'b1 && $isunknown(rsm_data[p])) begin
        if (other_errors < 10)
          $display("X rsm%0d_data has unknown bits at edge %0d", p, edge_count);
        other_errors++;
      end
    end
  endtask

  // Report
  initial begin
    wait (finished);
    @(negedge clk);
    $display("reset held for %0d edges, checked edges %0d to %0d, traffic from edge %0d, epoch %b",
             reset_edges, CLOSING_EDGE, edge_count, traffic_edge, dut.u_endpoint.epoch);
    if (error_with_valid)
      $display("rsm_error is checked only while its rsm_valid is 1");
    $display("suspends %0d, lane records %0d, read replies %0d, commits %0d (%0d hits), resumes %0d",
             suspends_sent, records_seen, replies_seen, commits_sent, hits_sent, resumes_seen);
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_edges[i] != 0)
        $display("X %s unknown at %0d edges, first %0d, last %0d", control_name[i], unknown_edges[i],
                 unknown_first[i], unknown_last[i]);
    if (unknown_total != 0 || other_errors != 0 || traffic_timeout) begin
      $display("FAIL reset_xcheck: %0d unknown control output samples, %0d other faults (ports open in reset, unknown epoch or data)%s",
               unknown_total, other_errors, traffic_timeout ? ", traffic did not finish" : "");
      $error("reset X check failed");
    end else begin
      $display("PASS reset_xcheck: no control output unknown at edges %0d to %0d, traffic finished at edge %0d",
               CLOSING_EDGE, edge_count, done_edge);
    end
    $finish;
  end

endmodule
