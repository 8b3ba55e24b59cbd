// Commit input queue: a landing register in front of three entries, built as the suspend queue is.
// The slots of the entries and the one-hot read pointer are given out too, so that the
// awaiting-commit bits can be looked up beside the head mux. The landing register holds no head,
// so the fourth slot and select of that lookup are zero.
module phu_commit_queue #(
  parameter WIDTH = 49
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,

  output wire             head_valid,
  output wire [WIDTH-1:0] head_data,
  input  wire             pop,
  output reg              credit,

  output wire [31:0]      entry_slots,
  output wire [3:0]       head_select
);

  reg              landing_valid;
  reg  [WIDTH-1:0] landing_data;
  wire             landing_clk;
  wire             landing_load;

  reg  [2:0]       valid;
  reg  [1:0]       write_pointer;
  reg  [1:0]       read_pointer;
  wire [WIDTH-1:0] entry_data [0:2];

  wire [2:0] write_select;
  wire [2:0] read_select;
  wire       push;
  wire       write_full;

  // the pointers run from 0 to 2, so bit 1 picks entry 2
  assign write_full = write_pointer[1] ? valid[2] : valid[write_pointer[0]];
  assign push       = landing_valid & ~write_full;

  // Landing register
  // While the entries are full it holds its record and takes nothing from the port. The sender's
  // credits cover the landing register too, so no record arrives then.
  assign landing_load = ~landing_valid | ~write_full;

  phu_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing_load),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always @(posedge landing_clk) begin
    landing_data <= in_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      landing_valid <= 1'b0;
    else if (landing_load)
      landing_valid <= in_valid;
  end

  // Entries
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data;

      assign write_select[i] = (write_pointer == i);
      assign read_select[i]  = (read_pointer == i);

      phu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[i] & ~valid[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= landing_data;
      end

      assign entry_data[i]          = data;
      assign entry_slots[8*i+7:8*i] = data[7:0];

      always @(posedge clk) begin
        if (!rst_n)
          valid[i] <= 1'b0;
        else if (write_select[i] & push)
          valid[i] <= 1'b1;
        else if (read_select[i] & pop)
          valid[i] <= 1'b0;
      end
    end
  endgenerate

  // Pointers and credit
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      credit <= pop;
    end
  end

  // Head
  assign head_valid = read_pointer[1] ? valid[2] : valid[read_pointer[0]];
  assign head_data  = read_pointer[1] ? entry_data[2] : entry_data[read_pointer[0]];

  assign entry_slots[31:24] = 8'd0;
  assign head_select        = {1'b0, read_select};

endmodule
