// Commit decoder: checks each lane commit and sends it to its slice.
// A commit of an old epoch, or to a slice whose record credits were not loaded since the reset,
// is dropped and reported as stale. The others meet a round robin over the four commit ports
// for each slice, which takes one a cycle while the slice holds a commit credit or its commit
// buffer has room, so that a slice that is busy for a while holds back few of the ports' commits
// for other slices. Each slice gets one commit a cycle, from its buffer first.
module phu_commit_decoder (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         epoch,
  input  wire [3:0]   credit_loaded,

  // head of each commit port
  input  wire [3:0]   lane_valid,
  input  wire [211:0] lane_data,
  output wire [3:0]   lane_pop,
  output wire [3:0]   stale_drop,

  // to and from the slices
  output wire [3:0]   slice_valid,
  output wire [195:0] slice_data,
  input  wire [3:0]   slice_credit
);

  reg  [3:0]  credit_pulse;
  wire [15:0] request;
  wire [15:0] grant;
  wire [3:0]  slice_grant;

  function [1:0] round_robin;
    input [3:0] requests;
    input [1:0] last;
    reg   [1:0] candidate;
    integer     k;
    begin
      round_robin = last;
      for (k = 4; k >= 1; k = k - 1) begin
        candidate = last + k[1:0];
        if (requests[candidate])
          round_robin = candidate;
      end
    end
  endfunction

  // stale check
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      wire       head_epoch = lane_data[53*p + 51];
      wire [1:0] head_slice = lane_data[53*p + 8 +: 2];

      assign stale_drop[p] = lane_valid[p] && (head_epoch != epoch || !credit_loaded[head_slice]);
      assign lane_pop[p] = stale_drop[p] || grant[p] || grant[4 + p] || grant[8 + p] || grant[12 + p];
    end
  endgenerate

  // arbitration and output register per slice
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [1:0]  winner;
      wire [48:0] chosen;
      wire        requested;
      wire        can_send;
      wire        send;
      wire        buffer_empty;
      wire        buffer_full;
      wire [48:0] buffer_head;
      reg  [48:0] data;
      wire        data_clk;
      reg         valid;
      reg  [1:0]  last_grant;
      reg  [2:0]  commit_credit;
      genvar      q;

      for (q = 0; q < 4; q = q + 1) begin : g_request
        assign request[4*s + q] = lane_valid[q] && lane_data[53*q + 51] == epoch && credit_loaded[s] && lane_data[53*q + 9 -: 2] == s;
      end

      assign winner = round_robin(request[4*s +: 4], last_grant);
      assign requested = request[4*s +: 4] != 4'd0;
      assign can_send = commit_credit != 3'd0;
      assign slice_grant[s] = requested && (can_send && buffer_empty || !buffer_full);
      assign grant[4*s +: 4] = slice_grant[s] ? (4'd1 << winner) : 4'd0;
      assign chosen = {lane_data[53*winner + 52], lane_data[53*winner + 10 +: 40], lane_data[53*winner +: 8]};
      assign send = can_send && (requested || !buffer_empty);

      // a grant that cannot go to the slice at once waits in the buffer
      phu_commit_buffer u_buffer (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .push      (slice_grant[s] && !(can_send && buffer_empty)),
        .push_data (chosen),
        .pop       (can_send && !buffer_empty),
        .empty     (buffer_empty),
        .full      (buffer_full),
        .head_data (buffer_head)
      );

      phu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk)
        data <= buffer_empty ? chosen : buffer_head;

      assign slice_data[49*s +: 49] = data;

      assign slice_valid[s] = valid;

      always @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
          last_grant <= 2'd3;
          commit_credit <= 3'd4;
        end else begin
          valid <= send;
          if (slice_grant[s])
            last_grant <= winner;
          commit_credit <= commit_credit - {2'd0, send} + {2'd0, credit_pulse[s]};
        end
      end
    end
  endgenerate

  // commit credits from the slices
  always @(posedge clk) begin
    if (!reset_n)
      credit_pulse <= 4'd0;
    else
      credit_pulse <= slice_credit;
  end

endmodule
