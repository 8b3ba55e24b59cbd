// Commit buffer: lane commits granted to one slice while the slice holds no commit credit.
// It keeps them in grant order and gives the oldest to the slice as credits return.
module phu_commit_buffer (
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

  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [3:0]   count;
  wire [391:0] entries;

  assign empty = count == 4'd0;
  assign full = count == 4'd8;
  assign head_data = entries[49*read_pointer +: 49];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // entries
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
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
