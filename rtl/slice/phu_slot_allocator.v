// Slot allocator: a busy bit and an awaiting-commit bit for each of the 256 slots.
// The pick takes the lowest free entry of the first bank with a free entry, searching from the
// bank after the one picked last, so consecutive lanes land in different banks. Each bank's
// lowest free entry is registered a cycle before it is used. A slot is
// awaiting a commit from its allocation until its first commit is granted, and stays busy until
// its slot bank read data is registered.
module phu_slot_allocator (
  input  wire        clk,
  input  wire        rst_n,

  output wire        free_available,
  output wire [7:0]  pick_slot,
  input  wire        allocate,

  input  wire [7:0]  commit_slot,
  input  wire [31:0] commit_entry_slots,
  input  wire [3:0]  commit_head_select,
  output wire        awaiting,
  input  wire        commit_grant,

  input  wire        release_valid,
  input  wire [7:0]  release_slot
);

  reg [255:0] busy;
  reg [255:0] awaiting_commit;
  reg [1:0]   bank_pointer;

  // Lowest free entry of each bank, one cycle ahead
  // The candidates are found from the busy bits of the previous cycle, so the candidate of a
  // bank that was allocated from in that cycle is stale and the bank sits out one cycle.
  wire [3:0]  bank_found;
  wire [23:0] bank_found_entry;
  reg  [3:0]  candidate_valid;
  reg  [23:0] candidate_entry;
  reg  [3:0]  allocated_bank;
  wire [3:0]  bank_free;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      phu_first_one #(.INDEX(6)) u_first (
        .bits  (~busy[64*b+63:64*b]),
        .any   (bank_found[b]),
        .index (bank_found_entry[6*b+5:6*b])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 4'd0;
    else
      candidate_valid <= bank_found;
  end

  always @(posedge clk) begin
    candidate_entry <= bank_found_entry;
  end

  assign bank_free = candidate_valid & ~allocated_bank;

  // Bank rotation
  reg  [2:0] rotated_free;
  wire [1:0] rotated_bank;
  wire [1:0] pick_bank;
  reg  [5:0] pick_entry;

  always @(*) begin
    case (bank_pointer)
      2'd0:    rotated_free = bank_free[2:0];
      2'd1:    rotated_free = bank_free[3:1];
      2'd2:    rotated_free = {bank_free[0], bank_free[3:2]};
      default: rotated_free = {bank_free[1:0], bank_free[3]};
    endcase
  end

  assign rotated_bank = rotated_free[0] ? 2'd0 : rotated_free[1] ? 2'd1 : rotated_free[2] ? 2'd2 : 2'd3;
  assign pick_bank    = rotated_bank + bank_pointer;

  always @(*) begin
    case (pick_bank)
      2'd0:    pick_entry = candidate_entry[5:0];
      2'd1:    pick_entry = candidate_entry[11:6];
      2'd2:    pick_entry = candidate_entry[17:12];
      default: pick_entry = candidate_entry[23:18];
    endcase
  end

  assign free_available = |bank_free;
  assign pick_slot      = {pick_bank, pick_entry};

  always @(posedge clk) begin
    if (!rst_n)
      allocated_bank <= 4'd0;
    else
      allocated_bank <= {4{allocate}} & (4'd1 << pick_bank);
  end

  // Set, consume and release masks
  wire [255:0] allocate_mask;
  wire [255:0] commit_mask;
  wire [255:0] release_mask;

  assign allocate_mask = allocate ? (256'd1 << pick_slot) : 256'd0;
  assign commit_mask   = commit_grant ? (256'd1 << commit_slot) : 256'd0;
  assign release_mask  = release_valid ? (256'd1 << release_slot) : 256'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 256'd0;
      awaiting_commit <= 256'd0;
      bank_pointer    <= 2'd0;
    end else begin
      busy            <= (busy & ~release_mask) | allocate_mask;
      awaiting_commit <= (awaiting_commit & ~commit_mask) | allocate_mask;
      if (allocate)
        bank_pointer <= pick_bank + 2'd1;
    end
  end

  // Awaiting bit of the commit queue head
  // We look up every queue entry and select the head afterwards, which keeps the queue's read
  // pointer out of the 256-way selects. The queue has three entries behind its landing register
  // and gives the fourth slot and select as zero.
  wire [3:0] entry_awaiting;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_lookup
      assign entry_awaiting[e] = awaiting_commit[commit_entry_slots[8*e+7:8*e]];
    end
  endgenerate

  assign awaiting = |(entry_awaiting & commit_head_select);

endmodule
