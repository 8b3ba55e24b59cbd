// Suspend port: a port register and a skid register behind a registered ready.
// The steering reads only the port register, so the path into the slice has no queue mux.
module phu_suspend_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         reset_early_n,
  input  wire         scan_en,
  input  wire         port_open,

  // suspend port
  input  wire         sus_valid,
  output reg          sus_ready,
  input  wire [463:0] sus_data,

  // to the steering
  output wire         held_valid_next,
  output reg  [463:0] held_data,
  input  wire         sent
);

  reg          held_valid;
  reg          skid_valid;
  reg  [463:0] skid_data;
  wire         accept;
  wire         held_free;
  wire         held_load;
  wire         skid_load;
  wire         skid_valid_next;
  wire         held_clk;
  wire         skid_clk;

  assign accept = sus_valid && sus_ready;
  assign held_free = !held_valid || sent;
  assign held_load = held_free && (skid_valid || accept);
  assign skid_load = !held_free && accept;
  assign skid_valid_next = skid_load || (skid_valid && !held_free);

  // The steering decides from the next state, so the port register's
  // valid is given out ahead of the register as well.
  assign held_valid_next = reset_n && (held_load || (held_valid && !sent));

  // control
  always @(posedge clk)
    held_valid <= held_valid_next;

  // The ready closes from the early reset, one stage ahead of the logic behind the port, so no
  // lane is taken in a cycle in which that logic is in reset.
  always @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      sus_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      sus_ready <= !skid_valid_next && port_open && reset_early_n;
    end
  end

  // port register
  phu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk)
    held_data <= skid_valid ? skid_data : sus_data;

  // skid register
  phu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk)
    skid_data <= sus_data;

endmodule
