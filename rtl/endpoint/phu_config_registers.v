// Configuration registers: decodes configuration packets and holds the unit's settings.
// A write passes a decode register, the configuration register and an output register, and the
// receiving partition registers it once more, so it takes effect from the fifth edge after the
// commit port accepted the packet. The record credit loads take the same number of stages, and
// the record packers hold the last of them, beside their credit counts.
// Where several ports write one register in a cycle, the lowest port wins.
module phu_config_registers (
  input  wire         clk,
  input  wire         reset_n,

  // configuration packets from the commit ports
  input  wire [3:0]   config_valid,
  input  wire [3:0]   config_read,
  input  wire [39:0]  config_address,
  input  wire [87:0]  config_data,

  // register reads for the record ports
  output wire [127:0] read_value,

  // stale commits from the decoder
  input  wire [3:0]   stale_drop,

  // record credit loads
  output reg  [3:0]   credit_load,
  output reg  [31:0]  credit_value,

  // to and from the slices and the top
  output reg  [3:0]   cfg_slice_enable,
  output reg  [3:0]   cfg_inject_valid,
  output reg  [2:0]   cfg_inject_word,
  output reg  [6:0]   cfg_inject_first,
  output reg  [6:0]   cfg_inject_second,
  output reg          cfg_inject_double,
  input  wire [31:0]  cfg_drop_count,
  input  wire [31:0]  cfg_corrected_count,
  input  wire [31:0]  cfg_uncorrectable_count
);

  localparam [9:0] SLICE_ENABLE = 10'h000;
  localparam [9:0] RECORD_CREDITS = 10'h004;
  localparam [9:0] ECC_INJECT = 10'h008;
  localparam [9:0] DROP_COUNT = 10'h010;
  localparam [9:0] ECC_CORRECTED = 10'h014;
  localparam [9:0] ECC_UNCORRECTABLE = 10'h018;
  localparam [9:0] STALE_COMMITS = 10'h01C;

  reg         enable_hit;
  reg  [3:0]  enable_data;
  reg  [3:0]  credit_hit;
  reg  [31:0] credit_data;
  reg         inject_hit;
  reg  [21:0] inject_data;
  integer     p;
  integer     q;

  // write decode, lowest port last so that it wins
  always @* begin
    enable_hit = 1'b0;
    enable_data = 4'd0;
    credit_hit = 4'd0;
    credit_data = 32'd0;
    inject_hit = 1'b0;
    inject_data = 22'd0;
    for (p = 3; p >= 0; p = p - 1) begin
      if (config_valid[p] && !config_read[p]) begin
        if (config_address[10*p +: 10] == SLICE_ENABLE) begin
          enable_hit = 1'b1;
          enable_data = config_data[22*p +: 4];
        end
        for (q = 0; q < 4; q = q + 1) begin
          if (config_address[10*p +: 10] == RECORD_CREDITS + q[9:0]) begin
            credit_hit[q] = 1'b1;
            credit_data[8*q +: 8] = config_data[22*p +: 8];
          end
        end
        if (config_address[10*p +: 10] == ECC_INJECT) begin
          inject_hit = 1'b1;
          inject_data = config_data[22*p +: 22];
        end
      end
    end
  end

  // decode registers
  reg         enable_write;
  reg  [3:0]  enable_write_data;
  reg  [3:0]  credit_write;
  reg  [31:0] credit_write_data;
  reg         inject_write;
  reg  [21:0] inject_write_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      enable_write <= 1'b0;
      credit_write <= 4'd0;
      inject_write <= 1'b0;
    end else begin
      enable_write <= enable_hit;
      credit_write <= credit_hit;
      inject_write <= inject_hit;
    end
  end

  always @(posedge clk) begin
    enable_write_data <= enable_data;
    credit_write_data <= credit_data;
    inject_write_data <= inject_data;
  end

  // configuration registers
  reg  [3:0]  slice_enable;
  reg  [3:0]  inject_mask;
  reg  [17:0] inject_fields;
  wire [3:0]  slice_enable_next;

  assign slice_enable_next = !reset_n ? 4'hF : (enable_write ? enable_write_data : slice_enable);

  always @(posedge clk)
    slice_enable <= slice_enable_next;

  always @(posedge clk) begin
    if (!reset_n)
      inject_mask <= 4'd0;
    else
      inject_mask <= inject_write ? inject_write_data[3:0] : 4'd0;
  end

  always @(posedge clk) begin
    if (inject_write)
      inject_fields <= inject_write_data[21:4];
  end

  // output registers
  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_slice_enable <= 4'hF;
      cfg_inject_valid <= 4'd0;
      credit_load <= 4'd0;
    end else begin
      cfg_slice_enable <= slice_enable;
      cfg_inject_valid <= inject_mask;
      credit_load <= credit_write;
    end
  end

  always @(posedge clk) begin
    credit_value <= credit_write_data;
    if (inject_mask != 4'd0) begin
      cfg_inject_word <= inject_fields[2:0];
      cfg_inject_first <= inject_fields[9:3];
      cfg_inject_second <= inject_fields[16:10];
      cfg_inject_double <= inject_fields[17];
    end
  end

  // status counters
  reg  [31:0] drop_count;
  reg  [31:0] corrected_count;
  reg  [31:0] uncorrectable_count;
  reg  [3:0]  stale_pulse;
  reg  [7:0]  stale_count;
  wire [2:0]  stale_sum;
  wire [8:0]  stale_total;
  wire [7:0]  stale_count_next;

  assign stale_sum = {2'd0, stale_pulse[0]} + {2'd0, stale_pulse[1]} + {2'd0, stale_pulse[2]} + {2'd0, stale_pulse[3]};
  assign stale_total = {1'b0, stale_count} + {6'd0, stale_sum};
  assign stale_count_next = !reset_n ? 8'd0 : (stale_total[8] ? 8'hFF : stale_total[7:0]);

  always @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= 32'd0;
      corrected_count <= 32'd0;
      uncorrectable_count <= 32'd0;
      stale_pulse <= 4'd0;
    end else begin
      drop_count <= cfg_drop_count;
      corrected_count <= cfg_corrected_count;
      uncorrectable_count <= cfg_uncorrectable_count;
      stale_pulse <= stale_drop;
    end
  end

  always @(posedge clk)
    stale_count <= stale_count_next;

  // Register reads. Each record port takes its reply value from a register, loaded once in the
  // cycle after the commit port accepted the read, so a reply that waits for a record credit keeps
  // the value that it read. We load SLICE_ENABLE and STALE_COMMITS as they stand after that edge.
  // The slices' counts reach the reply one cycle after they reach their input registers.
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_read
      wire [9:0] address = config_address[10*r +: 10];
      wire       read_load = config_valid[r] && config_read[r];
      reg  [7:0] value;
      reg  [7:0] value_held;

      always @* begin
        case (address)
          SLICE_ENABLE:          value = {4'd0, slice_enable_next};
          DROP_COUNT:            value = drop_count[7:0];
          DROP_COUNT + 10'd1:    value = drop_count[15:8];
          DROP_COUNT + 10'd2:    value = drop_count[23:16];
          DROP_COUNT + 10'd3:    value = drop_count[31:24];
          ECC_CORRECTED:         value = corrected_count[7:0];
          ECC_CORRECTED + 10'd1: value = corrected_count[15:8];
          ECC_CORRECTED + 10'd2: value = corrected_count[23:16];
          ECC_CORRECTED + 10'd3: value = corrected_count[31:24];
          ECC_UNCORRECTABLE:     value = uncorrectable_count[7:0];
          ECC_UNCORRECTABLE + 10'd1: value = uncorrectable_count[15:8];
          ECC_UNCORRECTABLE + 10'd2: value = uncorrectable_count[23:16];
          ECC_UNCORRECTABLE + 10'd3: value = uncorrectable_count[31:24];
          STALE_COMMITS:         value = stale_count_next;
          default:               value = 8'd0;
        endcase
      end

      always @(posedge clk)
        if (read_load)
          value_held <= value;

      assign read_value[32*r +: 32] = {24'd0, value_held};
    end
  endgenerate

endmodule
