// Commit buffer: lane commits granted to one slice while the slice holds no commit credit.
// It keeps them in grant order and gives the oldest to the slice as credits return.
module phu_commit_buffer #(
  parameter PLACES = 32
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [48:0] push_data,
  input  wire        pop,
  output wire        empty,
  output wire        full,
  output wire [48:0] head_data
);

  // the pointers wrap, so PLACES is a power of two
  localparam POINTER_BITS = $clog2(PLACES);

  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [POINTER_BITS:0]   count;
  wire [49*PLACES-1:0]    entries;

  assign empty = count == 0;
  assign full = count == PLACES;
  assign head_data = entries[49*read_pointer +: 49];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 0;
      read_pointer <= 0;
      count <= 0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + push - pop;
    end
  end

  // entries
  genvar k;
  generate
    for (k = 0; k < PLACES; k = k + 1) begin : g_entry
      wire        entry_clk;
      reg  [48:0] data;

      phu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && write_pointer == k),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= push_data;

      assign entries[49*k +: 49] = data;
    end
  endgenerate

endmodule
