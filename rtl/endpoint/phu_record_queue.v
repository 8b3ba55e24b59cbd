// Record queue: six records of one slice, one clock gate per entry
module phu_record_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [379:0] push_data,
  input  wire         pop,
  output reg          not_empty,
  output wire [379:0] head_data
);

  reg  [2:0]    write_pointer;
  reg  [2:0]    read_pointer;
  reg  [2:0]    count;
  wire [2:0]    count_up;
  wire [2:0]    count_down;
  wire [2279:0] entries;
  wire          room;

  // Entries. The entry at the write pointer takes the slice's data in every cycle while the
  // queue has room, and the push only moves the pointer. The clock-gate enables then come from
  // registers alone, since the slice's valid arrives too late in the cycle for the early-clocked
  // gates. A full queue writes nothing, as the write pointer then rests on the oldest record.
  assign room = count != 3'd6;

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [379:0] data;

      phu_clock_gate u_gate (
        .clk         (clk),
        .enable      (room && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= push_data;

      assign entries[380*i +: 380] = data;
    end
  endgenerate

  // the pointer runs from 0 to 5, so bit 2 picks entries 4 and 5
  assign head_data = read_pointer[2] ? entries[1520 + 380*read_pointer[0] +: 380] : entries[380*read_pointer[1:0] +: 380];

  // pointers and count, with the count's nonzero flag in a register of its own
  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
      if (push && !pop) begin
        count <= count_up;
        not_empty <= count_up != 3'd0;
      end else if (pop && !push) begin
        count <= count_down;
        not_empty <= count_down != 3'd0;
      end
    end
  end

endmodule
