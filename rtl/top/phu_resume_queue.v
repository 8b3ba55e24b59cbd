// Resume queue: four resumes of one slice for one port, one clock gate per entry
module phu_resume_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [464:0] push_data,
  input  wire         pop,
  output reg          not_empty,
  output wire [464:0] head_data
);

  reg  [1:0]    write_pointer;
  reg  [1:0]    read_pointer;
  reg  [2:0]    count;
  wire [1859:0] entries;
  wire [2:0]    count_popped;
  wire [2:0]    count_held;
  wire          not_empty_popped;
  wire          not_empty_held;

  // entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [464:0] data;

      phu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= push_data;

      assign entries[465*i +: 465] = data;
    end
  endgenerate

  assign head_data = entries[465*read_pointer +: 465];

  // Count and flag. The pop follows the port's ready input and arrives last, so both
  // outcomes are worked out from the registers and the push, and the pop only picks one.
  // A pop needs a resume in the queue, so a pop with a push leaves the queue not empty.
  assign count_popped = push ? count : count - 3'd1;
  assign count_held = push ? count + 3'd1 : count;
  assign not_empty_popped = push || count != 3'd1;
  assign not_empty_held = push || not_empty;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= pop ? count_popped : count_held;
      not_empty <= pop ? not_empty_popped : not_empty_held;
    end
  end

endmodule
