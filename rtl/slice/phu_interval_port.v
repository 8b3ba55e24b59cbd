// Interval port: the single port of the slice's interval bank, used by suspends and commits.
// A suspend is granted with a record credit and a free slot, and writes its interval. A commit
// is granted with window space, is checked against the awaiting-commit bit of its slot, and
// reads the interval for the FP32 check in the next cycle. When both wait they take turns.
module phu_interval_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        suspend_valid,
  input  wire [63:0] suspend_interval,
  output wire        suspend_grant,

  input  wire        commit_valid,
  input  wire [48:0] commit_data,
  output wire        commit_grant,

  input  wire        free_available,
  input  wire [7:0]  pick_slot,
  input  wire        awaiting,

  input  wire        space,
  output wire        reserve,

  input  wire        record_credit,

  output reg         compare_valid,
  output reg  [7:0]  compare_slot,

  output reg         fetch_valid,
  output reg  [7:0]  fetch_slot,
  output reg         fetch_accept,
  output reg  [31:0] fetch_distance,
  output reg  [7:0]  fetch_hit_kind,

  output reg  [7:0]  drop_count
);

  // Record credits
  reg [2:0] record_credits;

  always @(posedge clk) begin
    if (!rst_n)
      record_credits <= 3'd6;
    else if (record_credit & ~suspend_grant)
      record_credits <= record_credits + 3'd1;
    else if (~record_credit & suspend_grant)
      record_credits <= record_credits - 3'd1;
  end

  // Grant
  reg  prefer_commit;
  wire suspend_request;
  wire commit_request;

  assign suspend_request = suspend_valid & (record_credits != 3'd0) & free_available;
  assign commit_request  = commit_valid & space;
  assign suspend_grant   = suspend_request & ~(commit_request & prefer_commit);
  assign commit_grant    = commit_request & ~(suspend_request & ~prefer_commit);

  always @(posedge clk) begin
    if (!rst_n)
      prefer_commit <= 1'b0;
    else if (suspend_grant)
      prefer_commit <= 1'b1;
    else if (commit_grant)
      prefer_commit <= 1'b0;
  end

  // Awaiting check
  reg drop;

  assign reserve = commit_grant & awaiting;

  always @(posedge clk) begin
    if (!rst_n)
      drop <= 1'b0;
    else
      drop <= commit_grant & ~awaiting;
  end

  always @(posedge clk) begin
    if (!rst_n)
      drop_count <= 8'd0;
    else if (drop && drop_count != 8'hFF)
      drop_count <= drop_count + 8'd1;
  end

  // Interval bank
  wire [63:0] interval;

  phu_sram_256x64 u_interval_bank (
    .clk        (clk),
    .enable     (suspend_grant | commit_grant),
    .write      (suspend_grant),
    .address    (suspend_grant ? pick_slot : commit_data[7:0]),
    .write_data (suspend_interval),
    .read_data  (interval)
  );

  // Compare stage
  wire       compare_clk;
  reg [31:0] compare_distance;
  reg [7:0]  compare_hit_kind;
  reg        compare_no_hit;

  phu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (commit_grant),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= reserve;
  end

  always @(posedge compare_clk) begin
    compare_slot     <= commit_data[7:0];
    compare_distance <= commit_data[39:8];
    compare_hit_kind <= commit_data[47:40];
    compare_no_hit   <= commit_data[48];
  end

  // FP32 interval check
  wire accept;

  assign accept = ~compare_no_hit
                & ~is_nan(compare_distance[30:0])
                & ~is_nan(interval[30:0])
                & ~is_nan(interval[62:32])
                & less_equal(interval[31:0], compare_distance)
                & less_equal(compare_distance, interval[63:32]);

  function is_nan;
    input [30:0] magnitude;
    begin
      is_nan = (magnitude[30:23] == 8'hFF) && (magnitude[22:0] != 23'd0);
    end
  endfunction

  // Ordered compare of two numbers that are not NaN, with -0 equal to +0
  function less_equal;
    input [31:0] a;
    input [31:0] b;
    begin
      if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
        less_equal = 1'b1;
      else if (a[31] != b[31])
        less_equal = a[31];
      else if (!a[31])
        less_equal = (a[30:0] <= b[30:0]);
      else
        less_equal = (a[30:0] >= b[30:0]);
    end
  endfunction

  // Fetch stage
  wire fetch_clk;

  phu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= compare_valid;
  end

  always @(posedge fetch_clk) begin
    fetch_slot     <= compare_slot;
    fetch_accept   <= accept;
    fetch_distance <= compare_distance;
    fetch_hit_kind <= compare_hit_kind;
  end

endmodule
