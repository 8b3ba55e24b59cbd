// Lowest set bit of a vector, one-hot, or zero when no bit is set
module phu_window_first #(
  parameter WIDTH = 64
) (
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] first
);

  genvar i;

  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_select
      if (i == 0) begin : lowest
        assign first[i] = request[i];
      end else begin : above
        assign first[i] = request[i] & ~(|request[i-1:0]);
      end
    end
  endgenerate

endmodule
