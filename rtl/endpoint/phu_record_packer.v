// Record packer: queues one slice's records and sends them on its record port.
// A record leaves only while the port holds a shader credit. The credit count is zero after a
// reset and ignores credit pulses until the configuration loads it. A pending register read
// reply goes out ahead of the queued lane records.
module phu_record_packer #(
  parameter [1:0] SLICE = 2'd0
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         epoch,

  // from and to the slice
  input  wire         slice_valid,
  input  wire [379:0] slice_data,
  output reg          slice_credit,

  // read replies
  input  wire         read_request,
  input  wire [9:0]   read_address_in,
  input  wire [31:0]  read_value,
  output wire         reply_sent,

  // shader credits
  input  wire         credit_load,
  input  wire [7:0]   credit_value,
  output reg          credit_loaded,

  // record port
  output reg          rec_valid,
  output reg  [383:0] rec_data,
  input  wire         rec_credit
);

  wire         queue_not_empty;
  wire [379:0] queue_head;
  reg          reply_pending;
  reg  [9:0]   read_address;
  reg          credit_pulse;
  reg  [7:0]   credit_count;
  reg          has_credit;
  reg          credit_load_held;
  reg  [7:0]   credit_value_held;
  wire         credit_add;
  wire [7:0]   credit_up;
  wire [7:0]   credit_down;
  wire         send_record;
  wire         send;
  wire [383:0] lane_record;
  wire [383:0] reply_record;
  wire         record_clk;

  phu_record_queue u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (slice_valid),
    .push_data (slice_data),
    .pop       (send_record),
    .not_empty (queue_not_empty),
    .head_data (queue_head)
  );

  // send choice
  assign reply_sent = has_credit && reply_pending;
  assign send_record = has_credit && !reply_pending && queue_not_empty;
  assign send = reply_sent || send_record;

  // record formats
  assign lane_record = {queue_head[379:24], queue_head[23:8], 1'b0, epoch, SLICE, queue_head[7:0]};
  assign reply_record = {340'd0, read_value, 1'b1, epoch, read_address};

  // reply request
  always @(posedge clk) begin
    if (!reset_n)
      reply_pending <= 1'b0;
    else if (read_request)
      reply_pending <= 1'b1;
    else if (reply_sent)
      reply_pending <= 1'b0;
  end

  always @(posedge clk)
    if (read_request)
      read_address <= read_address_in;

  // Shader credits. We keep the count's nonzero flag in a register of its own and work out
  // both steps of the count ahead, since the send choice that picks them comes late.
  assign credit_add = credit_pulse && credit_loaded;
  assign credit_up = credit_count + 8'd1;
  assign credit_down = credit_count - 8'd1;

  always @(posedge clk) begin
    if (!reset_n)
      credit_load_held <= 1'b0;
    else
      credit_load_held <= credit_load;
    credit_value_held <= credit_value;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= 1'b0;
      credit_count <= 8'd0;
      has_credit <= 1'b0;
      credit_loaded <= 1'b0;
    end else begin
      credit_pulse <= rec_credit;
      if (credit_load_held) begin
        credit_count <= credit_value_held;
        has_credit <= credit_value_held != 8'd0;
        credit_loaded <= 1'b1;
      end else if (send && !credit_add) begin
        credit_count <= credit_down;
        has_credit <= credit_down != 8'd0;
      end else if (credit_add && !send) begin
        credit_count <= credit_up;
        has_credit <= credit_up != 8'd0;
      end
    end
  end

  // record port register
  phu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk)
    rec_data <= reply_sent ? reply_record : lane_record;

  always @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      slice_credit <= 1'b0;
    end else begin
      rec_valid <= send;
      slice_credit <= send_record;
    end
  end

endmodule
