// Next-time arithmetic of one bank, with its profile SRAM.
// A charge starts with a profile read. In the cycle of the read the packet
// length times the profile's cost is reduced to a carry-save pair, and the next
// stage adds the pair and rounds up to whole ticks. In parallel the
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

  // Increment and decrement written as carry chains of gates, so that
  // synthesis does not share one adder between them behind a late select
  function automatic logic [19:0] step_up(logic [19:0] value);
    logic [19:0] result;
    logic        carry;
    carry = 1'b1;
    for (int i = 0; i < 20; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
    return result;
  endfunction

  function automatic logic [19:0] step_down(logic [19:0] value);
    logic [19:0] result;
    logic        borrow;
    borrow = 1'b1;
    for (int i = 0; i < 20; i++) begin
      result[i] = value[i] ^ borrow;
      borrow = borrow & !value[i];
    end
    return result;
  endfunction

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

  // Stage 1: operands wait for the profile word. Three times the length is
  // added here, so that the multiply after the SRAM needs only a 4:1 select
  // for each 2-bit digit of the cost.
  logic [15:0] length_1;
  logic [17:0] triple_1;
  logic [31:0] reference_1;
  logic        key_only_1;

  always_ff @(posedge clk) begin
    length_1 <= start_length;
    triple_1 <= {1'b0, start_length, 1'b0} + {2'b0, start_length};
    reference_1 <= start_reference;
    key_only_1 <= start_key_only;
  end

  // A reference given as an 18-bit key lies within 2^17 of time32, so it
  // keeps its 18 bits and takes the upper bits of time32, one up or one down
  // where the key lies across a wrap of the low bits.
  logic [18:0] key_offset;
  logic [19:0] time_high_up;
  logic [19:0] time_high_down;
  logic [13:0] reference_high;
  logic [31:0] reference_full;

  assign key_offset = {1'b0, reference_1[17:0]} - {1'b0, time32[17:0]};
  assign time_high_up = step_up(20'(time32[31:18]));
  assign time_high_down = step_down(20'(time32[31:18]));

  always_comb begin
    reference_high = time32[31:18];
    if (!key_offset[17] && key_offset[18]) begin
      reference_high = time_high_up[13:0];
    end else if (key_offset[17] && !key_offset[18]) begin
      reference_high = time_high_down[13:0];
    end
  end

  assign reference_full = key_only_1 ? {reference_high, reference_1[17:0]} : reference_1;

  // Partial products of the 2-bit cost digits and the rounding constant,
  // reduced to a sum and a carry word without carry propagation
  localparam int DIGITS = 8;

  typedef logic [32:0] row_t;

  function automatic row_t digit_row(logic [1:0] digit, logic [15:0] length, logic [17:0] triple, int position);
    logic [17:0] multiple;
    case (digit)
      2'd0: multiple = '0;
      2'd1: multiple = {2'b0, length};
      2'd2: multiple = {1'b0, length, 1'b0};
      default: multiple = triple;
    endcase
    return row_t'(multiple) << (2 * position);
  endfunction

  function automatic row_t carry_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_out(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [15:0] cost;
  logic [11:0] burst;
  row_t        rows [DIGITS+1];
  row_t        level1 [6];
  row_t        level2 [4];
  row_t        level3 [3];
  logic [32:0] product_sum_2;
  logic [32:0] product_carry_2;

  assign cost = profile_read_data[27:12];
  assign burst = profile_read_data[11:0];

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      rows[d] = digit_row(cost[2*d +: 2], length_1, triple_1, d);
    end
    rows[DIGITS] = ROUND_UP;

    for (int g = 0; g < 3; g++) begin
      level1[2*g] = carry_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = carry_out(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level2[2*g] = carry_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry_out(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    level3[0] = carry_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_out(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  // Start time floor: only the low 12 bits wait for the burst, and a borrow
  // takes the upper bits from a decrement made beside the SRAM read.
  logic [12:0] floor_low;
  logic [19:0] time_high_less;
  logic [31:0] floor_2;
  logic [31:0] reference_2;

  assign floor_low = {1'b0, time32[11:0]} - {1'b0, burst};
  assign time_high_less = step_down(time32[31:12]);

  // Stage 2: carry-save product, start time floor
  always_ff @(posedge clk) begin
    product_sum_2 <= carry_sum(level3[0], level3[1], level3[2]);
    product_carry_2 <= carry_out(level3[0], level3[1], level3[2]);
    floor_2 <= {floor_low[12] ? time_high_less : time32[31:12], floor_low[11:0]};
    reference_2 <= reference_full;
  end

  // Stage 3: product rounded up, saturated charge, later of the two start times
  logic [32:0] product_rounded;
  logic [31:0] start_difference;
  logic [14:0] charge_3;
  logic [31:0] base_3;

  assign product_rounded = product_sum_2 + product_carry_2;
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

  // Stage 4: next time, with the charge added to the low 15 bits and the
  // carry selecting an increment of the upper bits
  logic [15:0] next_low;
  logic [19:0] base_high_up;

  assign next_low = {1'b0, base_3[14:0]} + {1'b0, charge_3};
  assign base_high_up = step_up(20'(base_3[31:15]));

  always_ff @(posedge clk) begin
    result_base <= base_3;
    result_next <= {next_low[15] ? base_high_up[16:0] : base_3[31:15], next_low[14:0]};
  end

endmodule
