module cirt_wide_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic [3:0]         issue_tag,
  input  logic signed [32:0] multiplicand,
  input  logic signed [31:0] multiplier,
  input  logic signed [47:0] addend,
  output logic               result_valid,
  output logic [3:0]         result_tag,
  output logic signed [65:0] product
);

  // operand registers
  logic               operand_valid;
  logic [3:0]         operand_tag;
  logic signed [32:0] operand_a;
  logic signed [31:0] operand_b;
  logic signed [47:0] operand_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_tag <= issue_tag;
      operand_a <= multiplicand;
      operand_b <= multiplier;
      operand_c <= addend;
    end
  end

  // radix-4 booth partial products
  // each row and the addend keep their width with the sign bit inverted, and one
  // constant row carries the removed sign extensions and the +1 of every negated row
  localparam logic [65:0] SIGN_CONSTANT = 66'h3_5554_d556_0000_0000;

  logic [65:0] rows [17];
  logic [65:0] correction;
  logic [32:0] operand_b_extended;

  assign operand_b_extended = {operand_b, 1'b0};

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int digit = 0; digit < 16; digit++) begin
      logic [2:0]  triplet;
      logic        select_one;
      logic        select_two;
      logic        negate;
      logic [33:0] chosen;
      triplet = operand_b_extended[2 * digit +: 3];
      select_one = triplet[1] ^ triplet[0];
      select_two = (triplet == 3'b011) || (triplet == 3'b100);
      negate = triplet[2] && !(triplet[1] && triplet[0]);
      chosen = '0;
      if (select_one) begin
        chosen = {operand_a[32], operand_a};
      end
      if (select_two) begin
        chosen = {operand_a, 1'b0};
      end
      if (negate) begin
        chosen = ~chosen;
      end
      rows[digit] = {32'd0, !chosen[33], chosen[32:0]} << (2 * digit);
      correction[2 * digit] = negate;
    end
    rows[16] = correction;
  end

  logic [65:0] addend_row;

  assign addend_row = {18'd0, !operand_c[47], operand_c[46:0]};

  // carry-save tree, 18 rows to 2 in six levels
  logic [65:0] tree_input [18];

  always_comb begin
    for (int row = 0; row < 17; row++) begin
      tree_input[row] = rows[row];
    end
    tree_input[17] = addend_row;
  end

  logic [65:0] level1 [12];
  logic [65:0] level2 [8];
  logic [65:0] level3 [6];
  logic [65:0] level4 [4];
  logic [65:0] level5 [3];
  logic [65:0] level6 [2];

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level1[2 * group] = tree_input[3 * group] ^ tree_input[3 * group + 1] ^ tree_input[3 * group + 2];
      level1[2 * group + 1] = ((tree_input[3 * group] & tree_input[3 * group + 1]) | (tree_input[3 * group] & tree_input[3 * group + 2]) | (tree_input[3 * group + 1] & tree_input[3 * group + 2])) << 1;
    end

    for (int group = 0; group < 4; group++) begin
      level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
      level2[2 * group + 1] = ((level1[3 * group] & level1[3 * group + 1]) | (level1[3 * group] & level1[3 * group + 2]) | (level1[3 * group + 1] & level1[3 * group + 2])) << 1;
    end

    for (int group = 0; group < 2; group++) begin
      level3[2 * group] = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
      level3[2 * group + 1] = ((level2[3 * group] & level2[3 * group + 1]) | (level2[3 * group] & level2[3 * group + 2]) | (level2[3 * group + 1] & level2[3 * group + 2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
      level4[2 * group + 1] = ((level3[3 * group] & level3[3 * group + 1]) | (level3[3 * group] & level3[3 * group + 2]) | (level3[3 * group + 1] & level3[3 * group + 2])) << 1;
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // sum and carry registers
  logic        tree_valid;
  logic [3:0]  tree_tag;
  logic [65:0] tree_sum;
  logic [65:0] tree_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      tree_tag <= operand_tag;
      tree_sum <= level6[0];
      tree_carry <= level6[1];
    end
  end

  // final carry-propagate add
  // The upper half is added for both carries and selected by the lower half's carry, because mapping
  // turned the plain 66-bit add into a carry chain that missed the period once placed.
  logic [33:0] low_sum;
  logic [32:0] high_sum_carry0;
  logic [32:0] high_sum_carry1;

  assign low_sum = {1'b0, tree_sum[32:0]} + {1'b0, tree_carry[32:0]};
  assign high_sum_carry0 = tree_sum[65:33] + tree_carry[65:33];
  assign high_sum_carry1 = tree_sum[65:33] + tree_carry[65:33] + 33'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      result_tag <= tree_tag;
      product <= {low_sum[33] ? high_sum_carry1 : high_sum_carry0, low_sum[32:0]};
    end
  end

endmodule
