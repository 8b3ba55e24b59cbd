// Endpoint partition: the shader's record and commit ports and the configuration registers.
// Records from each slice are queued and sent on the record port of that slice. Commits are
// checked against the epoch, which toggles at every reset, and sent to the slice of their slot.
// Configuration packets on the commit ports write the registers or read them back as records.
module phu_endpoint (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,

  // slice 0
  input  wire         rec0_slice_valid,
  input  wire [379:0] rec0_slice_data,
  output wire         rec0_slice_credit,
  output wire         cmt0_slice_valid,
  output wire [48:0]  cmt0_slice_data,
  input  wire         cmt0_slice_credit,

  // slice 1
  input  wire         rec1_slice_valid,
  input  wire [379:0] rec1_slice_data,
  output wire         rec1_slice_credit,
  output wire         cmt1_slice_valid,
  output wire [48:0]  cmt1_slice_data,
  input  wire         cmt1_slice_credit,

  // slice 2
  input  wire         rec2_slice_valid,
  input  wire [379:0] rec2_slice_data,
  output wire         rec2_slice_credit,
  output wire         cmt2_slice_valid,
  output wire [48:0]  cmt2_slice_data,
  input  wire         cmt2_slice_credit,

  // slice 3
  input  wire         rec3_slice_valid,
  input  wire [379:0] rec3_slice_data,
  output wire         rec3_slice_credit,
  output wire         cmt3_slice_valid,
  output wire [48:0]  cmt3_slice_data,
  input  wire         cmt3_slice_credit,

  // record and commit port 0
  output wire         rec0_valid,
  output wire [383:0] rec0_data,
  input  wire         rec0_credit,
  input  wire         cmt0_valid,
  output wire         cmt0_ready,
  input  wire [63:0]  cmt0_data,

  // record and commit port 1
  output wire         rec1_valid,
  output wire [383:0] rec1_data,
  input  wire         rec1_credit,
  input  wire         cmt1_valid,
  output wire         cmt1_ready,
  input  wire [63:0]  cmt1_data,

  // record and commit port 2
  output wire         rec2_valid,
  output wire [383:0] rec2_data,
  input  wire         rec2_credit,
  input  wire         cmt2_valid,
  output wire         cmt2_ready,
  input  wire [63:0]  cmt2_data,

  // record and commit port 3
  output wire         rec3_valid,
  output wire [383:0] rec3_data,
  input  wire         rec3_credit,
  input  wire         cmt3_valid,
  output wire         cmt3_ready,
  input  wire [63:0]  cmt3_data,

  // configuration
  output wire [3:0]   cfg_slice_enable,
  output wire [3:0]   cfg_inject_valid,
  output wire [2:0]   cfg_inject_word,
  output wire [6:0]   cfg_inject_first,
  output wire [6:0]   cfg_inject_second,
  output wire         cfg_inject_double,
  input  wire [31:0]  cfg_drop_count,
  input  wire [31:0]  cfg_corrected_count,
  input  wire [31:0]  cfg_uncorrectable_count
);

  reg          reset_n;
  reg          reset_delayed;
  reg          epoch;
  wire [3:0]   credit_loaded;
  wire [3:0]   lane_valid;
  wire [211:0] lane_data;
  wire [3:0]   lane_pop;
  wire [3:0]   stale_drop;
  wire [3:0]   config_valid;
  wire [3:0]   config_read;
  wire [39:0]  config_address;
  wire [87:0]  config_data;
  wire [3:0]   reply_sent;
  wire [127:0] read_value;
  wire [3:0]   credit_load;
  wire [31:0]  credit_value;
  wire [3:0]   slice_valid;
  wire [195:0] slice_data;

  // scan chains are stitched in the layout
  assign scan_out = 5'd0;

  // reset register and epoch
  always @(posedge clk) begin
    reset_n <= rst_n;
    reset_delayed <= reset_n;
  end

  // The epoch toggles once per reset, at its release. The if and else give a known value from X
  // in a four-state simulation, where a plain inversion would stay X.
  always @(posedge clk) begin
    if (reset_n && !reset_delayed) begin
      if (epoch)
        epoch <= 1'b0;
      else
        epoch <= 1'b1;
    end
  end

  // record port 0
  phu_record_packer #(
    .SLICE (2'd0)
  ) u_record_packer0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .slice_valid     (rec0_slice_valid),
    .slice_data      (rec0_slice_data),
    .slice_credit    (rec0_slice_credit),
    .read_request    (config_valid[0] && config_read[0]),
    .read_address_in (config_address[9:0]),
    .read_value      (read_value[31:0]),
    .reply_sent      (reply_sent[0]),
    .credit_load     (credit_load[0]),
    .credit_value    (credit_value[7:0]),
    .credit_loaded   (credit_loaded[0]),
    .rec_valid       (rec0_valid),
    .rec_data        (rec0_data),
    .rec_credit      (rec0_credit)
  );

  // commit port 0
  phu_commit_port u_commit_port0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_early_n  (rst_n),
    .scan_en        (scan_en),
    .cmt_valid      (cmt0_valid),
    .cmt_ready      (cmt0_ready),
    .cmt_data       (cmt0_data),
    .lane_valid     (lane_valid[0]),
    .lane_data      (lane_data[52:0]),
    .lane_pop       (lane_pop[0]),
    .config_valid   (config_valid[0]),
    .config_read    (config_read[0]),
    .config_address (config_address[9:0]),
    .config_data    (config_data[21:0]),
    .reply_sent     (reply_sent[0])
  );

  // record port 1
  phu_record_packer #(
    .SLICE (2'd1)
  ) u_record_packer1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .slice_valid     (rec1_slice_valid),
    .slice_data      (rec1_slice_data),
    .slice_credit    (rec1_slice_credit),
    .read_request    (config_valid[1] && config_read[1]),
    .read_address_in (config_address[19:10]),
    .read_value      (read_value[63:32]),
    .reply_sent      (reply_sent[1]),
    .credit_load     (credit_load[1]),
    .credit_value    (credit_value[15:8]),
    .credit_loaded   (credit_loaded[1]),
    .rec_valid       (rec1_valid),
    .rec_data        (rec1_data),
    .rec_credit      (rec1_credit)
  );

  // commit port 1
  phu_commit_port u_commit_port1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_early_n  (rst_n),
    .scan_en        (scan_en),
    .cmt_valid      (cmt1_valid),
    .cmt_ready      (cmt1_ready),
    .cmt_data       (cmt1_data),
    .lane_valid     (lane_valid[1]),
    .lane_data      (lane_data[105:53]),
    .lane_pop       (lane_pop[1]),
    .config_valid   (config_valid[1]),
    .config_read    (config_read[1]),
    .config_address (config_address[19:10]),
    .config_data    (config_data[43:22]),
    .reply_sent     (reply_sent[1])
  );

  // record port 2
  phu_record_packer #(
    .SLICE (2'd2)
  ) u_record_packer2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .slice_valid     (rec2_slice_valid),
    .slice_data      (rec2_slice_data),
    .slice_credit    (rec2_slice_credit),
    .read_request    (config_valid[2] && config_read[2]),
    .read_address_in (config_address[29:20]),
    .read_value      (read_value[95:64]),
    .reply_sent      (reply_sent[2]),
    .credit_load     (credit_load[2]),
    .credit_value    (credit_value[23:16]),
    .credit_loaded   (credit_loaded[2]),
    .rec_valid       (rec2_valid),
    .rec_data        (rec2_data),
    .rec_credit      (rec2_credit)
  );

  // commit port 2
  phu_commit_port u_commit_port2 (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_early_n  (rst_n),
    .scan_en        (scan_en),
    .cmt_valid      (cmt2_valid),
    .cmt_ready      (cmt2_ready),
    .cmt_data       (cmt2_data),
    .lane_valid     (lane_valid[2]),
    .lane_data      (lane_data[158:106]),
    .lane_pop       (lane_pop[2]),
    .config_valid   (config_valid[2]),
    .config_read    (config_read[2]),
    .config_address (config_address[29:20]),
    .config_data    (config_data[65:44]),
    .reply_sent     (reply_sent[2])
  );

  // record port 3
  phu_record_packer #(
    .SLICE (2'd3)
  ) u_record_packer3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .slice_valid     (rec3_slice_valid),
    .slice_data      (rec3_slice_data),
    .slice_credit    (rec3_slice_credit),
    .read_request    (config_valid[3] && config_read[3]),
    .read_address_in (config_address[39:30]),
    .read_value      (read_value[127:96]),
    .reply_sent      (reply_sent[3]),
    .credit_load     (credit_load[3]),
    .credit_value    (credit_value[31:24]),
    .credit_loaded   (credit_loaded[3]),
    .rec_valid       (rec3_valid),
    .rec_data        (rec3_data),
    .rec_credit      (rec3_credit)
  );

  // commit port 3
  phu_commit_port u_commit_port3 (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_early_n  (rst_n),
    .scan_en        (scan_en),
    .cmt_valid      (cmt3_valid),
    .cmt_ready      (cmt3_ready),
    .cmt_data       (cmt3_data),
    .lane_valid     (lane_valid[3]),
    .lane_data      (lane_data[211:159]),
    .lane_pop       (lane_pop[3]),
    .config_valid   (config_valid[3]),
    .config_read    (config_read[3]),
    .config_address (config_address[39:30]),
    .config_data    (config_data[87:66]),
    .reply_sent     (reply_sent[3])
  );

  // commit decoder
  phu_commit_decoder u_commit_decoder (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .epoch         (epoch),
    .credit_loaded (credit_loaded),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_pop      (lane_pop),
    .stale_drop    (stale_drop),
    .slice_valid   (slice_valid),
    .slice_data    (slice_data),
    .slice_credit  ({cmt3_slice_credit, cmt2_slice_credit, cmt1_slice_credit, cmt0_slice_credit})
  );

  assign cmt0_slice_valid = slice_valid[0];
  assign cmt0_slice_data = slice_data[48:0];

  assign cmt1_slice_valid = slice_valid[1];
  assign cmt1_slice_data = slice_data[97:49];

  assign cmt2_slice_valid = slice_valid[2];
  assign cmt2_slice_data = slice_data[146:98];

  assign cmt3_slice_valid = slice_valid[3];
  assign cmt3_slice_data = slice_data[195:147];

  // configuration registers
  phu_config_registers u_config_registers (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .config_valid            (config_valid),
    .config_read             (config_read),
    .config_address          (config_address),
    .config_data             (config_data),
    .read_value              (read_value),
    .stale_drop              (stale_drop),
    .credit_load             (credit_load),
    .credit_value            (credit_value),
    .cfg_slice_enable        (cfg_slice_enable),
    .cfg_inject_valid        (cfg_inject_valid),
    .cfg_inject_word         (cfg_inject_word),
    .cfg_inject_first        (cfg_inject_first),
    .cfg_inject_second       (cfg_inject_second),
    .cfg_inject_double       (cfg_inject_double),
    .cfg_drop_count          (cfg_drop_count),
    .cfg_corrected_count     (cfg_corrected_count),
    .cfg_uncorrectable_count (cfg_uncorrectable_count)
  );

endmodule
