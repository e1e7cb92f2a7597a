module cirt_reference_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_even,
  input  logic        read_odd,
  input  logic        bist_running,
  input  logic        bist_pair_odd,
  input  logic [63:0] dout_even,
  input  logic [63:0] dout_odd,
  output logic [63:0] dout
);

  logic select_odd_q;
  logic load_q;

  // the bank read in one cycle drives the pair's bus in the next, registered beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_odd_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      select_odd_q <= bist_running ? bist_pair_odd : read_odd;
      load_q <= read_even || read_odd || bist_running;
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      dout <= select_odd_q ? dout_odd : dout_even;
    end
  end

endmodule
