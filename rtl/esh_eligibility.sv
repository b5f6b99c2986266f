// Next-time arithmetic of one bank, with its profile SRAM.
// A charge starts with a profile read, multiplies the packet length by the
// profile's cost in two stages and rounds it up to whole ticks. In parallel the
// start time is the later of the reference time and time32 - burst, and the
// result is start plus charge on 32 bits. Results appear four cycles after start.
module esh_eligibility (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] time32,
  output logic        sweep_done,

  // Profile access, in the start cycle
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [27:0] access_write_data,
  output logic [27:0] profile_read_data,

  // Charge operands, in the start cycle
  input  logic [15:0] start_length,
  input  logic [31:0] start_reference,
  input  logic        start_key_only,

  // Results
  output logic [31:0] result_base,
  output logic [31:0] result_next
);

  localparam logic [32:0] ROUND_UP = 33'd4095;
  localparam logic [14:0] CHARGE_LIMIT = 15'h7fff;

  // Profile SRAM sweep after reset
  logic       sweeping;
  logic [5:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 6'd63) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [27:0] ram_write_data;

  assign ram_enable = sweeping || access_enable;
  assign ram_write = sweeping || access_write;
  assign ram_address = sweeping ? sweep_address : access_address;
  assign ram_write_data = sweeping ? '0 : access_write_data;

  esh_ram_sp_64x28 u_profiles (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (profile_read_data)
  );

  // Stage 1: operands wait for the profile word
  logic [15:0] length_1;
  logic [31:0] reference_1;
  logic        key_only_1;

  always_ff @(posedge clk) begin
    length_1 <= start_length;
    reference_1 <= start_reference;
    key_only_1 <= start_key_only;
  end

  // A reference given as an 18-bit key lies within 2^17 of time32
  logic [17:0] key_offset;
  logic [31:0] reference_full;

  assign key_offset = reference_1[17:0] - time32[17:0];
  assign reference_full = key_only_1 ? time32 + {{14{key_offset[17]}}, key_offset} : reference_1;

  // Stage 2: two 16 x 8 partial products, start time floor
  logic [15:0] cost;
  logic [11:0] burst;
  logic [23:0] product_low_2;
  logic [23:0] product_high_2;
  logic [31:0] floor_2;
  logic [31:0] reference_2;

  assign cost = profile_read_data[27:12];
  assign burst = profile_read_data[11:0];

  always_ff @(posedge clk) begin
    product_low_2 <= length_1 * cost[7:0];
    product_high_2 <= length_1 * cost[15:8];
    floor_2 <= time32 - {20'd0, burst};
    reference_2 <= reference_full;
  end

  // Stage 3: product sum rounded up, saturated charge, later of the two start times
  logic [32:0] product_rounded;
  logic [31:0] start_difference;
  logic [14:0] charge_3;
  logic [31:0] base_3;

  assign product_rounded = {9'd0, product_low_2} + {1'b0, product_high_2, 8'd0} + ROUND_UP;
  assign start_difference = reference_2 - floor_2;

  always_ff @(posedge clk) begin
    if (product_rounded[32:27] != '0) begin
      charge_3 <= CHARGE_LIMIT;
    end else begin
      charge_3 <= product_rounded[26:12];
    end
    if (start_difference[31]) begin
      base_3 <= floor_2;
    end else begin
      base_3 <= reference_2;
    end
  end

  // Stage 4: next time
  always_ff @(posedge clk) begin
    result_base <= base_3;
    result_next <= base_3 + {17'd0, charge_3};
  end

endmodule
