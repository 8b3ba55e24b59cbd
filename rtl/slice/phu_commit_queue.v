// Commit input queue: four entries, written straight from the partition's input port as the
// suspend queue is. The slots of all four entries and the one-hot read pointer are given out
// too, so that the awaiting-commit bits can be looked up beside the head mux.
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

  reg  [3:0]       valid;
  reg  [1:0]       write_pointer;
  reg  [1:0]       read_pointer;
  wire [WIDTH-1:0] entry_data [0:3];

  wire [3:0] write_select;
  wire [3:0] read_select;
  wire       push;

  assign push = in_valid & ~valid[write_pointer];

  // Entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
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
        data <= in_data;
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
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      credit <= pop;
    end
  end

  // Head
  assign head_valid = valid[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_select = read_select;

endmodule
