// ===========================================================================
// bank_alu.sv
// Read-modify-write datapath of one bank
// ===========================================================================

module bank_alu (
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  input  logic [63:0] store_value,
  input  logic        write_back,
  input  logic        wide,
  input  logic        active_low,
  input  logic        active_high,
  input  logic        signed_low,
  input  logic        signed_high,
  input  logic        op_replace,
  input  logic        op_add,
  input  logic        op_increment,
  input  logic        op_min,
  input  logic        op_max,
  input  logic        op_and,
  input  logic        op_or,
  input  logic        op_xor,
  input  logic        op_swap,
  output logic [63:0] write_data
);

  // Only old_value is late, coming from the SRAM or the forward. The
  // selects settle from the operation stage during the read, so the sum
  // and the comparison meet only the last two gate levels.

  // ---------------------------------------------------------------------------
  // Operand side
  // ---------------------------------------------------------------------------

  logic [63:0] addend;
  logic [63:0] operand_flipped;
  logic [63:0] logic_if_one;
  logic [63:0] logic_if_zero;

  assign addend = op_increment ? {31'd0, !wide, 31'd0, 1'b1} : operand;
  assign operand_flipped = operand ^ {signed_high, 31'd0, signed_low, 31'd0};
  assign logic_if_one = ({64{op_and}} & operand) | {64{op_or}} | ({64{op_xor}} & ~operand);
  assign logic_if_zero = {64{op_or | op_xor}} & operand;

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  // One adder for both sizes. The spare middle bit carries across the
  // halves for a 64-bit word and stops the carry for a 32-bit one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] sum_spread;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] sum;

  assign sum_spread = {old_value[63:32], wide, old_value[31:0]} + {addend[63:32], 1'b0, addend[31:0]};
  assign sum = {sum_spread[64:33], sum_spread[31:0]};

  // ---------------------------------------------------------------------------
  // Comparisons
  // ---------------------------------------------------------------------------

  logic [63:0] old_flipped;
  logic        less_low;
  logic        less_high;
  logic        equal_high;
  logic        less_wide;
  logic        match_low;
  logic        match_high;
  logic        match_wide;

  assign old_flipped = old_value ^ {signed_high, 31'd0, signed_low, 31'd0};
  assign less_low = old_flipped[31:0] < operand_flipped[31:0];
  assign less_high = old_flipped[63:32] < operand_flipped[63:32];
  assign equal_high = old_value[63:32] == operand[63:32];
  assign less_wide = less_high || (equal_high && less_low);
  assign match_low = old_value[31:0] == compare[31:0];
  assign match_high = old_value[63:32] == compare[63:32];
  assign match_wide = match_low && match_high;

  // ---------------------------------------------------------------------------
  // Result by half
  // ---------------------------------------------------------------------------

  logic [1:0] active;
  logic [1:0] less_half;
  logic [1:0] match_half;

  assign active = {active_high, active_low};
  assign less_half = {less_high, less_low};
  assign match_half = {match_high, match_low};

  for (genvar h = 0; h < 2; h++) begin : halves
    logic        modify;
    logic        use_less_wide;
    logic        use_less_half;
    logic        use_match_wide;
    logic        use_match_half;
    logic        condition;
    logic        true_old;
    logic        true_operand;
    logic        false_old;
    logic        false_operand;
    logic        take_logic;
    logic        take_store;
    logic        take_sum;
    logic [31:0] old_half;
    logic [31:0] operand_half;
    logic [31:0] logic_half;
    logic [31:0] if_true;
    logic [31:0] if_false;

    // Selects from the operation stage
    assign modify = write_back && active[h];
    assign use_less_wide = wide && (op_min || op_max || op_increment);
    assign use_less_half = !wide && (op_min || op_max || op_increment);
    assign use_match_wide = wide && op_swap;
    assign use_match_half = !wide && op_swap;
    assign true_old = write_back && (!active[h] || op_min);
    assign true_operand = modify && (op_replace || op_max || op_swap);
    assign false_old = write_back && (!active[h] || op_max || op_swap);
    assign false_operand = modify && (op_replace || op_min);
    assign take_logic = modify && (op_and || op_or || op_xor);
    assign take_store = !write_back;

    // Late condition: less for min, max and increment, match for swap
    assign condition = (use_less_wide && less_wide)
                     || (use_less_half && less_half[h])
                     || (use_match_wide && match_wide)
                     || (use_match_half && match_half[h]);
    assign take_sum = modify && (op_add || (op_increment && condition));

    assign old_half = old_value[32*h +: 32];
    assign operand_half = operand[32*h +: 32];

    for (genvar i = 0; i < 32; i++) begin : bits
      assign logic_half[i] = old_half[i] ? logic_if_one[32*h+i] : logic_if_zero[32*h+i];
    end

    assign if_true = ({32{true_old}} & old_half)
                   | ({32{true_operand}} & operand_half)
                   | ({32{take_logic}} & logic_half)
                   | ({32{take_store}} & store_value[32*h +: 32]);
    assign if_false = ({32{false_old}} & old_half)
                    | ({32{false_operand}} & operand_half)
                    | ({32{take_logic}} & logic_half)
                    | ({32{take_store}} & store_value[32*h +: 32]);

    assign write_data[32*h +: 32] = ({32{take_sum}} & sum[32*h +: 32]) | (condition ? if_true : if_false);
  end

endmodule
