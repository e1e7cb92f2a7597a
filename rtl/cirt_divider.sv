module cirt_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [40:0] remainder_start,
  input  logic [40:0] divisor,
  input  logic        first_bit,
  input  logic [3:0]  steps,
  output logic        busy,
  output logic        done,
  output logic [17:0] quotient
);

  // restoring division, two quotient bits per cycle from three trial subtractions
  // side by side; the partial remainder must start below the divisor
  logic [40:0] remainder;
  logic [42:0] divisor_one;
  logic [42:0] divisor_three;
  logic        next_bit;
  logic [3:0]  steps_left;

  logic [43:0] shifted;
  logic [43:0] trial_one;
  logic [43:0] trial_two;
  logic [43:0] trial_three;
  logic [1:0]  digit;
  logic [43:0] chosen;

  assign shifted = {1'b0, remainder, next_bit, 1'b0};
  assign trial_one = shifted - {1'b0, divisor_one};
  assign trial_two = shifted - {divisor_one, 1'b0};
  assign trial_three = shifted - {1'b0, divisor_three};

  always_comb begin
    if (!trial_three[43]) begin
      digit = 2'd3;
      chosen = trial_three;
    end else if (!trial_two[43]) begin
      digit = 2'd2;
      chosen = trial_two;
    end else if (!trial_one[43]) begin
      digit = 2'd1;
      chosen = trial_one;
    end else begin
      digit = 2'd0;
      chosen = shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps_left <= steps;
      end else if (busy) begin
        steps_left <= steps_left - 4'd1;
        if (steps_left == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_start;
      divisor_one <= {2'b00, divisor};
      divisor_three <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      next_bit <= first_bit;
      quotient <= '0;
    end else if (busy) begin
      remainder <= chosen[40:0];
      next_bit <= 1'b0;
      quotient <= {quotient[15:0], digit};
    end
  end

endmodule
