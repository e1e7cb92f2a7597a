module cirt_merger #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [5:0]  shift,
  input  logic [2:0]         fraction,
  input  logic               reference_valid,
  input  logic [6:0]         entry,
  input  logic [3:0]         slot,
  input  logic [2:0]         leak_shift,
  input  logic [7:0]         edge_ratio,
  input  logic               p_load,
  input  logic signed [39:0] p_re,
  input  logic signed [39:0] p_im,
  output logic               buffer_read_enable,
  output logic               buffer_read_buffer,
  output logic [8:0]         buffer_read_address,
  input  logic [47:0]        row_data,
  output logic               reference_read_enable,
  output logic [4:0]         reference_read_word,
  output logic [8:0]         reference_read_row,
  input  logic [63:0]        reference_data,
  output logic               reference_write_enable,
  output logic [4:0]         reference_write_word,
  output logic [8:0]         reference_write_row,
  output logic [63:0]        reference_write_data,
  output logic               state_request,
  output logic [6:0]         state_entry,
  input  logic               state_grant,
  output logic [5:0]         edge_index,
  output logic [16:0]        peak,
  output logic               done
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
  logic               reference_valid_data_q;
  logic [2:0]         leak_shift_start_q;
  logic [7:0]         edge_ratio_start_q;
  logic [6:0]         entry_q;
  logic [6:0]         entry_data_q;
  logic [6:0]         entry_next;
  logic [4:0]         word_next;
  logic [2:0]         leak_shift_q;
  logic [7:0]         edge_ratio_q;
  logic               u_valid;
  logic               u_ready_q;
  logic signed [15:0] u_next_re;
  logic signed [15:0] u_next_im;
  logic signed [15:0] u_re_q;
  logic signed [15:0] u_im_q;
  logic               tap_valid;
  logic [5:0]         tap_index;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic [31:0]        low_reference_q;
  logic [31:0]        reference_in;
  logic [31:0]        reference_q [3];
  logic signed [23:0] high_product_q [4];
  logic signed [24:0] low_product_q [4];
  logic               product_valid_q;
  logic [5:0]         product_index_q;
  logic signed [32:0] derotated_re;
  logic signed [32:0] derotated_im;
  logic               derotated_valid_q;
  logic [5:0]         derotated_index_q;
  logic signed [15:0] derotated_re_q;
  logic signed [15:0] derotated_im_q;
  logic signed [15:0] merged_re;
  logic signed [15:0] merged_im;
  logic               merged_valid_q;
  logic [5:0]         merged_index_q;
  logic signed [15:0] merged_re_q;
  logic signed [15:0] merged_im_q;
  logic [31:0]        even_tap_q;
  logic [16:0]        tap_magnitude;
  logic               absolute_valid_q;
  logic [15:0]        absolute_re_q;
  logic [15:0]        absolute_im_q;
  logic               absolute_first_q;
  logic               absolute_last_q;
  logic [15:0]        absolute_larger;
  logic [15:0]        absolute_smaller;
  logic               magnitude_valid_q;
  logic               magnitude_first_q;
  logic               magnitude_last_q;
  logic [16:0]        magnitude_q;
  logic [16:0]        magnitudes_q [64];
  logic [16:0]        peak_q;
  logic [2:0]         edge_step_q;
  logic [16:0]        threshold_q;
  logic [24:0]        threshold_product;
  logic [63:0]        above_q;
  logic [5:0]         first_above;
  logic               request_q;

  // pass control
  assign step_next = start ? 7'd0 : step_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= 7'd0;
    end else if (start) begin
      active_q <= 1'b1;
      step_q <= 7'd0;
    end else if (active_q) begin
      active_q <= step_q != 7'(LAST_STEP);
      step_q <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reference_valid_q <= reference_valid;
      entry_q <= entry;
      leak_shift_start_q <= leak_shift;
      edge_ratio_start_q <= edge_ratio;
    end
  end

  // phasor of the prompt sum, taken over before the first tap
  cirt_phasor u_phasor (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (p_load),
    .p_re    (p_re),
    .p_im    (p_im),
    .u_valid (u_valid),
    .u_re    (u_next_re),
    .u_im    (u_next_im)
  );

  // settings of the data path change at step 8, because the previous pass's last taps and its leading
  // edge search are still in flight when the next pass starts.
  always_ff @(posedge clk) begin
    if (active_q && step_q == 7'd8) begin
      u_re_q <= u_next_re;
      u_im_q <= u_next_im;
      reference_valid_data_q <= reference_valid_q;
      leak_shift_q <= leak_shift_start_q;
      entry_data_q <= entry_q;
      edge_ratio_q <= edge_ratio_start_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_ready_q <= 1'b0;
    end else if (u_valid) begin
      u_ready_q <= 1'b1;
    end else if (active_q && step_q == 7'd8) begin
      u_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && active_q && step_q == 7'd8) begin
      assert (u_ready_q)
      else $error("phasor not ready at the first derotation");
    end
  end

  // alignment, repeated from the buffer
  cirt_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .shift        (shift),
    .fraction     (fraction),
    .slot         (slot),
    .read_enable  (buffer_read_enable),
    .read_buffer  (buffer_read_buffer),
    .read_address (buffer_read_address),
    .row_data     (row_data),
    .tap_valid    (tap_valid),
    .tap_index    (tap_index),
    .tap_i        (tap_i),
    .tap_q        (tap_q)
  );

  // reference word reads on even steps 6 to 68, as in the correlator
  assign entry_next = start ? entry : entry_q;
  assign word_next = 5'(7'(step_next - 7'd6) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_read_enable <= 1'b0;
      reference_read_word <= 5'd0;
      reference_read_row <= 9'd0;
    end else begin
      reference_read_enable <= (start ? reference_valid : active_q && reference_valid_q) && !step_next[0]
                               && step_next >= 7'd6 && step_next <= 7'd68;
      reference_read_word <= word_next;
      reference_read_row <= {entry_next, word_next[4:3]};
    end
  end

  // reference tap k arrives in step 8+k and is used three cycles later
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
    reference_q[0] <= reference_in;
    reference_q[1] <= reference_q[0];
    reference_q[2] <= reference_q[1];
  end

  // derotation products, each split into 16x8 halves on the phasor's upper and lower byte to meet the
  // period, and summed with the rounding constant in the next cycle
  always_ff @(posedge clk) begin
    high_product_q[0] <= tap_i * $signed(u_re_q[15:8]);
    high_product_q[1] <= tap_q * $signed(u_im_q[15:8]);
    high_product_q[2] <= tap_i * $signed(u_im_q[15:8]);
    high_product_q[3] <= tap_q * $signed(u_re_q[15:8]);
    low_product_q[0] <= tap_i * $signed({1'b0, u_re_q[7:0]});
    low_product_q[1] <= tap_q * $signed({1'b0, u_im_q[7:0]});
    low_product_q[2] <= tap_i * $signed({1'b0, u_im_q[7:0]});
    low_product_q[3] <= tap_q * $signed({1'b0, u_re_q[7:0]});
    product_index_q <= tap_index;
  end

  assign derotated_re = ((33'(high_product_q[0]) <<< 8) + 33'(low_product_q[0])
                         - (33'(high_product_q[1]) <<< 8) - 33'(low_product_q[1]) + 33'sd8192) >>> 14;
  assign derotated_im = ((33'(high_product_q[2]) <<< 8) + 33'(low_product_q[2])
                         + (33'(high_product_q[3]) <<< 8) + 33'(low_product_q[3]) + 33'sd8192) >>> 14;

  always_ff @(posedge clk) begin
    derotated_re_q <= saturate(derotated_re);
    derotated_im_q <= saturate(derotated_im);
    derotated_index_q <= product_index_q;
  end

  // leaky average into the reference
  assign merged_re = reference_valid_data_q ? leak(derotated_re_q, $signed(reference_q[2][31:16]), leak_shift_q) : derotated_re_q;
  assign merged_im = reference_valid_data_q ? leak(derotated_im_q, $signed(reference_q[2][15:0]), leak_shift_q) : derotated_im_q;

  always_ff @(posedge clk) begin
    merged_re_q <= merged_re;
    merged_im_q <= merged_im;
    merged_index_q <= derotated_index_q;
    if (merged_valid_q && !merged_index_q[0]) begin
      even_tap_q <= {merged_re_q, merged_im_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      derotated_valid_q <= 1'b0;
      merged_valid_q <= 1'b0;
    end else begin
      product_valid_q <= tap_valid;
      derotated_valid_q <= product_valid_q;
      merged_valid_q <= derotated_valid_q;
    end
  end

  // write back a word in the odd cycle its second tap is ready
  assign reference_write_enable = merged_valid_q && merged_index_q[0];
  assign reference_write_word = merged_index_q[5:1];
  assign reference_write_row = {entry_data_q, merged_index_q[5:4]};
  assign reference_write_data = {even_tap_q, merged_re_q, merged_im_q};

  // leading edge: magnitudes kept for the search, peak; abs and the magnitude sum take a cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid_q <= 1'b0;
      magnitude_valid_q <= 1'b0;
    end else begin
      absolute_valid_q <= merged_valid_q;
      magnitude_valid_q <= absolute_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    absolute_re_q <= merged_re_q[15] ? 16'(-merged_re_q) : 16'(merged_re_q);
    absolute_im_q <= merged_im_q[15] ? 16'(-merged_im_q) : 16'(merged_im_q);
    absolute_first_q <= merged_index_q == 6'd0;
    absolute_last_q <= merged_index_q == 6'd63;
  end

  assign absolute_larger = absolute_re_q >= absolute_im_q ? absolute_re_q : absolute_im_q;
  assign absolute_smaller = absolute_re_q >= absolute_im_q ? absolute_im_q : absolute_re_q;
  assign tap_magnitude = {1'b0, absolute_larger} + {3'b000, absolute_smaller[15:2]} + {4'b0000, absolute_smaller[15:3]};

  always_ff @(posedge clk) begin
    magnitude_q <= tap_magnitude;
    magnitude_first_q <= absolute_first_q;
    magnitude_last_q <= absolute_last_q;
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid_q) begin
      magnitudes_q[0] <= magnitude_q;
      for (int i = 1; i < 64; i++) begin
        magnitudes_q[i] <= magnitudes_q[i-1];
      end
      peak_q <= magnitude_first_q || magnitude_q > peak_q ? magnitude_q : peak_q;
    end
  end

  // threshold, compare, first index at or above it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_step_q <= 3'd0;
    end else begin
      edge_step_q <= {edge_step_q[1:0], magnitude_valid_q && magnitude_last_q};
    end
  end

  assign threshold_product = peak_q * edge_ratio_q;

  always_ff @(posedge clk) begin
    if (edge_step_q[0]) begin
      threshold_q <= threshold_product[24:8];
    end
    if (edge_step_q[1]) begin
      for (int k = 0; k < 64; k++) begin
        above_q[k] <= magnitudes_q[63 - k] >= threshold_q;
      end
    end
  end

  always_comb begin
    first_above = 6'd0;
    for (int k = 63; k >= 0; k--) begin
      if (above_q[k]) begin
        first_above = 6'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_step_q[2]) begin
      edge_index <= first_above;
      peak <= peak_q;
      state_entry <= entry_data_q;
    end
  end

  // masked write of the edge and peak into the entry row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      done <= 1'b0;
    end else begin
      request_q <= edge_step_q[2] || (request_q && !state_grant);
      done <= request_q && state_grant;
    end
  end

  assign state_request = request_q;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7fff;
    end else if (value < -33'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] leak(input logic signed [15:0] derotated,
                                             input logic signed [15:0] reference,
                                             input logic [2:0] amount);
    logic signed [16:0] difference;
    logic signed [17:0] sum;
    difference = 17'(derotated) - 17'(reference);
    sum = 18'(reference) + 18'(difference >>> amount);
    if (sum > 18'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -18'sd32768) begin
      return -16'sh8000;
    end else begin
      return sum[15:0];
    end
  endfunction

endmodule
