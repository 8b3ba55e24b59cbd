// Correction of a Hsiao SEC-DED codeword from its syndrome, with the same columns as
// phu_secded_check. A syndrome that matches no column flips nothing.
module phu_secded_correct #(
  parameter DATA  = 112,
  parameter CHECK = 8
) (
  input  wire [DATA-1:0]  data,
  input  wire [CHECK-1:0] syndrome,
  output wire [DATA-1:0]  corrected
);

  function [CHECK-1:0] column_value;
    input integer index;
    integer column;
    integer weight;
    integer value;
    integer count;
    integer b;
    begin
      column_value = {CHECK{1'b0}};
      column       = 0;
      for (weight = 3; weight <= CHECK; weight = weight + 2) begin
        for (value = 0; value < (1 << CHECK); value = value + 1) begin
          count = 0;
          for (b = 0; b < CHECK; b = b + 1)
            count = count + ((value >> b) & 1);
          if (count == weight) begin
            if (column == index)
              column_value = value[CHECK-1:0];
            column = column + 1;
          end
        end
      end
    end
  endfunction

  wire [DATA-1:0] flip;

  genvar i;
  generate
    for (i = 0; i < DATA; i = i + 1) begin : g_flip
      localparam [CHECK-1:0] COLUMN = column_value(i);

      assign flip[i] = (syndrome == COLUMN);
    end
  endgenerate

  assign corrected = data ^ flip;

endmodule
