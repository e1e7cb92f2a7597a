module cirt_magnitude #(
  parameter int WIDTH = 16,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                    clk,
  input  logic                    load,
  input  logic signed [WIDTH-1:0] re,
  input  logic signed [WIDTH-1:0] im,
  output logic [WIDTH:0]          magnitude
);

  logic [WIDTH-1:0] abs_re;
  logic [WIDTH-1:0] abs_im;
  logic [WIDTH-1:0] larger;
  logic [WIDTH-1:0] smaller;

  assign abs_re = re[WIDTH-1] ? WIDTH'(-re) : WIDTH'(re);
  assign abs_im = im[WIDTH-1] ? WIDTH'(-im) : WIDTH'(im);

  if (REGISTERED) begin : gen_pipelined
    localparam int HALF = WIDTH / 2;

    logic [WIDTH-1:0]    abs_re_q;
    logic [WIDTH-1:0]    abs_im_q;
    logic [WIDTH-1:0]    compared_re_q;
    logic [WIDTH-1:0]    compared_im_q;
    logic                high_greater_q;
    logic                high_equal_q;
    logic                low_not_less_q;
    logic                re_larger;
    logic [WIDTH-1:0]    larger_q;
    logic [WIDTH-1:0]    smaller_q;
    logic [WIDTH:0]      sum;
    logic [WIDTH:0]      carry;
    logic [HALF:0]       low_total;
    logic [WIDTH-HALF:0] high_total;
    logic [WIDTH-HALF:0] high_total_carry;

    // abs, compare, select and sum take a cycle each at 40 bits. The compare is split in halves and the
    // sum is a full-adder row ahead of a carry-select adder.
    always_ff @(posedge clk) begin
      abs_re_q <= abs_re;
      abs_im_q <= abs_im;
    end

    always_ff @(posedge clk) begin
      high_greater_q <= abs_re_q[WIDTH-1:HALF] > abs_im_q[WIDTH-1:HALF];
      high_equal_q <= abs_re_q[WIDTH-1:HALF] == abs_im_q[WIDTH-1:HALF];
      low_not_less_q <= abs_re_q[HALF-1:0] >= abs_im_q[HALF-1:0];
      compared_re_q <= abs_re_q;
      compared_im_q <= abs_im_q;
    end

    assign re_larger = high_greater_q || (high_equal_q && low_not_less_q);
    assign larger = re_larger ? compared_re_q : compared_im_q;
    assign smaller = re_larger ? compared_im_q : compared_re_q;

    always_ff @(posedge clk) begin
      larger_q <= larger;
      smaller_q <= smaller;
    end

    assign sum = {1'b0, larger_q} ^ {3'b000, smaller_q[WIDTH-1:2]} ^ {4'b0000, smaller_q[WIDTH-1:3]};
    assign carry = (({1'b0, larger_q} & {3'b000, smaller_q[WIDTH-1:2]})
                    | ({1'b0, larger_q} & {4'b0000, smaller_q[WIDTH-1:3]})
                    | ({3'b000, smaller_q[WIDTH-1:2]} & {4'b0000, smaller_q[WIDTH-1:3]})) << 1;
    assign low_total = {1'b0, sum[HALF-1:0]} + {1'b0, carry[HALF-1:0]};
    assign high_total = sum[WIDTH:HALF] + carry[WIDTH:HALF];
    assign high_total_carry = sum[WIDTH:HALF] + carry[WIDTH:HALF] + 1'b1;

    always_ff @(posedge clk) begin
      if (load) begin
        magnitude <= {low_total[HALF] ? high_total_carry : high_total, low_total[HALF-1:0]};
      end
    end
  end else begin : gen_combinational
    logic re_larger;

    assign re_larger = abs_re >= abs_im;
    assign larger = re_larger ? abs_re : abs_im;
    assign smaller = re_larger ? abs_im : abs_re;
    assign magnitude = {1'b0, larger} + {3'b000, smaller[WIDTH-1:2]} + {4'b0000, smaller[WIDTH-1:3]};
  end

endmodule
