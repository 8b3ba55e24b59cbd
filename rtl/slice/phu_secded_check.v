// Check bits of a Hsiao SEC-DED code, used both to encode and to form the syndrome.
// Data bit i has the i-th CHECK-bit column of odd weight 3 or more, taken by weight and then
// by value, and check bit c has the column with bit c alone. With PARTS above 1 the data is cut
// into PARTS equal pieces, and check bit c is the XOR of partial[PARTS*c+PARTS-1:PARTS*c].
module phu_secded_check #(
  parameter DATA  = 112,
  parameter CHECK = 8,
  parameter PARTS = 1
) (
  input  wire [DATA-1:0]        data,
  output wire [CHECK*PARTS-1:0] partial
);

  localparam PIECE = DATA / PARTS;

  function [DATA-1:0] row_mask;
    input integer row;
    integer column;
    integer weight;
    integer value;
    integer count;
    integer b;
    begin
      row_mask = {DATA{1'b0}};
      column   = 0;
      for (weight = 3; weight <= CHECK; weight = weight + 2) begin
        for (value = 0; value < (1 << CHECK); value = value + 1) begin
          count = 0;
          for (b = 0; b < CHECK; b = b + 1)
            count = count + ((value >> b) & 1);
          if (count == weight && column < DATA) begin
            row_mask[column] = ((value >> row) % 2) == 1;
            column = column + 1;
          end
        end
      end
    end
  endfunction

  genvar c;
  genvar p;
  generate
    for (c = 0; c < CHECK; c = c + 1) begin : g_check
      localparam [DATA-1:0] MASK = row_mask(c);

      for (p = 0; p < PARTS; p = p + 1) begin : g_part
        assign partial[PARTS*c+p] = ^(data[PIECE*p+PIECE-1:PIECE*p] & MASK[PIECE*p+PIECE-1:PIECE*p]);
      end
    end
  endgenerate

endmodule
