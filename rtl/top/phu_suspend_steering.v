// Suspend steering: sends each port's suspend to its home slice or to the partner slice.
// A slice serves its home port first while the partner's home slice is enabled. When the
// partner's home slice is disabled, the two ports take turns at the slice instead. A slice is
// used only while it holds a suspend credit, and the slices return credits as pulses.
// The grants are worked out a cycle early from the next state of the port registers, credits
// and turns, and held in registers, so the 464-bit data mux is selected straight from flops.
module phu_suspend_steering (
  input  wire          clk,
  input  wire [3:0]    reset_n,
  input  wire          reset_early_n,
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
  reg  [3:0]    grant_home;
  reg  [3:0]    grant_partner;
  wire [3:0]    enable_next;
  wire [3:0]    credit_pulse_next;
  wire [3:0]    held_valid_next;
  wire [1855:0] held_data;
  wire [3:0]    room_next;
  wire [3:0]    grant_home_next;
  wire [3:0]    grant_partner_next;

  // configuration and credit input registers
  assign enable_next = ~reset_n | cfg_slice_enable;
  assign credit_pulse_next = reset_n & slice_credit;

  always @(posedge clk) begin
    enable <= enable_next;
    credit_pulse <= credit_pulse_next;
  end

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      localparam integer PARTNER = p ^ 1;

      phu_suspend_port u_port (
        .clk             (clk),
        .reset_n         (reset_n[p]),
        .reset_early_n   (reset_early_n),
        .scan_en         (scan_en),
        .port_open       (cfg_slice_enable[p] || cfg_slice_enable[PARTNER]),
        .sus_valid       (sus_valid[p]),
        .sus_ready       (sus_ready[p]),
        .sus_data        (sus_data[464*p +: 464]),
        .held_valid_next (held_valid_next[p]),
        .held_data       (held_data[464*p +: 464]),
        .sent            (grant_home[p] || grant_partner[PARTNER])
      );
    end
  endgenerate

  // slice choice
  localparam integer COPIES = 16;
  localparam integer COPY_WIDTH = 464 / COPIES;

  genvar s;
  genvar c;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      localparam integer PARTNER = s ^ 1;

      reg  [2:0] credit;
      reg        partner_turn;
      wire [2:0] credit_next;
      wire       partner_turn_next;
      wire       home_request;
      wire       partner_request;

      assign credit_next = reset_n[s] ? credit - {2'd0, grant_home[s] || grant_partner[s]} + {2'd0, credit_pulse[s]} : 3'd4;
      assign partner_turn_next = reset_n[s] && (grant_home[s] || (partner_turn && !grant_partner[s]));

      always @(posedge clk) begin
        credit <= credit_next;
        partner_turn <= partner_turn_next;
      end

      // Home priority, or turns while the partner port has no enabled home. A port whose two
      // slices are both disabled has stopped accepting, and the lanes that it still holds go home.
      assign room_next[s] = credit_next != 3'd0;
      assign home_request = held_valid_next[s] && (enable_next[s] || !enable_next[PARTNER]) && room_next[s];
      assign partner_request = held_valid_next[PARTNER] && enable_next[s] && room_next[s] &&
                               !(enable_next[PARTNER] && room_next[PARTNER]);
      assign grant_home_next[s] = home_request && (enable_next[PARTNER] || !partner_request || !partner_turn_next);
      assign grant_partner_next[s] = partner_request && !(home_request && (enable_next[PARTNER] || !partner_turn_next));

      always @(posedge clk) begin
        grant_home[s] <= grant_home_next[s];
        grant_partner[s] <= grant_partner_next[s];
      end

      // The slice's valid and port pins have registers of their own, apart from the grants
      // that the credit count and the turns follow.
      (* keep = "true" *) reg pin_valid;
      (* keep = "true" *) reg pin_port;

      always @(posedge clk) begin
        pin_valid <= grant_home_next[s] || grant_partner_next[s];
        pin_port <= grant_partner_next[s];
      end

      assign slice_valid[s] = pin_valid;
      assign slice_port[s] = pin_port;

      // Data mux. The partner grant is registered again in several equal copies, each of
      // which selects one group of the data bits, so that no register drives all 464 muxes
      // and each copy is placed beside its group. The keep attribute stops synthesis from
      // joining the copies.
      for (c = 0; c < COPIES; c = c + 1) begin : g_copy
        (* keep = "true" *) reg select_partner;

        always @(posedge clk)
          select_partner <= grant_partner_next[s];

        assign slice_data[464*s + COPY_WIDTH*c +: COPY_WIDTH] = select_partner ?
          held_data[464*PARTNER + COPY_WIDTH*c +: COPY_WIDTH] : held_data[464*s + COPY_WIDTH*c +: COPY_WIDTH];
      end
    end
  endgenerate

endmodule
