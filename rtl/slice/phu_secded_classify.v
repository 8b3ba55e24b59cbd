// Classification of a Hsiao SEC-DED syndrome, with the same columns as phu_secded_check.
// Every column has odd weight, so the parity of the whole codeword is the parity of the
// syndrome, and it is formed beside the syndrome rather than from it. A single error is an
// odd syndrome that is a column, and any other nonzero syndrome is uncorrectable.
module phu_secded_classify #(
  parameter DATA  = 112,
  parameter CHECK = 8
) (
  input  wire [CHECK-1:0] syndrome,
  input  wire             parity,
  output wire             single_error,
  output wire             uncorrectable
);

  // Odd syndromes of weight 3 or more that no data bit uses
  function is_unused;
    input integer value;
    integer column;
    integer weight;
    integer candidate;
    integer count;
    integer b;
    begin
      is_unused = 1'b0;
      column    = 0;
      for (weight = 3; weight <= CHECK; weight = weight + 2) begin
        for (candidate = 0; candidate < (1 << CHECK); candidate = candidate + 1) begin
          count = 0;
          for (b = 0; b < CHECK; b = b + 1)
            count = count + ((candidate >> b) & 1);
          if (count == weight) begin
            if (candidate == value && column >= DATA)
              is_unused = 1'b1;
            column = column + 1;
          end
        end
      end
    end
  endfunction

  wire [(1<<CHECK)-1:0] unused_match;

  genvar v;
  generate
    for (v = 0; v < (1 << CHECK); v = v + 1) begin : g_value
      if (is_unused(v)) begin : g_unused
        assign unused_match[v] = (syndrome == v);
      end else begin : g_used
        assign unused_match[v] = 1'b0;
      end
    end
  endgenerate

  assign single_error  = parity & ~(|unused_match);
  assign uncorrectable = (|syndrome) & ~single_error;

endmodule
