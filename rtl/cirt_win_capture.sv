module cirt_win_capture (
  input  logic        clk,
  input  logic        win_valid,
  input  logic [15:0] win_data,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [16:0] fifo_word
);

  logic        valid_q;
  logic [15:0] data_q;
  logic        valid_last_q;

  // pad registers run through resets so that the gap flag is right at a reset release
  always_ff @(posedge clk) begin
    valid_q <= win_valid;
    data_q <= win_data;
    valid_last_q <= valid_q;
  end

  // the fifo write side ignores writes while it is in reset
  assign fifo_write = valid_q && !fifo_full;
  assign fifo_word = {!valid_last_q, data_q};

endmodule
