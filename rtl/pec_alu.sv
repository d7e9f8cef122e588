// Single-cycle RV32I and Zbb integer unit of the engine.
module pec_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  // MODES
  input  logic        subtract,          // also set for every compare
  input  logic        compare_unsigned,
  input  logic        invert_b,          // andn, orn, xnor (low for compares)
  input  logic        shift_left,
  input  logic        shift_arith,
  input  logic        rotate,
  input  logic        count_leading,     // clz
  input  logic        count_all,         // cpop
  input  logic        extend_half,
  input  logic        extend_signed,
  input  logic        take_max,

  // RESULT SELECT, ONE-HOT
  input  logic        select_sum,
  input  logic        select_less,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_shift,
  input  logic        select_count,
  input  logic        select_minmax,
  input  logic        select_extend,
  input  logic        select_orc,
  input  logic        select_rev8,

  output logic [31:0] result,
  output logic [31:0] sum,               // adder output, also the memory address
  output logic        equal,
  output logic        less
);

  function automatic logic [31:0] reverse(input logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      reverse[i] = value[31 - i];
    end
  endfunction

  // ADDER AND COMPARE
  logic [31:0] adder_b;
  logic        carry;
  logic        less_signed;

  assign adder_b = operand_b ^ {32{subtract}};
  assign {carry, sum} = {1'b0, operand_a} + {1'b0, adder_b} + {32'd0, subtract};
  assign less_signed = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : sum[31];
  assign less = compare_unsigned ? ~carry : less_signed;

  // LOGIC
  logic [31:0] logic_b;
  logic [31:0] and_result;
  logic [31:0] or_result;
  logic [31:0] xor_result;

  assign logic_b = operand_b ^ {32{invert_b}};
  assign and_result = operand_a & logic_b;
  assign or_result = operand_a | logic_b;
  assign xor_result = operand_a ^ logic_b;
  assign equal = ~|xor_result;

  // SHIFT AND ROTATE
  // Left shifts and rotates run through the right rotator on bit-reversed
  // data, so a single five-level rotator serves all five operations.
  logic [4:0]  amount;
  logic [31:0] shift_in;
  logic [31:0] rotated;
  logic [31:0] keep_mask;
  logic        fill;
  logic [31:0] shifted;
  logic [31:0] shift_result;

  assign amount = operand_b[4:0];
  assign shift_in = shift_left ? reverse(operand_a) : operand_a;

  always_comb begin
    rotated = shift_in;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        rotated = (rotated >> (1 << k)) | (rotated << (32 - (1 << k)));
      end
    end
  end

  assign keep_mask = 32'hFFFF_FFFF >> amount;
  assign fill = shift_arith & operand_a[31];
  assign shifted = rotate ? rotated : ((rotated & keep_mask) | ({32{fill}} & ~keep_mask));
  assign shift_result = shift_left ? reverse(shifted) : shifted;

  // BIT COUNT
  // clz counts the trailing zeros of the reversed word, and ctz is the
  // population of the mask below the lowest set bit.
  logic [31:0] count_in;
  logic [31:0] seen;
  logic [31:0] population_in;
  logic [1:0]  count_2 [16];
  logic [2:0]  count_4 [8];
  logic [3:0]  count_8 [4];
  logic [4:0]  count_16 [2];
  logic [5:0]  count;

  assign count_in = count_leading ? reverse(operand_a) : operand_a;

  always_comb begin
    seen = count_in;
    for (int k = 0; k < 5; k++) begin
      seen = seen | (seen << (1 << k));
    end
  end

  assign population_in = count_all ? operand_a : ~seen;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_2[i] = {1'b0, population_in[2 * i]} + {1'b0, population_in[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      count_4[i] = {1'b0, count_2[2 * i]} + {1'b0, count_2[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      count_8[i] = {1'b0, count_4[2 * i]} + {1'b0, count_4[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = {1'b0, count_8[2 * i]} + {1'b0, count_8[2 * i + 1]};
    end
    count = {1'b0, count_16[0]} + {1'b0, count_16[1]};
  end

  // MIN AND MAX
  logic [31:0] minmax_result;

  assign minmax_result = (less ^ take_max) ? operand_a : operand_b;

  // BYTE OPERATIONS
  logic        extend_bit;
  logic [31:0] extend_result;
  logic [31:0] orc_result;
  logic [31:0] rev8_result;

  assign extend_bit = extend_signed & (extend_half ? operand_a[15] : operand_a[7]);
  assign extend_result[7:0] = operand_a[7:0];
  assign extend_result[15:8] = extend_half ? operand_a[15:8] : {8{extend_bit}};
  assign extend_result[31:16] = {16{extend_bit}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      orc_result[8 * i +: 8] = {8{|operand_a[8 * i +: 8]}};
      rev8_result[8 * i +: 8] = operand_a[8 * (3 - i) +: 8];
    end
  end

  // RESULT
  assign result = ({32{select_sum}} & sum)
                | ({32{select_less}} & {31'd0, less})
                | ({32{select_and}} & and_result)
                | ({32{select_or}} & or_result)
                | ({32{select_xor}} & xor_result)
                | ({32{select_shift}} & shift_result)
                | ({32{select_count}} & {26'd0, count})
                | ({32{select_minmax}} & minmax_result)
                | ({32{select_extend}} & extend_result)
                | ({32{select_orc}} & orc_result)
                | ({32{select_rev8}} & rev8_result);

endmodule
