// Slice partition: holds up to 256 suspended lanes, sends their records and resumes them.
// Suspends and commits wait in input queues and take turns at the interval port. A suspend
// takes a free slot, writes its interval and its protected word, and leaves as a record. A
// checked commit reads and corrects the word, merges the accepted hit and enters the resume
// window, which returns the lane on its arrival port. Every port is registered in the slice.
module phu_slice #(
  parameter RESUME_WINDOW = 50
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [9:0]   scan_out,

  input  wire         sus_valid,
  input  wire [463:0] sus_data,
  input  wire         sus_port,
  output wire         sus_credit,

  output wire         rsm_valid,
  output wire [463:0] rsm_data,
  output wire         rsm_port,
  output wire         rsm_error,
  input  wire [1:0]   rsm_credit,

  output wire         rec_valid,
  output wire [379:0] rec_data,
  input  wire         rec_credit,

  input  wire         cmt_valid,
  input  wire [48:0]  cmt_data,
  output wire         cmt_credit,

  input  wire         cfg_inject_valid,
  input  wire [2:0]   cfg_inject_word,
  input  wire [6:0]   cfg_inject_first,
  input  wire [6:0]   cfg_inject_second,
  input  wire         cfg_inject_double,
  output wire [7:0]   cfg_drop_count,
  output wire [7:0]   cfg_corrected_count,
  output wire [7:0]   cfg_uncorrectable_count
);

  // Scan chains are stitched in layout.
  assign scan_out = 10'd0;

  // Boundary registers
  reg       reset_n;
  reg       rec_credit_in;
  reg [1:0] rsm_credit_in;
  reg       inject_valid;
  reg [2:0] inject_word;
  reg [6:0] inject_first;
  reg [6:0] inject_second;
  reg       inject_double;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      rec_credit_in <= 1'b0;
      rsm_credit_in <= 2'd0;
      inject_valid  <= 1'b0;
    end else begin
      rec_credit_in <= rec_credit;
      rsm_credit_in <= rsm_credit;
      inject_valid  <= cfg_inject_valid;
    end
  end

  always @(posedge clk) begin
    inject_word   <= cfg_inject_word;
    inject_first  <= cfg_inject_first;
    inject_second <= cfg_inject_second;
    inject_double <= cfg_inject_double;
  end

  // Input queues
  wire         suspend_valid;
  wire [464:0] suspend_head;
  wire         suspend_grant;
  wire         commit_valid;
  wire [48:0]  commit_head;
  wire         commit_grant;
  wire [31:0]  commit_entry_slots;
  wire [3:0]   commit_head_select;

  phu_suspend_queue u_suspend_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (sus_valid),
    .in_data    ({sus_port, sus_data}),
    .head_valid (suspend_valid),
    .head_data  (suspend_head),
    .pop        (suspend_grant),
    .credit     (sus_credit)
  );

  phu_commit_queue u_commit_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (cmt_valid),
    .in_data     (cmt_data),
    .head_valid  (commit_valid),
    .head_data   (commit_head),
    .pop         (commit_grant),
    .credit      (cmt_credit),
    .entry_slots (commit_entry_slots),
    .head_select (commit_head_select)
  );

  // Slot allocator
  wire       free_available;
  wire [7:0] pick_slot;
  wire       awaiting;
  wire       fetch_valid;
  wire [7:0] fetch_slot;

  phu_slot_allocator u_allocator (
    .clk                (clk),
    .rst_n              (reset_n),
    .free_available     (free_available),
    .pick_slot          (pick_slot),
    .allocate           (suspend_grant),
    .commit_slot        (commit_head[7:0]),
    .commit_entry_slots (commit_entry_slots),
    .commit_head_select (commit_head_select),
    .awaiting           (awaiting),
    .commit_grant       (commit_grant),
    .release_valid      (fetch_valid),
    .release_slot       (fetch_slot)
  );

  // Interval port
  wire        space;
  wire        reserve;
  wire        compare_valid;
  wire [7:0]  compare_slot;
  wire        fetch_accept;
  wire [31:0] fetch_distance;
  wire [7:0]  fetch_hit_kind;

  phu_interval_port u_interval_port (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .suspend_valid    (suspend_valid),
    .suspend_interval (suspend_head[63:0]),
    .suspend_grant    (suspend_grant),
    .commit_valid     (commit_valid),
    .commit_data      (commit_head),
    .commit_grant     (commit_grant),
    .free_available   (free_available),
    .pick_slot        (pick_slot),
    .awaiting         (awaiting),
    .space            (space),
    .reserve          (reserve),
    .record_credit    (rec_credit_in),
    .compare_valid    (compare_valid),
    .compare_slot     (compare_slot),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_accept     (fetch_accept),
    .fetch_distance   (fetch_distance),
    .fetch_hit_kind   (fetch_hit_kind),
    .drop_count       (cfg_drop_count)
  );

  // Slot store
  wire         write_valid;
  wire [7:0]   write_slot;
  wire [355:0] write_state;
  wire [15:0]  write_tag;
  wire         fill_valid;
  wire [465:0] fill_data;

  phu_slot_store u_slot_store (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .write_request       (suspend_grant),
    .write_lane          (suspend_head[463:0]),
    .write_port          (suspend_head[464]),
    .write_slot_picked   (pick_slot),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_state         (write_state),
    .write_tag           (write_tag),
    .inject_valid        (inject_valid),
    .inject_word         (inject_word),
    .inject_first        (inject_first),
    .inject_second       (inject_second),
    .inject_double       (inject_double),
    .read_valid          (compare_valid),
    .read_slot           (compare_slot),
    .fetch_valid         (fetch_valid),
    .fetch_accept        (fetch_accept),
    .fetch_distance      (fetch_distance),
    .fetch_hit_kind      (fetch_hit_kind),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .corrected_count     (cfg_corrected_count),
    .uncorrectable_count (cfg_uncorrectable_count)
  );

  // Record output
  phu_record_output u_record_output (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_state (write_state),
    .write_tag   (write_tag),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data)
  );

  // Resume window
  phu_resume_window #(.ENTRIES(RESUME_WINDOW)) u_window (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .space         (space),
    .reserve       (reserve),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .credit_return (rsm_credit_in),
    .rsm_valid     (rsm_valid),
    .rsm_data      (rsm_data),
    .rsm_port      (rsm_port),
    .rsm_error     (rsm_error)
  );

endmodule
