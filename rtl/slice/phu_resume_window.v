// The resume window holds checked lanes until their resume queue has a credit. A fill writes a
// free entry and makes it the youngest in an age matrix. Each cycle we pick the oldest filled entry
// whose port has a credit, clear it and register a one-hot grant, and in the next cycle the granted
// entry is muxed into the output register.
module phu_resume_window #(
  parameter ENTRIES = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  output wire         space,
  input  wire         reserve,
  input  wire         fill_valid,
  input  wire [465:0] fill_data,
  input  wire [1:0]   credit_return,
  output reg          rsm_valid,
  output reg  [463:0] rsm_data,
  output reg          rsm_port,
  output reg          rsm_error
);

  function integer count_width;
    input integer value;
    integer remaining;
    begin
      count_width = 0;
      remaining = value;
      while (remaining > 0) begin
        count_width = count_width + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  localparam WIDTH = 466;
  localparam PORT_BIT = 464;
  localparam ERROR_BIT = 465;
  localparam GRANT_COPIES = 8;
  localparam COPY_WIDTH = (WIDTH + GRANT_COPIES - 1) / GRANT_COPIES;
  localparam COUNT_WIDTH = count_width(ENTRIES);
  localparam [COUNT_WIDTH-1:0] ALL_FREE = ENTRIES[COUNT_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] ONE_FREE = 1;
  localparam [2:0] CREDITS = 4;
  localparam [ENTRIES-1:0] FIRST_ENTRY = 1;

  genvar i;
  genvar j;

  reg  [ENTRIES-1:0]         entry_home;
  reg  [ENTRIES-1:0]         entry_partner;
  wire [ENTRIES-1:0]         entry_valid;
  wire [ENTRIES*WIDTH-1:0]   entry_data;
  wire [ENTRIES*ENTRIES-1:0] older;
  reg                        grant_valid;
  reg  [2:0]                 credit_count_home;
  reg  [2:0]                 credit_count_partner;
  reg                        credit_home;
  reg                        credit_partner;
  reg  [COUNT_WIDTH-1:0]     free_count;
  reg                        space_reg;

  assign entry_valid = entry_home | entry_partner;

  // Fill target
  // The target is chosen a cycle ahead from the entries that are free and not being filled, so
  // that a fill reaches the clock gates through one gate. Entries freed by the pick in the same
  // cycle are left out. The reservation count still covers the next fill, because a reserve was
  // granted only with an unreserved entry among those already free.
  reg  [ENTRIES-1:0] fill_target;
  wire [ENTRIES-1:0] fill_write;
  wire [ENTRIES-1:0] entry_free;
  wire [ENTRIES-1:0] first_free;
  wire [ENTRIES-1:0] next_free;

  assign fill_write = fill_target & {ENTRIES{fill_valid}};
  assign entry_free = ~entry_valid;

  phu_window_first #(
    .WIDTH (ENTRIES)
  ) u_first_free (
    .request (entry_free),
    .first   (first_free)
  );

  phu_window_first #(
    .WIDTH (ENTRIES)
  ) u_next_free (
    .request (entry_free & ~fill_target),
    .first   (next_free)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_target <= FIRST_ENTRY;
    end else if (fill_valid) begin
      fill_target <= next_free;
    end else begin
      fill_target <= first_free;
    end
  end

  // Entry data
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      phu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fill_write[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= fill_data;
      end

      assign entry_data[i*WIDTH +: WIDTH] = data;
    end
  endgenerate

  // Age matrix
  // older[i*ENTRIES+j] is 1 when entry i was filled before entry j. Only the upper triangle is
  // stored, the lower one is its complement.
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : age_row
      for (j = 0; j < ENTRIES; j = j + 1) begin : age_column
        if (i < j) begin : stored
          reg age;

          always @(posedge clk) begin
            if (!rst_n) begin
              age <= 1'b0;
            end else if (fill_write[i]) begin
              age <= 1'b0;
            end else if (fill_write[j]) begin
              age <= 1'b1;
            end
          end

          assign older[i*ENTRIES+j] = age;
        end else if (i > j) begin : mirrored
          assign older[i*ENTRIES+j] = ~older[j*ENTRIES+i];
        end else begin : diagonal
          assign older[i*ENTRIES+j] = 1'b0;
        end
      end
    end
  endgenerate

  // Oldest entry of each port
  wire [ENTRIES-1:0] older_home;
  wire [ENTRIES-1:0] older_partner;
  wire [ENTRIES-1:0] oldest_home;
  wire               any_home;
  wire               any_partner;
  wire               partner_first;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : oldest
      wire [ENTRIES-1:0] older_than_entry;

      for (j = 0; j < ENTRIES; j = j + 1) begin : column
        assign older_than_entry[j] = older[j*ENTRIES+i];
      end

      assign older_home[i] = |(entry_home & older_than_entry);
      assign older_partner[i] = |(entry_partner & older_than_entry);
    end
  endgenerate

  assign oldest_home = entry_home & ~older_home;
  assign any_home = |entry_home;
  assign any_partner = |entry_partner;
  assign partner_first = |(oldest_home & older_partner);

  // Oldest-ready pick
  // The terms above do not depend on the credit flags, which enter only at the last gates. A
  // home entry is picked when it is the oldest home entry, home has a credit, and no older
  // partner entry has one, and likewise for a partner entry.
  wire [ENTRIES-1:0] pick;
  wire               pick_any;
  wire               pick_home;
  wire               pick_partner;

  assign pick = (entry_home & ~older_home & {ENTRIES{credit_home}} & ~(older_partner & {ENTRIES{credit_partner}})) | (entry_partner & ~older_partner & {ENTRIES{credit_partner}} & ~(older_home & {ENTRIES{credit_home}}));
  assign pick_any = (credit_home & any_home) | (credit_partner & any_partner);
  assign pick_home = credit_home & any_home & ~(credit_partner & partner_first);
  assign pick_partner = credit_partner & any_partner & ~(credit_home & any_home & ~partner_first);

  // Valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_home <= {ENTRIES{1'b0}};
      entry_partner <= {ENTRIES{1'b0}};
      grant_valid <= 1'b0;
    end else begin
      entry_home <= (entry_home & ~pick) | (fill_write & {ENTRIES{~fill_data[PORT_BIT]}});
      entry_partner <= (entry_partner & ~pick) | (fill_write & {ENTRIES{fill_data[PORT_BIT]}});
      grant_valid <= pick_any;
    end
  end

  // Resume credits
  // Both outcomes of each counter are formed ahead of the pick, which only selects one. The credit
  // flags are written from the old count for the same reason.
  wire [2:0] credit_hold_home;
  wire [2:0] credit_hold_partner;
  wire [2:0] credit_sent_home;
  wire [2:0] credit_sent_partner;

  assign credit_hold_home = credit_count_home + {2'b00, credit_return[0]};
  assign credit_hold_partner = credit_count_partner + {2'b00, credit_return[1]};
  assign credit_sent_home = credit_hold_home - 3'd1;
  assign credit_sent_partner = credit_hold_partner - 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count_home <= CREDITS;
      credit_count_partner <= CREDITS;
      credit_home <= 1'b1;
      credit_partner <= 1'b1;
    end else begin
      credit_count_home <= pick_home ? credit_sent_home : credit_hold_home;
      credit_count_partner <= pick_partner ? credit_sent_partner : credit_hold_partner;
      credit_home <= credit_return[0] | (credit_count_home > 3'd1) | ((credit_count_home == 3'd1) & ~pick_home);
      credit_partner <= credit_return[1] | (credit_count_partner > 3'd1) | ((credit_count_partner == 3'd1) & ~pick_partner);
    end
  end

  // Free entries after reservations
  wire [COUNT_WIDTH-1:0] free_hold;
  wire [COUNT_WIDTH-1:0] free_picked;

  assign free_hold = free_count - {{(COUNT_WIDTH-1){1'b0}}, reserve};
  assign free_picked = free_hold + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= ALL_FREE;
      space_reg <= 1'b1;
    end else begin
      free_count <= pick_any ? free_picked : free_hold;
      space_reg <= pick_any | (free_count > ONE_FREE) | ((free_count == ONE_FREE) & ~reserve);
    end
  end

  assign space = space_reg;

  // Grant and data mux
  // The one-hot grant is registered in several equal copies, each of which selects one slice of
  // the data bits, so that no grant bit drives all 466 bits. The keep attribute stops synthesis
  // from joining the copies.
  wire [WIDTH-1:0] resume_data;

  generate
    for (i = 0; i < GRANT_COPIES; i = i + 1) begin : mux
      localparam LOW = i * COPY_WIDTH;
      localparam HIGH = (LOW + COPY_WIDTH > WIDTH) ? WIDTH - 1 : LOW + COPY_WIDTH - 1;

      (* keep = "true" *) reg [ENTRIES-1:0] grant;
      reg [HIGH-LOW:0] slice_data;
      integer n;

      always @(posedge clk) begin
        if (!rst_n) begin
          grant <= {ENTRIES{1'b0}};
        end else begin
          grant <= pick;
        end
      end

      always @* begin
        slice_data = {(HIGH-LOW+1){1'b0}};
        for (n = 0; n < ENTRIES; n = n + 1) begin
          slice_data = slice_data | (entry_data[n*WIDTH+LOW +: HIGH-LOW+1] & {(HIGH-LOW+1){grant[n]}});
        end
      end

      assign resume_data[HIGH:LOW] = slice_data;
    end
  endgenerate

  // Output register
  wire output_clk;

  phu_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    rsm_data <= resume_data[463:0];
    rsm_port <= resume_data[PORT_BIT];
    rsm_error <= resume_data[ERROR_BIT];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rsm_valid <= 1'b0;
    end else begin
      rsm_valid <= grant_valid;
    end
  end

endmodule
