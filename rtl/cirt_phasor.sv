module cirt_phasor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [39:0] p_re,
  input  logic signed [39:0] p_im,
  output logic               u_valid,
  output logic signed [15:0] u_re,
  output logic signed [15:0] u_im
);

  logic [7:0]         valid_q;
  logic [39:0]        abs_re;
  logic [39:0]        abs_im;
  logic [39:0]        abs_re_q;
  logic [39:0]        abs_im_q;
  logic [39:0]        either;
  logic [5:0]         top_bit;
  logic [4:0]         shift_q;
  logic               zero_q;
  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;
  logic signed [15:0] normal_re_q;
  logic signed [15:0] normal_im_q;
  logic [16:0]        normal_magnitude;
  logic [5:0]         index_q;
  logic [21:0]        reciprocal [64];
  logic [21:0]        gain_q;
  logic signed [27:0] high_re_q;
  logic signed [27:0] high_im_q;
  logic signed [27:0] low_re_q;
  logic signed [27:0] low_im_q;
  logic signed [38:0] product_re_q;
  logic signed [38:0] product_im_q;
  logic signed [38:0] rounded_re;
  logic signed [38:0] rounded_im;

  // the prompt sum is held by the correlator until its next result, at least 72 cycles after load, so
  // every stage below settles to its final value and only the valid bits form a pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
    end else begin
      valid_q <= {valid_q[6:0], load};
    end
  end

  // abs
  assign abs_re = p_re[39] ? 40'(-p_re) : 40'(p_re);
  assign abs_im = p_im[39] ? 40'(-p_im) : 40'(p_im);

  always_ff @(posedge clk) begin
    abs_re_q <= abs_re;
    abs_im_q <= abs_im;
  end

  // normalizing shift, from the top bit of max(|re|, |im|), which is the top bit of |re| | |im|
  assign either = abs_re_q | abs_im_q;

  always_comb begin
    top_bit = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (either[i]) begin
        top_bit = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= top_bit > 6'd14 ? 5'(top_bit - 6'd14) : 5'd0;
    zero_q <= either == 40'd0;
  end

  // normalized prompt sum
  assign shifted_re = p_re >>> shift_q;
  assign shifted_im = p_im >>> shift_q;

  always_ff @(posedge clk) begin
    normal_re_q <= shifted_re[15:0];
    normal_im_q <= shifted_im[15:0];
  end

  // reciprocal table index
  cirt_magnitude #(
    .WIDTH      (16),
    .REGISTERED (1'b0)
  ) u_magnitude (
    .clk       (clk),
    .load      (1'b1),
    .re        (normal_re_q),
    .im        (normal_im_q),
    .magnitude (normal_magnitude)
  );

  always_ff @(posedge clk) begin
    index_q <= normal_magnitude[16:10] > 7'd63 ? 6'd63 : normal_magnitude[15:10];
  end

  // reciprocal of the bin centre, floor(2^30 / (1024 idx + 512))
  for (genvar i = 0; i < 64; i++) begin : gen_reciprocal
    assign reciprocal[i] = 22'((64'd1 << 30) / (64'(i) * 64'd1024 + 64'd512));
  end

  always_ff @(posedge clk) begin
    gain_q <= reciprocal[index_q];
  end

  // scale, the gain split in halves of 11 bits so that each product fits the period
  always_ff @(posedge clk) begin
    high_re_q <= normal_re_q * $signed({1'b0, gain_q[21:11]});
    high_im_q <= normal_im_q * $signed({1'b0, gain_q[21:11]});
    low_re_q <= normal_re_q * $signed({1'b0, gain_q[10:0]});
    low_im_q <= normal_im_q * $signed({1'b0, gain_q[10:0]});
  end

  always_ff @(posedge clk) begin
    product_re_q <= (39'(high_re_q) <<< 11) + 39'(low_re_q);
    product_im_q <= (39'(high_im_q) <<< 11) + 39'(low_im_q);
  end

  assign rounded_re = (product_re_q + 39'sd32768) >>> 16;
  assign rounded_im = (product_im_q + 39'sd32768) >>> 16;

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      u_re <= zero_q ? 16'sd16384 : rounded_re[15:0];
      u_im <= zero_q ? 16'sd0 : 16'(-rounded_im);
    end
  end

  assign u_valid = valid_q[7];

endmodule
