// eyre-phu top: four slices, the endpoint, and the top's suspend steering and resume return.
// The top registers the reset once for every partition. Records, commits and configuration
// signals pass between the slices and the endpoint as plain wires, and the suspend path runs
// from the top's port register through the steering straight into the slice.
module eyre_phu (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [49:0]  scan_in,
  output wire [49:0]  scan_out,

  // suspend and resume port 0
  input  wire         sus0_valid,
  output wire         sus0_ready,
  input  wire [463:0] sus0_data,
  output wire         rsm0_valid,
  input  wire         rsm0_ready,
  output wire [463:0] rsm0_data,
  output wire         rsm0_error,

  // suspend and resume port 1
  input  wire         sus1_valid,
  output wire         sus1_ready,
  input  wire [463:0] sus1_data,
  output wire         rsm1_valid,
  input  wire         rsm1_ready,
  output wire [463:0] rsm1_data,
  output wire         rsm1_error,

  // suspend and resume port 2
  input  wire         sus2_valid,
  output wire         sus2_ready,
  input  wire [463:0] sus2_data,
  output wire         rsm2_valid,
  input  wire         rsm2_ready,
  output wire [463:0] rsm2_data,
  output wire         rsm2_error,

  // suspend and resume port 3
  input  wire         sus3_valid,
  output wire         sus3_ready,
  input  wire [463:0] sus3_data,
  output wire         rsm3_valid,
  input  wire         rsm3_ready,
  output wire [463:0] rsm3_data,
  output wire         rsm3_error,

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
  input  wire [63:0]  cmt3_data
);

  reg           reset_top;
  wire [3:0]    reset_n;
  wire [3:0]    slice_sus_valid;
  wire [1855:0] slice_sus_data;
  wire [3:0]    slice_sus_port;
  wire [3:0]    slice_sus_credit;
  wire [3:0]    slice_rsm_valid;
  wire [1855:0] slice_rsm_data;
  wire [3:0]    slice_rsm_port;
  wire [3:0]    slice_rsm_error;
  wire [3:0]    home_credit;
  wire [3:0]    partner_credit;
  wire [3:0]    slice_rec_valid;
  wire [1519:0] slice_rec_data;
  wire [3:0]    slice_rec_credit;
  wire [3:0]    slice_cmt_valid;
  wire [195:0]  slice_cmt_data;
  wire [3:0]    slice_cmt_credit;
  wire [3:0]    cfg_slice_enable;
  wire [3:0]    cfg_inject_valid;
  wire [2:0]    cfg_inject_word;
  wire [6:0]    cfg_inject_first;
  wire [6:0]    cfg_inject_second;
  wire          cfg_inject_double;
  wire [31:0]   cfg_drop_count;
  wire [31:0]   cfg_corrected_count;
  wire [31:0]   cfg_uncorrectable_count;

  // Reset pipeline. The top's own second stage is registered once for each lane, and each
  // copy resets only that lane's port logic, so that no single register fans out over the
  // whole west region. The keep attribute stops synthesis from joining the copies.
  always @(posedge clk)
    reset_top <= rst_n;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_reset
      (* keep = "true" *) reg lane_reset_n;

      always @(posedge clk)
        lane_reset_n <= reset_top;

      assign reset_n[p] = lane_reset_n;
    end
  endgenerate

  // the top's own chains are stitched in the layout
  assign scan_out[49:45] = 5'd0;

  // slice 0
  phu_slice u_slice0 (
    .clk                     (clk),
    .rst_n                   (reset_top),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[9:0]),
    .scan_out                (scan_out[9:0]),
    .sus_valid               (slice_sus_valid[0]),
    .sus_data                (slice_sus_data[463:0]),
    .sus_port                (slice_sus_port[0]),
    .sus_credit              (slice_sus_credit[0]),
    .rsm_valid               (slice_rsm_valid[0]),
    .rsm_data                (slice_rsm_data[463:0]),
    .rsm_port                (slice_rsm_port[0]),
    .rsm_error               (slice_rsm_error[0]),
    .rsm_credit              ({partner_credit[1], home_credit[0]}),
    .rec_valid               (slice_rec_valid[0]),
    .rec_data                (slice_rec_data[379:0]),
    .rec_credit              (slice_rec_credit[0]),
    .cmt_valid               (slice_cmt_valid[0]),
    .cmt_data                (slice_cmt_data[48:0]),
    .cmt_credit              (slice_cmt_credit[0]),
    .cfg_inject_valid        (cfg_inject_valid[0]),
    .cfg_inject_word         (cfg_inject_word),
    .cfg_inject_first        (cfg_inject_first),
    .cfg_inject_second       (cfg_inject_second),
    .cfg_inject_double       (cfg_inject_double),
    .cfg_drop_count          (cfg_drop_count[7:0]),
    .cfg_corrected_count     (cfg_corrected_count[7:0]),
    .cfg_uncorrectable_count (cfg_uncorrectable_count[7:0])
  );

  // slice 1
  phu_slice u_slice1 (
    .clk                     (clk),
    .rst_n                   (reset_top),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[19:10]),
    .scan_out                (scan_out[19:10]),
    .sus_valid               (slice_sus_valid[1]),
    .sus_data                (slice_sus_data[927:464]),
    .sus_port                (slice_sus_port[1]),
    .sus_credit              (slice_sus_credit[1]),
    .rsm_valid               (slice_rsm_valid[1]),
    .rsm_data                (slice_rsm_data[927:464]),
    .rsm_port                (slice_rsm_port[1]),
    .rsm_error               (slice_rsm_error[1]),
    .rsm_credit              ({partner_credit[0], home_credit[1]}),
    .rec_valid               (slice_rec_valid[1]),
    .rec_data                (slice_rec_data[759:380]),
    .rec_credit              (slice_rec_credit[1]),
    .cmt_valid               (slice_cmt_valid[1]),
    .cmt_data                (slice_cmt_data[97:49]),
    .cmt_credit              (slice_cmt_credit[1]),
    .cfg_inject_valid        (cfg_inject_valid[1]),
    .cfg_inject_word         (cfg_inject_word),
    .cfg_inject_first        (cfg_inject_first),
    .cfg_inject_second       (cfg_inject_second),
    .cfg_inject_double       (cfg_inject_double),
    .cfg_drop_count          (cfg_drop_count[15:8]),
    .cfg_corrected_count     (cfg_corrected_count[15:8]),
    .cfg_uncorrectable_count (cfg_uncorrectable_count[15:8])
  );

  // slice 2
  phu_slice u_slice2 (
    .clk                     (clk),
    .rst_n                   (reset_top),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[29:20]),
    .scan_out                (scan_out[29:20]),
    .sus_valid               (slice_sus_valid[2]),
    .sus_data                (slice_sus_data[1391:928]),
    .sus_port                (slice_sus_port[2]),
    .sus_credit              (slice_sus_credit[2]),
    .rsm_valid               (slice_rsm_valid[2]),
    .rsm_data                (slice_rsm_data[1391:928]),
    .rsm_port                (slice_rsm_port[2]),
    .rsm_error               (slice_rsm_error[2]),
    .rsm_credit              ({partner_credit[3], home_credit[2]}),
    .rec_valid               (slice_rec_valid[2]),
    .rec_data                (slice_rec_data[1139:760]),
    .rec_credit              (slice_rec_credit[2]),
    .cmt_valid               (slice_cmt_valid[2]),
    .cmt_data                (slice_cmt_data[146:98]),
    .cmt_credit              (slice_cmt_credit[2]),
    .cfg_inject_valid        (cfg_inject_valid[2]),
    .cfg_inject_word         (cfg_inject_word),
    .cfg_inject_first        (cfg_inject_first),
    .cfg_inject_second       (cfg_inject_second),
    .cfg_inject_double       (cfg_inject_double),
    .cfg_drop_count          (cfg_drop_count[23:16]),
    .cfg_corrected_count     (cfg_corrected_count[23:16]),
    .cfg_uncorrectable_count (cfg_uncorrectable_count[23:16])
  );

  // slice 3
  phu_slice u_slice3 (
    .clk                     (clk),
    .rst_n                   (reset_top),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[39:30]),
    .scan_out                (scan_out[39:30]),
    .sus_valid               (slice_sus_valid[3]),
    .sus_data                (slice_sus_data[1855:1392]),
    .sus_port                (slice_sus_port[3]),
    .sus_credit              (slice_sus_credit[3]),
    .rsm_valid               (slice_rsm_valid[3]),
    .rsm_data                (slice_rsm_data[1855:1392]),
    .rsm_port                (slice_rsm_port[3]),
    .rsm_error               (slice_rsm_error[3]),
    .rsm_credit              ({partner_credit[2], home_credit[3]}),
    .rec_valid               (slice_rec_valid[3]),
    .rec_data                (slice_rec_data[1519:1140]),
    .rec_credit              (slice_rec_credit[3]),
    .cmt_valid               (slice_cmt_valid[3]),
    .cmt_data                (slice_cmt_data[195:147]),
    .cmt_credit              (slice_cmt_credit[3]),
    .cfg_inject_valid        (cfg_inject_valid[3]),
    .cfg_inject_word         (cfg_inject_word),
    .cfg_inject_first        (cfg_inject_first),
    .cfg_inject_second       (cfg_inject_second),
    .cfg_inject_double       (cfg_inject_double),
    .cfg_drop_count          (cfg_drop_count[31:24]),
    .cfg_corrected_count     (cfg_corrected_count[31:24]),
    .cfg_uncorrectable_count (cfg_uncorrectable_count[31:24])
  );

  // endpoint
  phu_endpoint u_endpoint (
    .clk                     (clk),
    .rst_n                   (reset_top),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[44:40]),
    .scan_out                (scan_out[44:40]),
    .rec0_slice_valid       (slice_rec_valid[0]),
    .rec0_slice_data        (slice_rec_data[379:0]),
    .rec0_slice_credit      (slice_rec_credit[0]),
    .cmt0_slice_valid       (slice_cmt_valid[0]),
    .cmt0_slice_data        (slice_cmt_data[48:0]),
    .cmt0_slice_credit      (slice_cmt_credit[0]),
    .rec1_slice_valid       (slice_rec_valid[1]),
    .rec1_slice_data        (slice_rec_data[759:380]),
    .rec1_slice_credit      (slice_rec_credit[1]),
    .cmt1_slice_valid       (slice_cmt_valid[1]),
    .cmt1_slice_data        (slice_cmt_data[97:49]),
    .cmt1_slice_credit      (slice_cmt_credit[1]),
    .rec2_slice_valid       (slice_rec_valid[2]),
    .rec2_slice_data        (slice_rec_data[1139:760]),
    .rec2_slice_credit      (slice_rec_credit[2]),
    .cmt2_slice_valid       (slice_cmt_valid[2]),
    .cmt2_slice_data        (slice_cmt_data[146:98]),
    .cmt2_slice_credit      (slice_cmt_credit[2]),
    .rec3_slice_valid       (slice_rec_valid[3]),
    .rec3_slice_data        (slice_rec_data[1519:1140]),
    .rec3_slice_credit      (slice_rec_credit[3]),
    .cmt3_slice_valid       (slice_cmt_valid[3]),
    .cmt3_slice_data        (slice_cmt_data[195:147]),
    .cmt3_slice_credit      (slice_cmt_credit[3]),
    .rec0_valid             (rec0_valid),
    .rec0_data              (rec0_data),
    .rec0_credit            (rec0_credit),
    .cmt0_valid             (cmt0_valid),
    .cmt0_ready             (cmt0_ready),
    .cmt0_data              (cmt0_data),
    .rec1_valid             (rec1_valid),
    .rec1_data              (rec1_data),
    .rec1_credit            (rec1_credit),
    .cmt1_valid             (cmt1_valid),
    .cmt1_ready             (cmt1_ready),
    .cmt1_data              (cmt1_data),
    .rec2_valid             (rec2_valid),
    .rec2_data              (rec2_data),
    .rec2_credit            (rec2_credit),
    .cmt2_valid             (cmt2_valid),
    .cmt2_ready             (cmt2_ready),
    .cmt2_data              (cmt2_data),
    .rec3_valid             (rec3_valid),
    .rec3_data              (rec3_data),
    .rec3_credit            (rec3_credit),
    .cmt3_valid             (cmt3_valid),
    .cmt3_ready             (cmt3_ready),
    .cmt3_data              (cmt3_data),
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

  // suspend steering
  phu_suspend_steering u_suspend_steering (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_early_n    (reset_top),
    .scan_en          (scan_en),
    .cfg_slice_enable (cfg_slice_enable),
    .sus_valid        ({sus3_valid, sus2_valid, sus1_valid, sus0_valid}),
    .sus_ready        ({sus3_ready, sus2_ready, sus1_ready, sus0_ready}),
    .sus_data         ({sus3_data, sus2_data, sus1_data, sus0_data}),
    .slice_valid      (slice_sus_valid),
    .slice_data       (slice_sus_data),
    .slice_port       (slice_sus_port),
    .slice_credit     (slice_sus_credit)
  );

  // resume port 0
  phu_resume_port u_resume_port0 (
    .clk            (clk),
    .reset_n        (reset_n[0]),
    .scan_en        (scan_en),
    .home_valid     (slice_rsm_valid[0] && !slice_rsm_port[0]),
    .partner_valid  (slice_rsm_valid[1] && slice_rsm_port[1]),
    .home_data      ({slice_rsm_error[0], slice_rsm_data[463:0]}),
    .partner_data   ({slice_rsm_error[1], slice_rsm_data[927:464]}),
    .home_credit    (home_credit[0]),
    .partner_credit (partner_credit[0]),
    .rsm_valid      (rsm0_valid),
    .rsm_ready      (rsm0_ready),
    .rsm_data       (rsm0_data),
    .rsm_error      (rsm0_error)
  );

  // resume port 1
  phu_resume_port u_resume_port1 (
    .clk            (clk),
    .reset_n        (reset_n[1]),
    .scan_en        (scan_en),
    .home_valid     (slice_rsm_valid[1] && !slice_rsm_port[1]),
    .partner_valid  (slice_rsm_valid[0] && slice_rsm_port[0]),
    .home_data      ({slice_rsm_error[1], slice_rsm_data[927:464]}),
    .partner_data   ({slice_rsm_error[0], slice_rsm_data[463:0]}),
    .home_credit    (home_credit[1]),
    .partner_credit (partner_credit[1]),
    .rsm_valid      (rsm1_valid),
    .rsm_ready      (rsm1_ready),
    .rsm_data       (rsm1_data),
    .rsm_error      (rsm1_error)
  );

  // resume port 2
  phu_resume_port u_resume_port2 (
    .clk            (clk),
    .reset_n        (reset_n[2]),
    .scan_en        (scan_en),
    .home_valid     (slice_rsm_valid[2] && !slice_rsm_port[2]),
    .partner_valid  (slice_rsm_valid[3] && slice_rsm_port[3]),
    .home_data      ({slice_rsm_error[2], slice_rsm_data[1391:928]}),
    .partner_data   ({slice_rsm_error[3], slice_rsm_data[1855:1392]}),
    .home_credit    (home_credit[2]),
    .partner_credit (partner_credit[2]),
    .rsm_valid      (rsm2_valid),
    .rsm_ready      (rsm2_ready),
    .rsm_data       (rsm2_data),
    .rsm_error      (rsm2_error)
  );

  // resume port 3
  phu_resume_port u_resume_port3 (
    .clk            (clk),
    .reset_n        (reset_n[3]),
    .scan_en        (scan_en),
    .home_valid     (slice_rsm_valid[3] && !slice_rsm_port[3]),
    .partner_valid  (slice_rsm_valid[2] && slice_rsm_port[2]),
    .home_data      ({slice_rsm_error[3], slice_rsm_data[1855:1392]}),
    .partner_data   ({slice_rsm_error[2], slice_rsm_data[1391:928]}),
    .home_credit    (home_credit[3]),
    .partner_credit (partner_credit[3]),
    .rsm_valid      (rsm3_valid),
    .rsm_ready      (rsm3_ready),
    .rsm_data       (rsm3_data),
    .rsm_error      (rsm3_error)
  );

endmodule
