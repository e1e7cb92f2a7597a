module cirt_aligner #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [5:0]  shift,
  input  logic [2:0]         fraction,
  input  logic [3:0]         slot,
  output logic               read_enable,
  output logic               read_buffer,
  output logic [8:0]         read_address,
  input  logic [47:0]        row_data,
  output logic               tap_valid,
  output logic [5:0]         tap_index,
  output logic signed [15:0] tap_i,
  output logic signed [15:0] tap_q
);

  // one complex tap per cycle is implemented
  if (LANES != 1) begin : gen_lanes_check
    $error("LANES = %0d is not implemented", LANES);
  end

  localparam int LAST_STEP = 70;

  logic              active_q;
  logic [6:0]        step_q;
  logic [6:0]        step_next;
  logic signed [6:0] pair_start;
  logic [1:0]        lag;
  logic signed [6:0] first_row;
  logic [2:0]        offset;
  logic signed [6:0] first_row_q;
  logic [2:0]        offset_q;
  logic [2:0]        fraction_q;
  logic [3:0]        slot_q;
  logic [3:0]        slot_next;
  logic signed [6:0] first_row_next;
  logic signed [7:0] request_row;
  logic signed [7:0] capture_row;
  logic              capture_valid;
  logic [23:0]       low_tap_q;
  logic [23:0]       taps_q [8];
  logic [23:0]       taps_next [9];
  logic              shift_in;
  logic [23:0]       tap_in;
  logic              window_valid;
  logic [95:0]       window_q;

  // the first row read lies up to two rows after the window's first tap pair, so that every in-range
  // row is read within 64 cycles; the tap register is long enough to absorb that lag.
  assign pair_start = (7'(shift) - 7'sd1) >>> 1;
  assign lag = pair_start >= 0 ? 2'd0 : pair_start == -7'sd1 ? 2'd1 : 2'd2;
  assign first_row = pair_start + 7'(lag);
  assign offset = 3'({lag, 1'b0} + 3'd1 - 3'(!shift[0]));

  // pass control
  assign step_next = start ? 7'd0 : step_q + 7'd1;
  assign first_row_next = start ? first_row : first_row_q;
  assign slot_next = start ? slot : slot_q;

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
      first_row_q <= first_row;
      offset_q <= offset;
      fraction_q <= fraction;
      slot_q <= slot;
    end
  end

  // row reads on even steps 0 to 62
  assign request_row = 8'(first_row_next) + 8'(step_next[6:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_buffer <= 1'b0;
      read_address <= 9'd0;
    end else begin
      read_enable <= (start || active_q) && !step_next[0] && step_next <= 7'd62 && request_row >= 0 && request_row <= 8'sd31;
      read_buffer <= slot_next[0];
      read_address <= {slot_next[3:1], 1'b0, request_row[4:0]};
    end
  end

  // taps enter one per cycle, high tap of a row two cycles after its read, low tap one cycle later
  assign capture_row = 8'(first_row_q) + 8'(step_q[6:1]) - 8'sd1;
  assign capture_valid = step_q <= 7'd64 && capture_row >= 0 && capture_row <= 8'sd31;
  assign shift_in = active_q && step_q >= 7'd2 && step_q <= 7'd69;
  assign tap_in = step_q[0] ? low_tap_q : capture_valid ? row_data[47:24] : 24'd0;

  always_ff @(posedge clk) begin
    if (active_q && !step_q[0]) begin
      low_tap_q <= capture_valid ? row_data[23:0] : 24'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        taps_q[i] <= 24'd0;
      end
    end else if (start) begin
      for (int i = 0; i < 8; i++) begin
        taps_q[i] <= 24'd0;
      end
    end else if (shift_in) begin
      taps_q[0] <= tap_in;
      for (int i = 1; i < 8; i++) begin
        taps_q[i] <= taps_q[i-1];
      end
    end
  end

  // window of four taps for output step - 7, oldest tap first. It is selected from the tap register's
  // next contents and registered, because the offset multiplexer ahead of the products does not fit the
  // period; the register shifts in every step from 2 to 69, so the next contents are known a step early.
  assign window_valid = active_q && step_q >= 7'd7 && step_q <= 7'(LAST_STEP);

  always_comb begin
    taps_next[0] = tap_in;
    for (int i = 1; i < 9; i++) begin
      taps_next[i] = taps_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      window_q[24*j +: 24] <= taps_next[4'(offset_q) + 4'(3 - j)];
    end
  end

  cirt_interpolator u_interpolator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (window_valid),
    .in_index  (6'(step_q - 7'd7)),
    .fraction  (fraction_q),
    .taps      (window_q),
    .out_valid (tap_valid),
    .out_index (tap_index),
    .out_i     (tap_i),
    .out_q     (tap_q)
  );

endmodule
