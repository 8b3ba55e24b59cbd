// Slot store: the lane's state, tag and arrival port, kept in four SEC-DED protected slot banks.
// A suspend registers its lane in its grant cycle, and encodes and writes it in the next. A commit reads its
// word one cycle after its interval read, and the data is registered, checked for a syndrome
// and corrected in three more cycles, merged with the commit's result and written into the
// resume window. An armed error injection flips one or two bits of the next word written.
module phu_slot_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         write_request,
  input  wire [463:0] write_lane,
  input  wire         write_port,
  input  wire [7:0]   write_slot_picked,

  output reg          write_valid,
  output reg  [7:0]   write_slot,
  output wire [355:0] write_state,
  output wire [15:0]  write_tag,

  input  wire         inject_valid,
  input  wire [2:0]   inject_word,
  input  wire [6:0]   inject_first,
  input  wire [6:0]   inject_second,
  input  wire         inject_double,

  input  wire         read_valid,
  input  wire [7:0]   read_slot,

  input  wire         fetch_valid,
  input  wire         fetch_accept,
  input  wire [31:0]  fetch_distance,
  input  wire [7:0]   fetch_hit_kind,

  output reg          fill_valid,
  output wire [465:0] fill_data,

  output reg  [7:0]   corrected_count,
  output reg  [7:0]   uncorrectable_count
);

  genvar g;
  genvar b;

  // Encode, first half
  // The check bits are formed as XORs over four pieces of each group in the grant cycle,
  // behind the queue's head select, and the pieces are joined in the write cycle.
  wire [127:0] group_partial;
  wire [11:0]  tag_partial;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_encode
      phu_secded_check #(.DATA(112), .CHECK(8), .PARTS(4)) u_check (
        .data    (write_lane[112*g+111:112*g]),
        .partial (group_partial[32*g+31:32*g])
      );
    end
  endgenerate

  phu_secded_check #(.DATA(18), .CHECK(6), .PARTS(2)) u_tag_check (
    .data    ({1'b0, write_port, write_lane[463:448]}),
    .partial (tag_partial)
  );

  // Write stage
  wire         write_clk;
  reg  [463:0] write_lane_held;
  reg          write_port_held;
  reg  [127:0] write_group_partial;
  reg  [11:0]  write_tag_partial;

  phu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_request;
  end

  always @(posedge write_clk) begin
    write_lane_held     <= write_lane;
    write_port_held     <= write_port;
    write_slot          <= write_slot_picked;
    write_group_partial <= group_partial;
    write_tag_partial   <= tag_partial;
  end

  assign write_state = write_lane_held[355:0];
  assign write_tag   = write_lane_held[463:448];

  // Encode, second half
  wire [503:0] encoded;
  genvar c;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_join
      assign encoded[120*g+111:120*g] = write_lane_held[112*g+111:112*g];

      for (c = 0; c < 8; c = c + 1) begin : g_check
        assign encoded[120*g+112+c] = ^write_group_partial[32*g+4*c+3:32*g+4*c];
      end
    end

    for (c = 0; c < 6; c = c + 1) begin : g_tag_check
      assign encoded[498+c] = ^write_tag_partial[2*c+1:2*c];
    end
  endgenerate

  assign encoded[497:480] = {1'b0, write_port_held, write_lane_held[463:448]};

  // Error injection arm
  // The arm is decoded when it is set, into the codeword to hit and the bits to flip in it,
  // so that the write only adds a gate and an XOR. A codeword number above 4 arms nothing.
  reg [4:0]   armed_codeword;
  reg [119:0] armed_bits;

  always @(posedge clk) begin
    if (!rst_n)
      armed_codeword <= 5'd0;
    else if (inject_valid)
      armed_codeword <= {inject_word == 3'd4, inject_word == 3'd3, inject_word == 3'd2,
                         inject_word == 3'd1, inject_word == 3'd0};
    else if (write_valid)
      armed_codeword <= 5'd0;
  end

  always @(posedge clk) begin
    if (inject_valid)
      armed_bits <= ({119'd0, 1'b1} << inject_first) | ({119'd0, inject_double} << inject_second);
  end

  // Flip mask
  wire [503:0] word_flip;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_flip
      assign word_flip[120*g+119:120*g] = armed_codeword[g] ? armed_bits : 120'd0;
    end
  endgenerate

  assign word_flip[503:480] = armed_codeword[4] ? armed_bits[23:0] : 24'd0;

  // Slot banks
  wire [511:0] bank_write_data;
  wire [511:0] bank_read_data [0:3];

  assign bank_write_data = {8'd0, encoded ^ word_flip};

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire       enable;
      wire [5:0] address;

      assign enable  = (write_valid && write_slot[7:6] == b) || (read_valid && read_slot[7:6] == b);
      assign address = write_valid ? write_slot[5:0] : read_slot[5:0];

      phu_sram_64x256 u_low (
        .clk        (clk),
        .enable     (enable),
        .write      (write_valid),
        .address    (address),
        .write_data (bank_write_data[255:0]),
        .read_data  (bank_read_data[b][255:0])
      );

      phu_sram_64x256 u_high (
        .clk        (clk),
        .enable     (enable),
        .write      (write_valid),
        .address    (address),
        .write_data (bank_write_data[511:256]),
        .read_data  (bank_read_data[b][511:256])
      );
    end
  endgenerate

  // Bank select
  // The bank being read is registered here with the bank's enable, one-hot and in several equal
  // copies, each of which steers one slice of the word, so that no select bit drives all 504
  // muxes across the channel. The keep attributes stop synthesis from joining the copies and
  // from merging the two halves of the mux: banks 0 and 1 meet in the gap between them, banks 2
  // and 3 likewise, so that each bank's read data leaves the channel at its nearest gap.
  localparam SELECT_COPIES = 8;
  localparam SELECT_WIDTH = 63;

  wire         select_clk;
  wire [503:0] bank_selected;

  phu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  generate
    for (c = 0; c < SELECT_COPIES; c = c + 1) begin : g_select
      (* keep = "true" *) reg  [3:0]              bank_select;
      (* keep = "true" *) wire [SELECT_WIDTH-1:0] upper_banks;
      (* keep = "true" *) wire [SELECT_WIDTH-1:0] lower_banks;

      always @(posedge select_clk) begin
        bank_select <= 4'b0001 << read_slot[7:6];
      end

      assign upper_banks =
        (bank_read_data[0][SELECT_WIDTH*c +: SELECT_WIDTH] & {SELECT_WIDTH{bank_select[0]}}) |
        (bank_read_data[1][SELECT_WIDTH*c +: SELECT_WIDTH] & {SELECT_WIDTH{bank_select[1]}});
      assign lower_banks =
        (bank_read_data[2][SELECT_WIDTH*c +: SELECT_WIDTH] & {SELECT_WIDTH{bank_select[2]}}) |
        (bank_read_data[3][SELECT_WIDTH*c +: SELECT_WIDTH] & {SELECT_WIDTH{bank_select[3]}});
      assign bank_selected[SELECT_WIDTH*c +: SELECT_WIDTH] = upper_banks | lower_banks;
    end
  endgenerate

  // Read data register
  wire         read_clk;
  reg          read_data_valid;
  reg  [503:0] read_word;
  reg          read_accept;
  reg  [31:0]  read_distance;
  reg  [7:0]   read_hit_kind;

  phu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= fetch_valid;
  end

  always @(posedge read_clk) begin
    read_word     <= bank_selected;
    read_accept   <= fetch_accept;
    read_distance <= fetch_distance;
    read_hit_kind <= fetch_hit_kind;
  end

  // Syndrome
  wire [37:0] syndrome;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_syndrome
      wire [7:0] check;

      phu_secded_check #(.DATA(112), .CHECK(8)) u_check (
        .data    (read_word[120*g+111:120*g]),
        .partial (check)
      );

      assign syndrome[8*g+7:8*g] = check ^ read_word[120*g+119:120*g+112];
    end
  endgenerate

  wire [5:0] tag_check;

  phu_secded_check #(.DATA(18), .CHECK(6)) u_tag_syndrome (
    .data    (read_word[497:480]),
    .partial (tag_check)
  );

  assign syndrome[37:32] = tag_check ^ read_word[503:498];

  // Syndrome stage
  wire         syndrome_clk;
  reg  [37:0]  syndrome_bits;
  reg  [4:0]   syndrome_parity;
  reg  [465:0] syndrome_word;
  reg          syndrome_accept;
  reg  [31:0]  syndrome_distance;
  reg  [7:0]   syndrome_hit_kind;

  phu_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= read_data_valid;
  end

  always @(posedge syndrome_clk) begin
    syndrome_bits     <= syndrome;
    syndrome_word     <= {read_word[497:480], read_word[471:360], read_word[351:240],
                          read_word[231:120], read_word[111:0]};
    syndrome_parity   <= {^read_word[503:480], ^read_word[479:360], ^read_word[359:240],
                          ^read_word[239:120], ^read_word[119:0]};
    syndrome_accept   <= read_accept;
    syndrome_distance <= read_distance;
    syndrome_hit_kind <= read_hit_kind;
  end

  // Correction
  wire [465:0] corrected;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_correct
      phu_secded_correct #(.DATA(112), .CHECK(8)) u_correct (
        .data      (syndrome_word[112*g+111:112*g]),
        .syndrome  (syndrome_bits[8*g+7:8*g]),
        .corrected (corrected[112*g+111:112*g])
      );
    end
  endgenerate

  phu_secded_correct #(.DATA(18), .CHECK(6)) u_tag_correct (
    .data      (syndrome_word[465:448]),
    .syndrome  (syndrome_bits[37:32]),
    .corrected (corrected[465:448])
  );

  // Classification
  wire [4:0] single_error;
  wire [4:0] uncorrectable;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_classify
      phu_secded_classify #(.DATA(112), .CHECK(8)) u_classify (
        .syndrome      (syndrome_bits[8*g+7:8*g]),
        .parity        (syndrome_parity[g]),
        .single_error  (single_error[g]),
        .uncorrectable (uncorrectable[g])
      );
    end
  endgenerate

  phu_secded_classify #(.DATA(18), .CHECK(6)) u_tag_classify (
    .syndrome      (syndrome_bits[37:32]),
    .parity        (syndrome_parity[4]),
    .single_error  (single_error[4]),
    .uncorrectable (uncorrectable[4])
  );

  // Merge
  wire [447:0] merged_state;
  wire [15:0]  tag;
  wire [1:0]   port;

  assign merged_state[31:0]   = corrected[31:0];
  assign merged_state[63:32]  = syndrome_accept ? syndrome_distance : corrected[63:32];
  assign merged_state[71:64]  = syndrome_accept ? syndrome_hit_kind : corrected[71:64];
  assign merged_state[447:72] = corrected[447:72];
  assign tag                  = corrected[463:448];
  assign port                 = corrected[465:464];

  // A port outside the slice's half resumes home with the error flag.
  assign fill_data = {(|uncorrectable) | port[1], port[0] & ~port[1], tag, merged_state};

  // Error counters
  reg [4:0] count_single;
  reg [4:0] count_uncorrectable;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_single        <= 5'd0;
      count_uncorrectable <= 5'd0;
    end else begin
      count_single        <= fill_valid ? single_error : 5'd0;
      count_uncorrectable <= fill_valid ? uncorrectable : 5'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= 8'd0;
      uncorrectable_count <= 8'd0;
    end else begin
      corrected_count     <= saturating_add(corrected_count, count_single);
      uncorrectable_count <= saturating_add(uncorrectable_count, count_uncorrectable);
    end
  end

  function [7:0] saturating_add;
    input [7:0] count;
    input [4:0] flags;
    reg   [8:0] sum;
    begin
      sum = {1'b0, count} + flags[0] + flags[1] + flags[2] + flags[3] + flags[4];
      saturating_add = sum[8] ? 8'hFF : sum[7:0];
    end
  endfunction

endmodule
