// Record queue: six records of one slice, a landing register in front of five entries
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

  reg           landing_valid;
  reg  [379:0]  landing_data;
  wire          landing_clk;
  wire          landing_load;
  wire          move;
  reg  [2:0]    write_pointer;
  reg  [2:0]    read_pointer;
  reg  [2:0]    count;
  wire [2:0]    count_up;
  wire [2:0]    count_down;
  wire [1899:0] entries;
  wire          room;

  assign room = count != 3'd5;
  assign move = landing_valid && room;

  // Landing register. Each of the slice's pins drives this one flop, and the entries' fan-out
  // stays inside the endpoint. It takes the slice's data while it is empty or while its record
  // moves into an entry, and holds its record while the entries are full. The slice's credits
  // cover the landing register too, so no record arrives then.
  assign landing_load = !landing_valid || room;

  phu_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing_load),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always @(posedge landing_clk)
    landing_data <= push_data;

  always @(posedge clk) begin
    if (!reset_n)
      landing_valid <= 1'b0;
    else if (landing_load)
      landing_valid <= push;
  end

  // Entries. The entry at the write pointer takes the landing data in every cycle while the
  // entries have room, and a move only moves the pointer, so the clock-gate enables come from
  // registers alone. Full entries write nothing, as the write pointer then rests on the oldest
  // record.
  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [379:0] data;

      phu_clock_gate u_gate (
        .clk         (clk),
        .enable      (room && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= landing_data;

      assign entries[380*i +: 380] = data;
    end
  endgenerate

  // the pointer runs from 0 to 4, so bit 2 picks entry 4
  assign head_data = read_pointer[2] ? entries[1520 +: 380] : entries[380*read_pointer[1:0] +: 380];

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
      if (move)
        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
      if (move && !pop) begin
        count <= count_up;
        not_empty <= count_up != 3'd0;
      end else if (pop && !move) begin
        count <= count_down;
        not_empty <= count_down != 3'd0;
      end
    end
  end

endmodule
