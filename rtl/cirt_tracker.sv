module cirt_tracker (
  input  logic               clk,
  input  logic               rst_n,

  // predict
  input  logic               pred_start,
  input  logic [4:0]         pred_tag,
  input  logic [6:0]         pred_entry,
  input  logic [39:0]        pred_time,
  input  logic [7:0]         pred_seq,
  output logic               pred_ready,
  output logic               pred_wait,
  output logic               pred_done,
  output logic signed [5:0]  pred_n,
  output logic [2:0]         pred_f,

  // update
  input  logic               upd_start,
  input  logic [40:0]        mag_p,
  input  logic [40:0]        mag_e,
  input  logic [40:0]        mag_l,
  output logic               upd_ready,
  output logic               upd_done,
  output logic [39:0]        arrival,
  output logic [4:0]         upd_tag,
  output logic [1:0]         upd_anchor,

  // configuration
  input  logic [15:0]        filter_r,
  input  logic [15:0]        filter_q0,
  input  logic [15:0]        filter_q1,

  // state memory port
  output logic               st_req,
  output logic               st_we,
  output logic [7:0]         st_addr,
  output logic [63:0]        st_wdata,
  output logic [63:0]        st_bm,
  input  logic               st_gnt,
  input  logic [63:0]        st_rdata,

  // windows predicted and not yet updated
  output logic [31:0]        upd_pending_tag_mask,
  output logic [127:0]       upd_pending_entry_mask
);

  localparam logic signed [31:0] X0_INIT = 32'sd262144;
  localparam logic signed [31:0] X1_INIT = 32'sd0;
  localparam logic signed [31:0] P00_INIT = 32'sd1048576;
  localparam logic signed [31:0] P01_INIT = 32'sd0;
  localparam logic signed [31:0] P11_INIT = 32'sd65536;

  // read destinations, carried with each read for two cycles
  localparam logic [3:0] READ_PRED_BLINK = 4'd1;
  localparam logic [3:0] READ_PRED_ENTRY = 4'd2;
  localparam logic [3:0] READ_PRED_TIME = 4'd3;
  localparam logic [3:0] READ_PRED_STATE = 4'd4;
  localparam logic [3:0] READ_UPD_BLINK = 4'd5;
  localparam logic [3:0] READ_UPD_TIME = 4'd6;
  localparam logic [3:0] READ_UPD_COVARIANCE = 4'd7;
  localparam logic [3:0] READ_UPD_STATE = 4'd8;
  localparam logic [3:0] READ_UPD_ENTRY = 4'd9;

  // product destinations
  localparam logic [3:0] PRODUCT_PRED = 4'd1;
  localparam logic [3:0] PRODUCT_T1 = 4'd2;
  localparam logic [3:0] PRODUCT_P00_NOISE = 4'd3;
  localparam logic [3:0] PRODUCT_X1_STEP = 4'd4;
  localparam logic [3:0] PRODUCT_P11_NOISE = 4'd5;
  localparam logic [3:0] PRODUCT_T2 = 4'd6;
  localparam logic [3:0] PRODUCT_K0 = 4'd7;
  localparam logic [3:0] PRODUCT_K1 = 4'd8;
  localparam logic [3:0] PRODUCT_K0_Y = 4'd9;
  localparam logic [3:0] PRODUCT_K1_Y = 4'd10;
  localparam logic [3:0] PRODUCT_K0_P00 = 4'd11;
  localparam logic [3:0] PRODUCT_K0_P01 = 4'd12;
  localparam logic [3:0] PRODUCT_K1_P01 = 4'd13;

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_READ_BLINK,
    STEP_READ_TIME,
    STEP_READ_COVARIANCE,
    STEP_READ_STATE,
    STEP_ISSUE_T1,
    STEP_READ_ENTRY,
    STEP_ISSUE_P00_NOISE,
    STEP_ISSUE_X1_STEP,
    STEP_ISSUE_T2,
    STEP_ISSUE_P11_NOISE,
    STEP_SUM,
    STEP_RECIPROCAL,
    STEP_ISSUE_K0,
    STEP_ISSUE_K1,
    STEP_ISSUE_K0_Y,
    STEP_ISSUE_K1_Y,
    STEP_ISSUE_K0_P00,
    STEP_ISSUE_K0_P01,
    STEP_ISSUE_K1_P01,
    STEP_WRITE_STATE,
    STEP_WRITE_ENTRY,
    STEP_WRITE_COVARIANCE,
    STEP_WRITE_TIME,
    STEP_WRITE_BLINK
  } step_t;

  typedef enum logic [1:0] {
    ERROR_WAIT,
    ERROR_DIVIDE,
    ERROR_READY
  } error_phase_t;

  function automatic logic signed [31:0] saturate_32(input logic signed [65:0] value);
    if (value[65:31] == {35{value[65]}}) begin
      return value[31:0];
    end
    return value[65] ? 32'sh80000000 : 32'sh7fffffff;
  endfunction

  function automatic logic [11:0] time_step(input logic [39:0] difference);
    if (difference[39]) begin
      return 12'd0;
    end
    if (difference[38]) begin
      return 12'd4095;
    end
    return difference[37:26];
  endfunction

  // valid flops
  logic [31:0]  tag_blink_valid;
  logic [31:0]  tag_state_valid;
  logic [127:0] entry_delay_valid;

  // window queue, in arrival order
  logic       queue_valid [4];
  logic [4:0] queue_tag [4];
  logic [6:0] queue_entry [4];
  logic [39:0] queue_time [4];
  logic [7:0] queue_seq [4];
  logic [15:0] queue_delay [4];
  logic [7:0] queue_shift [4];
  logic       queue_entry_valid [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       queue_full;
  logic       queue_empty;

  assign queue_full = queue_valid[queue_tail];
  assign queue_empty = !queue_valid[queue_head];

  // memory read returns
  logic       read_stage1_valid;
  logic [3:0] read_stage1_tag;
  logic       read_stage2_valid;
  logic [3:0] read_stage2_tag;

  // multiplier
  logic               multiply_issue;
  logic [3:0]         multiply_tag;
  logic signed [32:0] multiply_a;
  logic signed [31:0] multiply_b;
  logic signed [47:0] multiply_c;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic signed [65:0] product;

  cirt_wide_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .issue(multiply_issue),
    .issue_tag(multiply_tag),
    .multiplicand(multiply_a),
    .multiplier(multiply_b),
    .addend(multiply_c),
    .result_valid(product_valid),
    .result_tag(product_tag),
    .product(product)
  );

  // divider
  logic        divide_start;
  logic [40:0] divide_remainder;
  logic [40:0] divide_divisor;
  logic        divide_first_bit;
  logic [3:0]  divide_steps;
  logic        divide_busy;
  logic        divide_done;
  logic [17:0] divide_quotient;

  cirt_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .remainder_start(divide_remainder),
    .divisor(divide_divisor),
    .first_bit(divide_first_bit),
    .steps(divide_steps),
    .busy(divide_busy),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  logic read_return_pred_blink;
  logic read_return_pred_entry;
  logic read_return_pred_time;
  logic read_return_pred_state;
  logic read_return_upd_blink;
  logic read_return_upd_time;
  logic read_return_upd_covariance;
  logic read_return_upd_state;
  logic read_return_upd_entry;

  assign read_return_pred_blink = read_stage2_valid && (read_stage2_tag == READ_PRED_BLINK);
  assign read_return_pred_entry = read_stage2_valid && (read_stage2_tag == READ_PRED_ENTRY);
  assign read_return_pred_time = read_stage2_valid && (read_stage2_tag == READ_PRED_TIME);
  assign read_return_pred_state = read_stage2_valid && (read_stage2_tag == READ_PRED_STATE);
  assign read_return_upd_blink = read_stage2_valid && (read_stage2_tag == READ_UPD_BLINK);
  assign read_return_upd_time = read_stage2_valid && (read_stage2_tag == READ_UPD_TIME);
  assign read_return_upd_covariance = read_stage2_valid && (read_stage2_tag == READ_UPD_COVARIANCE);
  assign read_return_upd_state = read_stage2_valid && (read_stage2_tag == READ_UPD_STATE);
  assign read_return_upd_entry = read_stage2_valid && (read_stage2_tag == READ_UPD_ENTRY);

  // product post-processing shared by predict and update
  logic signed [31:0] product_round8;
  logic signed [31:0] product_round16;

  assign product_round8 = saturate_32(product >>> 8);
  assign product_round16 = saturate_32(product >>> 16);

  // predict control
  logic        pred_active;
  logic [4:0]  pred_context_tag;
  logic [6:0]  pred_context_entry;
  logic [39:0] pred_context_time;
  logic [7:0]  pred_context_seq;
  logic        pred_reading;
  logic [1:0]  pred_read_index;
  logic        pred_blink_known;
  logic        pred_entry_valid;
  logic        pred_state_valid;
  logic        pred_same_blink;
  logic [7:0]  pred_time_high;
  logic [11:0] pred_time_step;
  logic signed [15:0] pred_delay;
  logic signed [25:0] pred_offset;
  logic signed [31:0] pred_value;
  logic        pred_finish;
  logic        pred_write_pending;
  logic        pred_reads_in_flight;
  logic [39:0] step_difference;

  logic        pred_read_request;
  logic [1:0]  pred_read_index_now;
  logic [4:0]  pred_tag_now;
  logic [7:0]  pred_read_address;
  logic [3:0]  pred_read_tag;
  logic        pred_memory_request;

  assign pred_tag_now = pred_start ? pred_tag : pred_context_tag;
  assign pred_read_index_now = pred_start ? 2'd0 : pred_read_index;

  // the last read (filter state) is skipped for a blink already predicted
  always_comb begin
    pred_read_request = pred_start || pred_reading;
    if (!pred_start && pred_reading && (pred_read_index == 2'd3)) begin
      pred_read_request = pred_blink_known && !pred_same_blink;
    end
  end

  always_comb begin
    case (pred_read_index_now)
      2'd0: begin
        pred_read_address = {1'b1, pred_tag_now, 2'd3};
        pred_read_tag = READ_PRED_BLINK;
      end
      2'd1: begin
        pred_read_address = {1'b0, pred_start ? pred_entry : pred_context_entry};
        pred_read_tag = READ_PRED_ENTRY;
      end
      2'd2: begin
        pred_read_address = {1'b1, pred_tag_now, 2'd2};
        pred_read_tag = READ_PRED_TIME;
      end
      default: begin
        pred_read_address = {1'b1, pred_tag_now, 2'd0};
        pred_read_tag = READ_PRED_STATE;
      end
    endcase
  end

  assign pred_memory_request = pred_read_request || pred_write_pending;

  assign pred_reads_in_flight = (read_stage1_valid && (read_stage1_tag <= READ_PRED_STATE)) || (read_stage2_valid && (read_stage2_tag <= READ_PRED_STATE));
  assign pred_ready = !pred_active && !pred_reading && !pred_reads_in_flight && !pred_write_pending && !queue_full;

  // predict of a new blink waits for every queued window of its tag, and every predict
  // waits for a queued window of its entry, because both read what those updates write
  always_comb begin
    pred_wait = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (queue_valid[slot] && (queue_tag[slot] == pred_tag) && (queue_seq[slot] != pred_seq)) begin
        pred_wait = 1'b1;
      end
      if (queue_valid[slot] && (queue_entry[slot] == pred_entry)) begin
        pred_wait = 1'b1;
      end
    end
  end

  // predicted offset from the stored prediction of this blink
  logic [33:0] blink_offset_sum;
  logic signed [25:0] blink_offset;

  assign blink_offset_sum = {{2{st_rdata[47]}}, st_rdata[47:16]} + 34'd128 - 34'd262144;
  assign blink_offset = blink_offset_sum[33:8];

  // predicted offset from a fresh product, rnd(sat32(x >>> 8), 8) - 1024
  // the constant has no bits below bit 15, so only product bits 41 to 15 take part
  logic [26:0] fresh_offset_sum;
  logic signed [25:0] fresh_offset;

  assign fresh_offset_sum = product[41:15] + 27'd1 - 27'd2048;

  always_comb begin
    if (product_round8 == 32'sh7fffffff) begin
      fresh_offset = 26'sd8387584;
    end else if (product_round8 == 32'sh80000000) begin
      fresh_offset = -26'sd8389632;
    end else begin
      fresh_offset = fresh_offset_sum[26:1];
    end
  end

  // shift and fraction
  logic               shift_fire;
  logic signed [15:0] shift_delay;
  logic signed [26:0] shift_sum;
  logic signed [10:0] shift_clamped;

  assign shift_fire = (read_return_pred_entry && pred_active && pred_same_blink) || pred_finish;

  always_comb begin
    if (pred_finish) begin
      shift_delay = pred_delay;
    end else if (pred_entry_valid) begin
      shift_delay = st_rdata[15:0];
    end else begin
      shift_delay = 16'sd0;
    end
    shift_sum = 27'(shift_delay) + 27'(pred_offset);
    if (shift_sum < -27'sd1024) begin
      shift_clamped = -11'sd1024;
    end else if (shift_sum > 27'sd1023) begin
      shift_clamped = 11'sd1023;
    end else begin
      shift_clamped = shift_sum[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_active <= 1'b0;
      pred_reading <= 1'b0;
      pred_read_index <= 2'd0;
      pred_blink_known <= 1'b0;
      pred_same_blink <= 1'b0;
      pred_finish <= 1'b0;
      pred_write_pending <= 1'b0;
      pred_done <= 1'b0;
      tag_blink_valid <= '0;
    end else begin
      pred_done <= shift_fire;
      pred_finish <= 1'b0;

      if (pred_start) begin
        pred_active <= 1'b1;
        pred_reading <= 1'b1;
        pred_read_index <= 2'd0;
        pred_blink_known <= 1'b0;
        pred_same_blink <= 1'b0;
      end

      if (pred_read_request && st_gnt) begin
        pred_read_index <= pred_read_index_now + 2'd1;
        if (pred_read_index_now == 2'd3) begin
          pred_reading <= 1'b0;
        end
      end

      if (pred_reading && !pred_start && (pred_read_index == 2'd3) && pred_blink_known && pred_same_blink) begin
        pred_reading <= 1'b0;
      end

      if (read_return_pred_blink && pred_active) begin
        pred_blink_known <= 1'b1;
        pred_same_blink <= tag_blink_valid[pred_context_tag] && (st_rdata[15:8] == pred_context_seq);
      end

      if (product_valid && (product_tag == PRODUCT_PRED)) begin
        pred_finish <= 1'b1;
        pred_write_pending <= 1'b1;
      end

      if (pred_write_pending && !pred_read_request && st_gnt) begin
        pred_write_pending <= 1'b0;
        tag_blink_valid[pred_context_tag] <= 1'b1;
      end

      if (shift_fire) begin
        pred_active <= 1'b0;
      end
    end
  end

  // valid flags of the predicted entry and tag, taken a cycle after the start; no update
  // that could change them runs before the predict reads them, and the entry's flag
  // holds until the window's own update
  always_ff @(posedge clk) begin
    pred_entry_valid <= entry_delay_valid[pred_context_entry];
    pred_state_valid <= tag_state_valid[pred_context_tag];
  end

  always_ff @(posedge clk) begin
    if (pred_start) begin
      pred_context_tag <= pred_tag;
      pred_context_entry <= pred_entry;
      pred_context_time <= pred_time;
      pred_context_seq <= pred_seq;
    end

    if (read_return_pred_blink) begin
      pred_time_high <= st_rdata[7:0];
      pred_offset <= blink_offset;
    end

    if (read_return_pred_entry) begin
      pred_delay <= pred_entry_valid ? st_rdata[15:0] : 16'sd0;
    end

    if (read_return_pred_time) begin
      pred_time_step <= pred_state_valid ? time_step(step_difference) : 12'd0;
    end

    if (product_valid && (product_tag == PRODUCT_PRED)) begin
      pred_value <= product_round8;
      pred_offset <= fresh_offset;
    end

    if (shift_fire) begin
      pred_n <= 6'(shift_clamped >>> 6);
      pred_f <= shift_clamped[5:3];
    end
  end

  // update control
  step_t        step;
  error_phase_t error_phase;
  logic         magnitude_valid;

  logic [4:0]   upd_context_tag;
  logic [6:0]   upd_context_entry;
  logic [39:0]  upd_context_time;
  logic signed [15:0] upd_context_delay;
  logic signed [10:0] upd_context_shift;
  logic         upd_state_valid;
  logic         upd_entry_valid;

  // ready flags of the update's values
  logic time_step_ready;
  logic covariance_ready;
  logic state_ready;
  logic p01_predicted_ready;
  logic x0_predicted_ready;
  logic p00_predicted_ready;
  logic variance_ready;
  logic reciprocal_ready;
  logic gain0_ready;
  logic gain1_ready;
  logic measurement_ready;
  logic arrival_ready;
  logic innovation_ready;
  logic x0_new_ready;
  logic x1_new_ready;
  logic residual_ready;
  logic delay_new_ready;
  logic p00_new_ready;
  logic p01_new_ready;
  logic p11_new_ready;

  // update values
  logic [7:0]          last_time_high;
  logic [11:0]         upd_time_step;
  logic signed [31:0]  state_x0;
  logic signed [31:0]  state_x1;
  logic signed [31:0]  state_p00;
  logic signed [31:0]  state_p01;
  logic signed [31:0]  state_p11;
  logic [15:0]         entry_count;
  logic signed [31:0]  p01_predicted;
  logic signed [33:0]  p00_noise;
  logic signed [31:0]  x0_predicted;
  logic signed [31:0]  p11_predicted;
  logic signed [31:0]  p00_predicted;
  logic [15:0]         normalized;
  logic [4:0]          gain_shift;
  logic [16:0]         reciprocal;
  logic signed [32:0]  gain0;
  logic signed [31:0]  gain1;
  logic [41:0]         difference_magnitude;
  logic                difference_negative;
  logic                difference_zero;
  logic                power_zero;
  logic [40:0]         error_power;
  logic                error_negative;
  logic signed [7:0]   delay_error;
  logic signed [11:0]  measured_offset;
  logic signed [25:0]  measurement;
  logic signed [31:0]  innovation;
  logic signed [31:0]  residual;
  logic signed [15:0]  delay_new;
  logic [39:0]         arrival_time;

  logic step_memory_request;
  logic step_write;
  logic [7:0] step_address;
  logic [63:0] step_data;
  logic [63:0] step_mask;
  logic [3:0] step_read_tag;
  logic step_multiply_request;
  logic step_operands_ready;
  logic [3:0] step_product_tag;
  logic signed [32:0] step_a;
  logic signed [31:0] step_b;
  logic signed [47:0] step_c;
  logic step_wait;
  logic step_advance;
  logic step_memory_granted;
  logic step_multiply_granted;
  logic upd_finish;

  logic [7:0] tag_row_base;
  logic [15:0] count_next;
  logic signed [31:0] p01_sum;
  logic signed [32:0] p01_sum_wide;

  assign tag_row_base = {1'b1, upd_context_tag, 2'd0};
  assign count_next = (entry_count == 16'hffff) ? entry_count : entry_count + 16'd1;
  assign p01_sum_wide = 33'(state_p01) + 33'(p01_predicted);
  assign p01_sum = saturate_32(66'(p01_sum_wide));

  always_comb begin
    step_memory_request = 1'b0;
    step_write = 1'b0;
    step_address = tag_row_base;
    step_data = '0;
    step_mask = '0;
    step_read_tag = READ_UPD_BLINK;
    step_multiply_request = 1'b0;
    step_operands_ready = 1'b1;
    step_product_tag = PRODUCT_T1;
    step_a = '0;
    step_b = '0;
    step_c = '0;
    step_wait = 1'b0;
    case (step)
      STEP_READ_BLINK: begin
        step_memory_request = 1'b1;
        step_address = tag_row_base | 8'd3;
        step_read_tag = READ_UPD_BLINK;
      end
      STEP_READ_TIME: begin
        step_memory_request = 1'b1;
        step_address = tag_row_base | 8'd2;
        step_read_tag = READ_UPD_TIME;
      end
      STEP_READ_COVARIANCE: begin
        step_memory_request = 1'b1;
        step_address = tag_row_base | 8'd1;
        step_read_tag = READ_UPD_COVARIANCE;
      end
      STEP_READ_STATE: begin
        step_memory_request = 1'b1;
        step_address = tag_row_base;
        step_read_tag = READ_UPD_STATE;
      end
      STEP_READ_ENTRY: begin
        step_memory_request = 1'b1;
        step_address = {1'b0, upd_context_entry};
        step_read_tag = READ_UPD_ENTRY;
      end
      STEP_ISSUE_T1: begin
        step_multiply_request = 1'b1;
        step_operands_ready = time_step_ready;
        step_product_tag = PRODUCT_T1;
        step_a = 33'(state_p11);
        step_b = 32'(upd_time_step);
        step_c = 48'sd128;
      end
      STEP_ISSUE_P00_NOISE: begin
        step_multiply_request = 1'b1;
        step_operands_ready = covariance_ready;
        step_product_tag = PRODUCT_P00_NOISE;
        step_a = 33'(filter_q0);
        step_b = 32'(upd_time_step);
        step_c = 48'(state_p00);
      end
      STEP_ISSUE_X1_STEP: begin
        step_multiply_request = 1'b1;
        step_operands_ready = state_ready;
        step_product_tag = PRODUCT_X1_STEP;
        step_a = 33'(state_x1);
        step_b = 32'(upd_time_step);
        step_c = 48'sd128;
      end
      STEP_ISSUE_T2: begin
        step_multiply_request = 1'b1;
        step_operands_ready = p01_predicted_ready;
        step_product_tag = PRODUCT_T2;
        step_a = 33'(p01_sum);
        step_b = 32'(upd_time_step);
        step_c = 48'sd128;
      end
      STEP_ISSUE_P11_NOISE: begin
        step_multiply_request = 1'b1;
        step_product_tag = PRODUCT_P11_NOISE;
        step_a = 33'(filter_q1);
        step_b = 32'(upd_time_step);
        step_c = 48'(state_p11);
      end
      STEP_SUM: begin
        step_wait = !variance_ready;
      end
      STEP_RECIPROCAL: begin
        step_wait = divide_busy || divide_done || (error_phase == ERROR_DIVIDE);
      end
      STEP_ISSUE_K0: begin
        step_multiply_request = 1'b1;
        step_operands_ready = reciprocal_ready;
        step_product_tag = PRODUCT_K0;
        step_a = 33'(p00_predicted);
        step_b = 32'(reciprocal);
      end
      STEP_ISSUE_K1: begin
        step_multiply_request = 1'b1;
        step_product_tag = PRODUCT_K1;
        step_a = 33'(p01_predicted);
        step_b = 32'(reciprocal);
      end
      STEP_ISSUE_K0_Y: begin
        step_multiply_request = 1'b1;
        step_operands_ready = gain0_ready && innovation_ready;
        step_product_tag = PRODUCT_K0_Y;
        step_a = gain0;
        step_b = innovation;
        step_c = 48'sd32768;
      end
      STEP_ISSUE_K1_Y: begin
        step_multiply_request = 1'b1;
        step_operands_ready = gain1_ready;
        step_product_tag = PRODUCT_K1_Y;
        step_a = 33'(gain1);
        step_b = innovation;
        step_c = 48'sd32768;
      end
      STEP_ISSUE_K0_P00: begin
        step_multiply_request = 1'b1;
        step_product_tag = PRODUCT_K0_P00;
        step_a = gain0;
        step_b = p00_predicted;
        step_c = 48'sd32768;
      end
      STEP_ISSUE_K0_P01: begin
        step_multiply_request = 1'b1;
        step_product_tag = PRODUCT_K0_P01;
        step_a = gain0;
        step_b = p01_predicted;
        step_c = 48'sd32768;
      end
      STEP_ISSUE_K1_P01: begin
        step_multiply_request = 1'b1;
        step_product_tag = PRODUCT_K1_P01;
        step_a = 33'(gain1);
        step_b = p01_predicted;
        step_c = 48'sd32768;
      end
      STEP_WRITE_STATE: begin
        step_operands_ready = x0_new_ready && x1_new_ready;
        step_memory_request = step_operands_ready;
        step_write = 1'b1;
        step_address = tag_row_base;
        step_data = {state_x1, state_x0};
        step_mask = '1;
      end
      STEP_WRITE_ENTRY: begin
        step_operands_ready = delay_new_ready && arrival_ready;
        step_memory_request = step_operands_ready;
        step_write = 1'b1;
        step_address = {1'b0, upd_context_entry};
        step_data = {32'd0, count_next, delay_new};
        step_mask = {32'd0, 32'hffffffff};
      end
      STEP_WRITE_COVARIANCE: begin
        step_operands_ready = p00_new_ready && p01_new_ready;
        step_memory_request = step_operands_ready;
        step_write = 1'b1;
        step_address = tag_row_base | 8'd1;
        step_data = {state_p01, state_p00};
        step_mask = '1;
      end
      STEP_WRITE_TIME: begin
        step_operands_ready = p11_new_ready;
        step_memory_request = step_operands_ready;
        step_write = 1'b1;
        step_address = tag_row_base | 8'd2;
        step_data = {upd_context_time[31:0], state_p11};
        step_mask = '1;
      end
      STEP_WRITE_BLINK: begin
        step_memory_request = 1'b1;
        step_write = 1'b1;
        step_address = tag_row_base | 8'd3;
        step_data = {56'd0, upd_context_time[39:32]};
        step_mask = {56'd0, 8'hff};
      end
      default: begin
      end
    endcase
  end

  // the predict owns the port and the multiplier in any cycle it asks for them
  logic pred_multiply_issue;

  assign pred_multiply_issue = read_return_pred_state && pred_active;
  assign step_memory_granted = step_memory_request && !pred_memory_request && st_gnt;
  assign step_multiply_granted = step_multiply_request && step_operands_ready && !pred_multiply_issue;

  always_comb begin
    step_advance = 1'b0;
    if (step != STEP_IDLE) begin
      if (step_memory_request) begin
        step_advance = step_memory_granted;
      end else if (step_multiply_request) begin
        step_advance = step_multiply_granted;
      end else begin
        step_advance = !step_wait && step_operands_ready;
      end
    end
  end

  assign upd_finish = (step == STEP_WRITE_BLINK) && !pred_memory_request && st_gnt;

  // memory port
  // the first read of a predict is requested in the pred_start cycle, so st_req, st_we
  // and st_addr depend on pred_start; data and mask come from flops only
  always_comb begin
    if (pred_memory_request) begin
      st_req = 1'b1;
      st_we = !pred_read_request;
      st_addr = pred_read_request ? pred_read_address : {1'b1, pred_context_tag, 2'd3};
    end else begin
      st_req = step_memory_request;
      st_we = step_write;
      st_addr = step_address;
    end

    if (pred_write_pending) begin
      st_wdata = {16'd0, pred_value, pred_context_seq, 8'd0};
      st_bm = {16'd0, 40'hffffffffff, 8'd0};
    end else begin
      st_wdata = step_data;
      st_bm = step_mask;
    end
  end

  // multiplier issue
  always_comb begin
    if (pred_multiply_issue) begin
      multiply_issue = 1'b1;
      multiply_tag = PRODUCT_PRED;
      multiply_b = 32'(pred_time_step);
      if (pred_state_valid) begin
        multiply_a = 33'(signed'(st_rdata[63:32]));
        multiply_c = {{8{st_rdata[31]}}, st_rdata[31:0], 8'd128};
      end else begin
        multiply_a = '0;
        multiply_c = {8'd0, X0_INIT, 8'd128};
      end
    end else begin
      multiply_issue = step_multiply_granted;
      multiply_tag = step_product_tag;
      multiply_a = step_a;
      multiply_b = step_b;
      multiply_c = step_c;
    end
  end

  // read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
    end else begin
      read_stage1_valid <= st_req && st_gnt && !st_we;
      read_stage2_valid <= read_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage1_tag <= pred_memory_request ? pred_read_tag : step_read_tag;
    read_stage2_tag <= read_stage1_tag;
  end

  // time step, shared by predict and update because their reads never return together

  always_comb begin
    if (read_return_pred_time) begin
      step_difference = pred_context_time - {pred_time_high, st_rdata[63:32]};
    end else begin
      step_difference = upd_context_time - {last_time_high, st_rdata[63:32]};
    end
  end

  // delay error from the correlator magnitudes
  logic [41:0] difference_forward;
  logic [41:0] difference_backward;
  logic        difference_capped;
  logic        error_divide_start;
  logic        reciprocal_divide_start;

  logic        error_decide;
  logic        error_direct;

  assign difference_forward = {1'b0, mag_e} - {1'b0, mag_l};
  assign difference_backward = {1'b0, mag_l} - {1'b0, mag_e};
  assign difference_capped = difference_magnitude >= {error_power, 1'b0};
  assign reciprocal_divide_start = (step == STEP_RECIPROCAL) && !divide_busy && !divide_done && (error_phase != ERROR_DIVIDE);
  assign error_decide = (error_phase == ERROR_WAIT) && (step != STEP_IDLE) && magnitude_valid;
  assign error_direct = power_zero || difference_zero || difference_capped;
  assign error_divide_start = error_decide && !error_direct && !divide_busy && !divide_done && !reciprocal_divide_start;

  // an error division never starts in the reciprocal step, so the step alone picks the operands
  always_comb begin
    divide_start = reciprocal_divide_start || error_divide_start;
    if (step == STEP_RECIPROCAL) begin
      divide_remainder = 41'd8192;
      divide_divisor = 41'(normalized);
      divide_first_bit = 1'b0;
      divide_steps = 4'd9;
    end else begin
      divide_remainder = difference_magnitude[41:1];
      divide_divisor = error_power;
      divide_first_bit = difference_magnitude[0];
      divide_steps = 4'd3;
    end
  end

  // innovation variance, a value below one is taken as one, registered, then normalized
  // in halving stages
  logic signed [32:0] variance_sum;
  logic signed [31:0] variance_saturated;
  logic [31:0] variance;
  logic [31:0] variance_stage [6];
  logic [4:0]  variance_zeros;

  assign variance_sum = 33'(p00_predicted) + 33'(filter_r);
  assign variance_saturated = saturate_32(66'(variance_sum));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_ready <= 1'b0;
    end else begin
      variance_ready <= p00_predicted_ready;
    end
  end

  always_ff @(posedge clk) begin
    variance <= (variance_saturated < 32'sd1) ? 32'd1 : variance_saturated;
  end

  always_comb begin
    variance_stage[0] = variance;
    variance_zeros[4] = variance_stage[0][31:16] == '0;
    variance_stage[1] = variance_zeros[4] ? variance_stage[0] << 16 : variance_stage[0];
    variance_zeros[3] = variance_stage[1][31:24] == '0;
    variance_stage[2] = variance_zeros[3] ? variance_stage[1] << 8 : variance_stage[1];
    variance_zeros[2] = variance_stage[2][31:28] == '0;
    variance_stage[3] = variance_zeros[2] ? variance_stage[2] << 4 : variance_stage[2];
    variance_zeros[1] = variance_stage[3][31:30] == '0;
    variance_stage[4] = variance_zeros[1] ? variance_stage[3] << 2 : variance_stage[3];
    variance_zeros[0] = !variance_stage[4][31];
    variance_stage[5] = variance_zeros[0] ? variance_stage[4] << 1 : variance_stage[4];
  end

  // gains from the reciprocal products
  // the reciprocal products stay within 49 bits
  logic signed [48:0] gain_product_shifted;
  logic signed [32:0] gain0_limited;

  assign gain_product_shifted = $signed(product[48:0]) >>> gain_shift;

  always_comb begin
    if (!gain_product_shifted[48] && ((gain_product_shifted[47:17] != '0) || (gain_product_shifted[16] && (gain_product_shifted[15:0] != '0)))) begin
      gain0_limited = 33'sd65536;
    end else if (gain_product_shifted[48] && (gain_product_shifted[47:32] != '1)) begin
      gain0_limited = -33'sd4294967296;
    end else begin
      gain0_limited = gain_product_shifted[32:0];
    end
  end

  // the rounded product and the value it joins are registered first, and the adder,
  // saturation and clamp run in the next cycle
  logic signed [34:0] post_base;
  logic signed [31:0] post_term;
  logic               post_subtract;
  logic               post_needed;

  always_comb begin
    post_base = 35'(state_p01);
    post_term = product_round8;
    post_subtract = 1'b0;
    post_needed = 1'b1;
    case (product_tag)
      PRODUCT_T1: begin
      end
      PRODUCT_X1_STEP: begin
        post_base = 35'(state_x0);
      end
      PRODUCT_T2: begin
        post_base = 35'(p00_noise);
      end
      PRODUCT_K0_Y: begin
        post_base = 35'(x0_predicted);
        post_term = product_round16;
      end
      PRODUCT_K1_Y: begin
        post_base = 35'(state_x1);
        post_term = product_round16;
      end
      PRODUCT_K0_P00: begin
        post_base = 35'(p00_predicted);
        post_term = product_round16;
        post_subtract = 1'b1;
      end
      PRODUCT_K0_P01: begin
        post_base = 35'(p01_predicted);
        post_term = product_round16;
        post_subtract = 1'b1;
      end
      PRODUCT_K1_P01: begin
        post_base = 35'(p11_predicted);
        post_term = product_round16;
        post_subtract = 1'b1;
      end
      default: begin
        post_needed = 1'b0;
      end
    endcase
  end

  logic               rounded_valid;
  logic [3:0]         rounded_tag;
  logic signed [34:0] rounded_base;
  logic signed [31:0] rounded_term;
  logic [34:0]        rounded_addend;
  logic               rounded_subtract;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid && post_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rounded_tag <= product_tag;
      rounded_base <= post_base;
      rounded_term <= post_term;
      rounded_addend <= post_subtract ? ~35'(post_term) : 35'(post_term);
      rounded_subtract <= post_subtract;
    end
  end

  // the extra low bit turns the inverted term into a subtraction
  logic [35:0]        post_sum;
  logic signed [31:0] post_result;
  logic signed [31:0] post_result_positive;

  assign post_sum = {rounded_base, 1'b1} + {rounded_addend, rounded_subtract};
  assign post_result = saturate_32(66'($signed(post_sum[35:1])));
  assign post_result_positive = post_result[31] ? 32'sd0 : post_result;

  logic signed [32:0] residual_sum;
  logic signed [32:0] innovation_sum;
  logic signed [32:0] residual_round_sum;
  logic signed [23:0] delay_sum;

  assign residual_sum = 33'(innovation) - 33'(rounded_term);
  assign innovation_sum = 33'(measurement) - 33'(x0_predicted);
  assign residual_round_sum = 33'(residual) + 33'sd512;
  assign delay_sum = 24'(upd_context_delay) + 24'($signed(residual_round_sum[32:10]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      error_phase <= ERROR_WAIT;
      magnitude_valid <= 1'b0;
      upd_done <= 1'b0;
      tag_state_valid <= '0;
      entry_delay_valid <= '0;
      time_step_ready <= 1'b0;
      covariance_ready <= 1'b0;
      state_ready <= 1'b0;
      p01_predicted_ready <= 1'b0;
      x0_predicted_ready <= 1'b0;
      p00_predicted_ready <= 1'b0;
      reciprocal_ready <= 1'b0;
      gain0_ready <= 1'b0;
      gain1_ready <= 1'b0;
      measurement_ready <= 1'b0;
      arrival_ready <= 1'b0;
      innovation_ready <= 1'b0;
      x0_new_ready <= 1'b0;
      x1_new_ready <= 1'b0;
      residual_ready <= 1'b0;
      delay_new_ready <= 1'b0;
      p00_new_ready <= 1'b0;
      p01_new_ready <= 1'b0;
      p11_new_ready <= 1'b0;
    end else begin
      upd_done <= upd_finish;

      if (upd_start) begin
        magnitude_valid <= 1'b1;
      end

      if (step == STEP_IDLE) begin
        if (!queue_empty) begin
          step <= STEP_READ_BLINK;
          error_phase <= ERROR_WAIT;
          time_step_ready <= 1'b0;
          covariance_ready <= 1'b0;
          state_ready <= 1'b0;
          p01_predicted_ready <= 1'b0;
              x0_predicted_ready <= 1'b0;
              p00_predicted_ready <= 1'b0;
          reciprocal_ready <= 1'b0;
          gain0_ready <= 1'b0;
          gain1_ready <= 1'b0;
          measurement_ready <= 1'b0;
          arrival_ready <= 1'b0;
          innovation_ready <= 1'b0;
          x0_new_ready <= 1'b0;
          x1_new_ready <= 1'b0;
          residual_ready <= 1'b0;
              delay_new_ready <= 1'b0;
          p00_new_ready <= 1'b0;
          p01_new_ready <= 1'b0;
          p11_new_ready <= 1'b0;
        end
      end else if (upd_finish) begin
        step <= STEP_IDLE;
        tag_state_valid[upd_context_tag] <= 1'b1;
        entry_delay_valid[upd_context_entry] <= 1'b1;
      end else if (step_advance) begin
        step <= step_t'(step + 5'd1);
      end

      // delay error; the captured magnitudes stay in use until the division starts
      case (error_phase)
        ERROR_WAIT: begin
          if (error_decide && error_direct) begin
            error_phase <= ERROR_READY;
            magnitude_valid <= upd_start;
          end else if (error_divide_start) begin
            error_phase <= ERROR_DIVIDE;
            magnitude_valid <= upd_start;
          end
        end
        ERROR_DIVIDE: begin
          if (divide_done) begin
            error_phase <= ERROR_READY;
          end
        end
        default: begin
        end
      endcase

      if ((error_phase == ERROR_READY) && !measurement_ready && (step != STEP_IDLE)) begin
        measurement_ready <= 1'b1;
      end

      if (measurement_ready && !arrival_ready) begin
        arrival_ready <= 1'b1;
      end

      if (measurement_ready && x0_predicted_ready && !innovation_ready) begin
        innovation_ready <= 1'b1;
      end

      // read returns and products
      if (read_return_upd_time) begin
        time_step_ready <= 1'b1;
      end

      if (read_return_upd_covariance) begin
        covariance_ready <= 1'b1;
      end

      if (read_return_upd_state) begin
        state_ready <= 1'b1;
      end

      if (product_valid) begin
        case (product_tag)
          PRODUCT_K0: gain0_ready <= 1'b1;
          PRODUCT_K1: gain1_ready <= 1'b1;
          default: begin
          end
        endcase
      end

      if (rounded_valid) begin
        case (rounded_tag)
          PRODUCT_T1: p01_predicted_ready <= 1'b1;
          PRODUCT_X1_STEP: x0_predicted_ready <= 1'b1;
          PRODUCT_T2: p00_predicted_ready <= 1'b1;
          PRODUCT_K0_Y: begin
            x0_new_ready <= 1'b1;
            residual_ready <= 1'b1;
          end
          PRODUCT_K1_Y: x1_new_ready <= 1'b1;
          PRODUCT_K0_P00: p00_new_ready <= 1'b1;
          PRODUCT_K0_P01: p01_new_ready <= 1'b1;
          PRODUCT_K1_P01: p11_new_ready <= 1'b1;
          default: begin
          end
        endcase
      end

      if ((step != STEP_IDLE) && divide_done && (error_phase != ERROR_DIVIDE)) begin
        reciprocal_ready <= 1'b1;
      end

      if (residual_ready && !delay_new_ready) begin
        delay_new_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upd_start) begin
      difference_magnitude <= difference_forward[41] ? difference_backward : difference_forward;
      difference_negative <= difference_forward[41];
      difference_zero <= mag_e == mag_l;
      power_zero <= mag_p == 41'd0;
      error_power <= mag_p;
    end

    if ((step == STEP_IDLE) && !queue_empty) begin
      upd_context_tag <= queue_tag[queue_head];
      upd_context_entry <= queue_entry[queue_head];
      upd_context_time <= queue_time[queue_head];
      upd_context_delay <= queue_delay[queue_head];
      upd_context_shift <= {queue_shift[queue_head], 3'd0};
      upd_state_valid <= tag_state_valid[queue_tag[queue_head]];
      upd_entry_valid <= queue_entry_valid[queue_head];
    end

    // filter state, or the initial state for a tag never updated
    if (read_return_upd_blink) begin
      last_time_high <= upd_state_valid ? st_rdata[7:0] : upd_context_time[39:32];
    end

    if (read_return_upd_time) begin
      state_p11 <= upd_state_valid ? st_rdata[31:0] : P11_INIT;
      upd_time_step <= upd_state_valid ? time_step(step_difference) : 12'd0;
    end

    if (read_return_upd_covariance) begin
      state_p00 <= upd_state_valid ? st_rdata[31:0] : P00_INIT;
      state_p01 <= upd_state_valid ? st_rdata[63:32] : P01_INIT;
    end

    if (read_return_upd_state) begin
      state_x0 <= upd_state_valid ? st_rdata[31:0] : X0_INIT;
      state_x1 <= upd_state_valid ? st_rdata[63:32] : X1_INIT;
    end

    if (read_return_upd_entry) begin
      entry_count <= upd_entry_valid ? st_rdata[31:16] : 16'd0;
    end

    // time update, then the new state over the old
    if (product_valid) begin
      case (product_tag)
        PRODUCT_P00_NOISE: p00_noise <= product[33:0];
        PRODUCT_P11_NOISE: p11_predicted <= saturate_32(product);
        PRODUCT_K0: gain0 <= gain0_limited;
        PRODUCT_K1: gain1 <= saturate_32(66'(gain_product_shifted));
        default: begin
        end
      endcase
    end

    if (rounded_valid) begin
      case (rounded_tag)
        PRODUCT_T1: p01_predicted <= post_result;
        PRODUCT_X1_STEP: x0_predicted <= post_result;
        PRODUCT_T2: p00_predicted <= post_result;
        PRODUCT_K0_Y: begin
          state_x0 <= post_result;
          residual <= saturate_32(66'(residual_sum));
        end
        PRODUCT_K1_Y: state_x1 <= post_result;
        PRODUCT_K0_P00: state_p00 <= post_result_positive;
        PRODUCT_K0_P01: state_p01 <= post_result;
        PRODUCT_K1_P01: state_p11 <= post_result_positive;
        default: begin
        end
      endcase
    end

    // gain
    if ((step == STEP_SUM) && variance_ready) begin
      normalized <= variance_stage[5][31:16];
      gain_shift <= 5'd31 - variance_zeros;
    end

    if ((step != STEP_IDLE) && divide_done && (error_phase != ERROR_DIVIDE)) begin
      reciprocal <= divide_quotient[16:0];
    end

    // delay error and measurement
    if (error_decide) begin
      error_negative <= difference_negative;
      if (power_zero || difference_zero) begin
        delay_error <= 8'sd0;
      end else if (difference_capped) begin
        delay_error <= difference_negative ? -8'sd64 : 8'sd64;
      end
    end

    if ((error_phase == ERROR_DIVIDE) && divide_done) begin
      delay_error <= error_negative ? -8'(divide_quotient[5:0]) : 8'(divide_quotient[5:0]);
    end

    if ((error_phase == ERROR_READY) && !measurement_ready) begin
      measured_offset <= 12'(upd_context_shift) + 12'(delay_error);
      measurement <= 26'(26'(upd_context_shift) + 26'(delay_error) + 26'sd1024 - 26'(upd_context_delay)) <<< 8;
    end

    if (measurement_ready && !arrival_ready) begin
      arrival_time <= upd_context_time + 40'(measured_offset);
    end

    if (measurement_ready && x0_predicted_ready && !innovation_ready) begin
      innovation <= saturate_32(66'(innovation_sum));
    end

    // entry delay
    if (residual_ready && !delay_new_ready) begin
      if (delay_sum > 24'sd32767) begin
        delay_new <= 16'sh7fff;
      end else if (delay_sum < -24'sd32768) begin
        delay_new <= 16'sh8000;
      end else begin
        delay_new <= delay_sum[15:0];
      end
    end

    if (upd_finish) begin
      arrival <= arrival_time;
      upd_tag <= upd_context_tag;
      upd_anchor <= upd_context_entry[1:0];
    end
  end

  assign upd_ready = !magnitude_valid;

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      for (int slot = 0; slot < 4; slot++) begin
        queue_valid[slot] <= 1'b0;
      end
    end else begin
      if (shift_fire) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (upd_finish) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_fire) begin
      queue_tag[queue_tail] <= pred_context_tag;
      queue_entry[queue_tail] <= pred_context_entry;
      queue_time[queue_tail] <= pred_context_time;
      queue_seq[queue_tail] <= pred_context_seq;
      queue_delay[queue_tail] <= shift_delay;
      queue_shift[queue_tail] <= shift_clamped[10:3];
      queue_entry_valid[queue_tail] <= pred_entry_valid;
    end
  end

  always_comb begin
    upd_pending_tag_mask = '0;
    upd_pending_entry_mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (queue_valid[slot]) begin
        upd_pending_tag_mask[queue_tag[slot]] = 1'b1;
        upd_pending_entry_mask[queue_entry[slot]] = 1'b1;
      end
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pred_start || pred_ready);
      assert (!upd_start || !magnitude_valid);
    end
  end

endmodule
