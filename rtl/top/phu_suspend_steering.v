// Suspend steering: sends each port's suspend to its home slice or to the partner slice.
// A slice serves its home port first while the partner's home slice is enabled. When the
// partner's home slice is disabled, the two ports take turns at the slice instead. A slice is
// used only while it holds a suspend credit, and the slices return credits as pulses.
module phu_suspend_steering (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire [3:0]    cfg_slice_enable,

  // suspend ports
  input  wire [3:0]    sus_valid,
  output wire [3:0]    sus_ready,
  input  wire [1855:0] sus_data,

  // to and from the slices
  output wire [3:0]    slice_valid,
  output wire [1855:0] slice_data,
  output wire [3:0]    slice_port,
  input  wire [3:0]    slice_credit
);

  reg  [3:0]    enable;
  reg  [3:0]    credit_pulse;
  wire [3:0]    held_valid;
  wire [1855:0] held_data;
  wire [3:0]    room;
  wire [3:0]    grant_home;
  wire [3:0]    grant_partner;

  // configuration and credit input registers
  always @(posedge clk) begin
    if (!reset_n) begin
      enable <= 4'hF;
      credit_pulse <= 4'd0;
    end else begin
      enable <= cfg_slice_enable;
      credit_pulse <= slice_credit;
    end
  end

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      localparam integer PARTNER = p ^ 1;

      phu_suspend_port u_port (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .port_open  (cfg_slice_enable[p] || cfg_slice_enable[PARTNER]),
        .sus_valid  (sus_valid[p]),
        .sus_ready  (sus_ready[p]),
        .sus_data   (sus_data[464*p +: 464]),
        .held_valid (held_valid[p]),
        .held_data  (held_data[464*p +: 464]),
        .sent       (grant_home[p] || grant_partner[PARTNER])
      );
    end
  endgenerate

  // slice choice
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      localparam integer PARTNER = s ^ 1;

      reg  [2:0] credit;
      reg        partner_turn;
      wire       home_request;
      wire       partner_request;

      assign room[s] = credit != 3'd0;
      assign home_request = held_valid[s] && enable[s] && room[s];
      assign partner_request = held_valid[PARTNER] && enable[s] && room[s] && !(enable[PARTNER] && room[PARTNER]);

      // home priority, or turns while the partner port has no enabled home
      assign grant_home[s] = home_request && (enable[PARTNER] || !partner_request || !partner_turn);
      assign grant_partner[s] = partner_request && !(home_request && (enable[PARTNER] || !partner_turn));

      assign slice_valid[s] = grant_home[s] || grant_partner[s];
      assign slice_port[s] = grant_partner[s];
      assign slice_data[464*s +: 464] = grant_partner[s] ? held_data[464*PARTNER +: 464] : held_data[464*s +: 464];

      always @(posedge clk) begin
        if (!reset_n) begin
          credit <= 3'd4;
          partner_turn <= 1'b0;
        end else begin
          credit <= credit - {2'd0, slice_valid[s]} + {2'd0, credit_pulse[s]};
          if (grant_home[s])
            partner_turn <= 1'b1;
          else if (grant_partner[s])
            partner_turn <= 1'b0;
        end
      end
    end
  endgenerate

endmodule
