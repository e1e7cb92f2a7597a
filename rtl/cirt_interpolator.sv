module cirt_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [5:0]         in_index,
  input  logic [2:0]         fraction,
  input  logic [95:0]        taps,
  output logic               out_valid,
  output logic [5:0]         out_index,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [9:0]  coefficient [4];
  logic signed [9:0]  coefficient_q [4];
  logic signed [21:0] product_i [4];
  logic signed [21:0] product_q [4];
  logic signed [22:0] pair_i_q [2];
  logic signed [22:0] pair_q_q [2];
  logic               product_valid_q;
  logic [5:0]         product_index_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  // four-tap kernel in Q.8, first coefficient on the oldest tap
  always_comb begin
    case (fraction)
      3'd0: coefficient = '{10'sd0, 10'sd256, 10'sd0, 10'sd0};
      3'd1: coefficient = '{-10'sd9, 10'sd236, 10'sd34, -10'sd5};
      3'd2: coefficient = '{-10'sd14, 10'sd210, 10'sd70, -10'sd10};
      3'd3: coefficient = '{-10'sd16, 10'sd179, 10'sd107, -10'sd14};
      3'd4: coefficient = '{-10'sd16, 10'sd144, 10'sd144, -10'sd16};
      3'd5: coefficient = '{-10'sd14, 10'sd107, 10'sd179, -10'sd16};
      3'd6: coefficient = '{-10'sd10, 10'sd70, 10'sd210, -10'sd14};
      default: coefficient = '{-10'sd5, 10'sd34, 10'sd236, -10'sd9};
    endcase
  end

  // the fraction holds for a whole pass, so the kernel is registered ahead of the products
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      coefficient_q[j] <= coefficient[j];
    end
  end

  // products, added in pairs in the same cycle to even out the two stages
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_i[j] = $signed(taps[24*j+12 +: 12]) * coefficient_q[j];
      product_q[j] = $signed(taps[24*j +: 12]) * coefficient_q[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_i_q[h] <= 23'(product_i[2*h]) + 23'(product_i[2*h+1]);
      pair_q_q[h] <= 23'(product_q[2*h]) + 23'(product_q[2*h+1]);
    end
    product_index_q <= in_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      out_valid <= product_valid_q;
    end
  end

  // sum, round and saturate
  assign sum_i = pair_i_q[0] + pair_i_q[1];
  assign sum_q = pair_q_q[0] + pair_q_q[1];
  assign rounded_i = 19'((sum_i + 23'sd8) >>> 4);
  assign rounded_q = 19'((sum_q + 23'sd8) >>> 4);

  always_ff @(posedge clk) begin
    out_index <= product_index_q;
    out_i <= saturate(rounded_i);
    out_q <= saturate(rounded_q);
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] != {4{value[18]}}) begin
      return value[18] ? -16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

endmodule
