// Resume port: the queues of the home slice and the partner slice for one port.
// The two queues take turns into the port register while both hold resumes, and each pop
// returns a credit pulse to the slice that fed the queue.
module phu_resume_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // from the slices, error flag above the data
  input  wire         home_valid,
  input  wire         partner_valid,
  input  wire [464:0] home_data,
  input  wire [464:0] partner_data,
  output reg          home_credit,
  output reg          partner_credit,

  // resume port
  output reg          rsm_valid,
  input  wire         rsm_ready,
  output reg  [463:0] rsm_data,
  output reg          rsm_error
);

  wire         home_not_empty;
  wire         partner_not_empty;
  wire [464:0] home_head;
  wire [464:0] partner_head;
  reg          partner_turn;
  wire         pick_partner;
  wire         pick_home;
  wire         port_free;
  wire         load;
  wire         pop_home;
  wire         pop_partner;
  wire         port_clk;

  phu_resume_queue u_home_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (home_valid),
    .push_data (home_data),
    .pop       (pop_home),
    .not_empty (home_not_empty),
    .head_data (home_head)
  );

  phu_resume_queue u_partner_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (partner_valid),
    .push_data (partner_data),
    .pop       (pop_partner),
    .not_empty (partner_not_empty),
    .head_data (partner_head)
  );

  // Queue choice. The choice comes from registered flags alone, so the late ready input
  // passes through one gate to each pop.
  assign pick_partner = partner_not_empty && (!home_not_empty || partner_turn);
  assign pick_home = home_not_empty && !pick_partner;
  assign port_free = !rsm_valid || rsm_ready;
  assign pop_home = port_free && pick_home;
  assign pop_partner = port_free && pick_partner;
  assign load = pop_home || pop_partner;

  always @(posedge clk) begin
    if (!reset_n) begin
      partner_turn <= 1'b0;
      rsm_valid <= 1'b0;
      home_credit <= 1'b0;
      partner_credit <= 1'b0;
      rsm_error <= 1'b0;
    end else begin
      if (pop_home)
        partner_turn <= 1'b1;
      else if (pop_partner)
        partner_turn <= 1'b0;
      rsm_valid <= load || !port_free;
      home_credit <= pop_home;
      partner_credit <= pop_partner;
      if (load)
        rsm_error <= pick_partner ? partner_head[464] : home_head[464];
    end
  end

  // port register
  phu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    rsm_data <= pick_partner ? partner_head[463:0] : home_head[463:0];
  end

endmodule
