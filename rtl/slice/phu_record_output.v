// Record output register: one record a cycle toward the endpoint's record queue
module phu_record_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         write_valid,
  input  wire [7:0]   write_slot,
  input  wire [355:0] write_state,
  input  wire [15:0]  write_tag,

  output reg          rec_valid,
  output reg  [379:0] rec_data
);

  wire record_clk;

  phu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      rec_valid <= 1'b0;
    else
      rec_valid <= write_valid;
  end

  always @(posedge record_clk) begin
    rec_data <= {write_state, write_tag, write_slot};
  end

endmodule
