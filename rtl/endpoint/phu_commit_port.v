// Commit port: registers the shader's commits and configuration packets.
// Lane commits wait in a two-entry queue for the decoder, so the port can take one every cycle
// with a registered ready. A configuration packet goes to its own register and is decoded in the
// next cycle, which keeps the write latency fixed in traffic. The port goes on taking commits while
// a read's reply waits for a record credit, and only a second read waits for that reply.
module phu_commit_port (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        reset_early_n,
  input  wire        scan_en,

  // commit port
  input  wire        cmt_valid,
  output reg         cmt_ready,
  input  wire [63:0] cmt_data,

  // lane commits to the decoder
  output wire        lane_valid,
  output wire [52:0] lane_data,
  input  wire        lane_pop,

  // configuration packets
  output reg         config_valid,
  output reg         config_read,
  output reg  [9:0]  config_address,
  output reg  [21:0] config_data,
  input  wire        reply_sent
);

  wire        accept;
  wire        accept_lane;
  wire        accept_config;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  count;
  wire [1:0]  count_up;
  wire [1:0]  count_down;
  wire [1:0]  count_next;
  wire        accept_read;
  reg         read_pending;
  reg         read_waiting;
  wire        read_held;
  wire        read_blocked;
  wire [1:0]  count_kept;
  wire        ready_idle;
  wire        ready_lane;
  wire        ready_config;
  wire        ready_next;
  reg  [52:0] entry0;
  reg  [52:0] entry1;
  wire        entry0_clk;
  wire        entry1_clk;
  wire        config_clk;

  assign accept = cmt_valid && cmt_ready;
  assign accept_lane = accept && !cmt_data[50];
  assign accept_config = accept && cmt_data[50];
  assign accept_read = accept_config && cmt_data[53];

  // lane commit entries
  phu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (accept_lane && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  phu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (accept_lane && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk)
    entry0 <= cmt_data[52:0];

  always @(posedge entry1_clk)
    entry1 <= cmt_data[52:0];

  assign lane_valid = count != 2'd0;
  assign lane_data = read_pointer ? entry1 : entry0;
  assign count_up = count + 2'd1;
  assign count_down = count - 2'd1;
  assign count_next = (accept_lane == lane_pop) ? count : (accept_lane ? count_up : count_down);

  // A read that arrives while the port's earlier read has not had its reply waits in the packet
  // register, and the port takes nothing more until that reply has been sent.
  assign read_held = read_pending && !reply_sent;
  assign read_blocked = read_waiting && !reply_sent;

  // The next ready is worked out for each kind of transfer and picked by the valid pin last,
  // since the pin arrives late in the cycle.
  assign count_kept = lane_pop ? count_down : count;
  assign ready_idle = count_kept != 2'd2 && !read_blocked;
  assign ready_lane = count_kept != 2'd1 && !read_blocked;
  assign ready_config = ready_idle && !(cmt_data[53] && read_held);
  assign ready_next = !accept ? ready_idle : (cmt_data[50] ? ready_config : ready_lane);

  // The ready closes from the early reset, one stage ahead of the logic behind the port, so no
  // transfer is taken in a cycle in which that logic is in reset.

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      read_pending <= 1'b0;
      read_waiting <= 1'b0;
      cmt_ready <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (accept_lane)
        write_pointer <= !write_pointer;
      if (lane_pop)
        read_pointer <= !read_pointer;
      count <= count_next;
      read_pending <= read_held || accept_read || (read_waiting && reply_sent);
      read_waiting <= read_blocked || (accept_read && read_held);
      cmt_ready <= ready_next && reset_early_n;
      config_valid <= (accept_config && !(accept_read && read_held)) || (read_waiting && reply_sent);
    end
  end

  // configuration packet register
  phu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    config_read <= cmt_data[53];
    config_address <= cmt_data[9:0];
    config_data <= cmt_data[31:10];
  end

endmodule
