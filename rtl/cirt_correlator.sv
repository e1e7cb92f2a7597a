module cirt_correlator #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               reference_valid,
  input  logic [6:0]         entry,
  output logic               read_enable,
  output logic [4:0]         read_word,
  output logic [8:0]         read_row,
  input  logic [63:0]        reference_data,
  input  logic               tap_valid,
  input  logic [5:0]         tap_index,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  output logic               p_valid,
  output logic               result_valid,
  output logic signed [39:0] p_re,
  output logic signed [39:0] p_im,
  output logic [40:0]        mag_p,
  output logic [40:0]        mag_e,
  output logic [40:0]        mag_l
);

  // one complex tap per cycle is implemented
  if (LANES != 1) begin : gen_lanes_check
    $error("LANES = %0d is not implemented", LANES);
  end

  localparam int LAST_STEP = 71;

  logic               active_q;
  logic [6:0]         step_q;
  logic [6:0]         step_next;
  logic               reference_valid_q;
  logic [6:0]         entry_q;
  logic [6:0]         entry_next;
  logic [4:0]         word_next;
  logic [31:0]        low_reference_q;
  logic [31:0]        reference_in;
  logic [31:0]        reference_q [3];
  logic               aligned_valid_q;
  logic [5:0]         aligned_index_q;
  logic signed [15:0] aligned_i_q;
  logic signed [15:0] aligned_q_q;
  logic signed [23:0] high_product_q [3][4];
  logic signed [24:0] low_product_q [3][4];
  logic               product_valid_q;
  logic               product_first_q;
  logic               product_last_q;
  logic [39:0]        terms_re [3][4];
  logic [39:0]        terms_im [3][5];
  logic [1:0][39:0]   save_re [3];
  logic [1:0][39:0]   save_im [3];
  logic [39:0]        sum_re_q [3];
  logic [39:0]        carry_re_q [3];
  logic [39:0]        sum_im_q [3];
  logic [39:0]        carry_im_q [3];
  logic signed [39:0] total_re [3];
  logic signed [39:0] total_im [3];
  logic signed [39:0] accumulator_re_q [3];
  logic signed [39:0] accumulator_im_q [3];
  logic [5:0]         done_q;

  // pass control
  assign step_next = start ? 7'd0 : step_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= 7'd0;
      reference_valid_q <= 1'b0;
      entry_q <= 7'd0;
    end else if (start) begin
      active_q <= 1'b1;
      step_q <= 7'd0;
      reference_valid_q <= reference_valid;
      entry_q <= entry;
    end else if (active_q) begin
      active_q <= step_q != 7'(LAST_STEP);
      step_q <= step_next;
    end
  end

  // reference word reads on even steps 6 to 68; word w of an entry lies in bank w mod 8
  assign entry_next = start ? entry : entry_q;
  assign word_next = 5'(7'(step_next - 7'd6) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_word <= 5'd0;
      read_row <= 9'd0;
    end else begin
      read_enable <= (start ? reference_valid : active_q && reference_valid_q) && !step_next[0]
                     && step_next >= 7'd6 && step_next <= 7'd68;
      read_word <= word_next;
      read_row <= {entry_next, word_next[4:3]};
    end
  end

  // reference taps enter one per cycle; tap k+1 arrives in step 8+k, zero outside 0 to 63
  always_comb begin
    reference_in = 32'd0;
    if (active_q && reference_valid_q && step_q >= 7'd8 && step_q <= 7'd71) begin
      reference_in = step_q[0] ? low_reference_q : reference_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!step_q[0]) begin
      low_reference_q <= reference_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        reference_q[i] <= 32'd0;
      end
    end else begin
      reference_q[0] <= reference_in;
      reference_q[1] <= reference_q[0];
      reference_q[2] <= reference_q[1];
    end
  end

  // aligned tap register, in step with the reference taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid_q <= 1'b0;
    end else begin
      aligned_valid_q <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_index_q <= tap_index;
    aligned_i_q <= tap_i;
    aligned_q_q <= tap_q;
  end

  // products against r[k+1] (late), r[k] (prompt) and r[k-1] (early). Each 16x16 product is formed
  // as two 16x8 halves on the reference's upper and lower byte, because a full 16x16 array does not fit
  // the period at the slow corner; the halves are added in the accumulation.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      high_product_q[c][0] <= aligned_i_q * $signed(reference_q[c][31:24]);
      high_product_q[c][1] <= aligned_q_q * $signed(reference_q[c][15:8]);
      high_product_q[c][2] <= aligned_q_q * $signed(reference_q[c][31:24]);
      high_product_q[c][3] <= aligned_i_q * $signed(reference_q[c][15:8]);
      low_product_q[c][0] <= aligned_i_q * $signed({1'b0, reference_q[c][23:16]});
      low_product_q[c][1] <= aligned_q_q * $signed({1'b0, reference_q[c][7:0]});
      low_product_q[c][2] <= aligned_q_q * $signed({1'b0, reference_q[c][23:16]});
      low_product_q[c][3] <= aligned_i_q * $signed({1'b0, reference_q[c][7:0]});
    end
    product_first_q <= aligned_index_q == 6'd0;
    product_last_q <= aligned_index_q == 6'd63;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= aligned_valid_q;
    end
  end

  // accumulate a times conj(r) in carry-save form, so each cycle is a few full-adder levels deep; the
  // two vectors are added once, after the last tap. Subtracted terms enter inverted with a +1 each.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      terms_re[c][0] = 40'(high_product_q[c][0]) << 8;
      terms_re[c][1] = 40'(low_product_q[c][0]);
      terms_re[c][2] = 40'(high_product_q[c][1]) << 8;
      terms_re[c][3] = 40'(low_product_q[c][1]);
      terms_im[c][0] = 40'(high_product_q[c][2]) << 8;
      terms_im[c][1] = 40'(low_product_q[c][2]);
      terms_im[c][2] = ~(40'(high_product_q[c][3]) << 8);
      terms_im[c][3] = ~40'(low_product_q[c][3]);
      terms_im[c][4] = 40'd2;
      save_re[c] = reduce({product_first_q ? 40'd0 : sum_re_q[c], product_first_q ? 40'd0 : carry_re_q[c],
                           terms_re[c][0], terms_re[c][1], terms_re[c][2], terms_re[c][3], 40'd0});
      save_im[c] = reduce({product_first_q ? 40'd0 : sum_im_q[c], product_first_q ? 40'd0 : carry_im_q[c],
                           terms_im[c][0], terms_im[c][1], terms_im[c][2], terms_im[c][3], terms_im[c][4]});
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        sum_re_q[c] <= save_re[c][0];
        carry_re_q[c] <= save_re[c][1];
        sum_im_q[c] <= save_im[c][0];
        carry_im_q[c] <= save_im[c][1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 6'd0;
    end else begin
      done_q <= {done_q[4:0], product_valid_q && product_last_q};
    end
  end

  // carry-select addition of the two vectors
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total_re[c] = resolve(sum_re_q[c], carry_re_q[c]);
      total_im[c] = resolve(sum_im_q[c], carry_im_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (done_q[0]) begin
      for (int c = 0; c < 3; c++) begin
        accumulator_re_q[c] <= total_re[c];
        accumulator_im_q[c] <= total_im[c];
      end
    end
  end

  // results: prompt sum held for the merger until the next pass, magnitudes four cycles later
  assign p_re = accumulator_re_q[1];
  assign p_im = accumulator_im_q[1];

  cirt_magnitude #(
    .WIDTH      (40),
    .REGISTERED (1'b1)
  ) u_late_magnitude (
    .clk       (clk),
    .load      (done_q[4]),
    .re        (accumulator_re_q[0]),
    .im        (accumulator_im_q[0]),
    .magnitude (mag_l)
  );

  cirt_magnitude #(
    .WIDTH      (40),
    .REGISTERED (1'b1)
  ) u_prompt_magnitude (
    .clk       (clk),
    .load      (done_q[4]),
    .re        (accumulator_re_q[1]),
    .im        (accumulator_im_q[1]),
    .magnitude (mag_p)
  );

  cirt_magnitude #(
    .WIDTH      (40),
    .REGISTERED (1'b1)
  ) u_early_magnitude (
    .clk       (clk),
    .load      (done_q[4]),
    .re        (accumulator_re_q[2]),
    .im        (accumulator_im_q[2]),
    .magnitude (mag_e)
  );

  assign p_valid = done_q[1];
  assign result_valid = done_q[5];

  // seven operands to two by full-adder rows
  function automatic logic [1:0][39:0] reduce(input logic [6:0][39:0] operand);
    logic [39:0] sum_a;
    logic [39:0] carry_a;
    logic [39:0] sum_b;
    logic [39:0] carry_b;
    logic [39:0] sum_c;
    logic [39:0] carry_c;
    logic [39:0] sum_d;
    logic [39:0] carry_d;
    logic [39:0] sum_e;
    logic [39:0] carry_e;
    {sum_a, carry_a} = full_add(operand[0], operand[1], operand[2]);
    {sum_b, carry_b} = full_add(operand[3], operand[4], operand[5]);
    {sum_c, carry_c} = full_add(sum_a, carry_a, sum_b);
    {sum_d, carry_d} = full_add(carry_b, operand[6], sum_c);
    {sum_e, carry_e} = full_add(sum_d, carry_d, carry_c);
    return {sum_e, carry_e};
  endfunction

  function automatic logic [1:0][39:0] full_add(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [39:0] resolve(input logic [39:0] a, input logic [39:0] b);
    logic [20:0] low;
    logic [19:0] high;
    logic [19:0] high_carry;
    low = {1'b0, a[19:0]} + {1'b0, b[19:0]};
    high = a[39:20] + b[39:20];
    high_carry = a[39:20] + b[39:20] + 20'd1;
    return {low[20] ? high_carry : high, low[19:0]};
  endfunction

endmodule
