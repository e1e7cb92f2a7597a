// a run with SDF works at the 10 ps resolution of the kit's cell models
`ifdef TIMED
`timescale 1ns/10ps
`else
`timescale 1ns/1ps
`endif

module cirt_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_HALF = 20.0;

  // tester timing at the pins in a run with SDF, from the shift mode's constraints
  localparam real INPUT_HOLD = 15.0;
  localparam real INPUT_SETTLE = 20.0;
  localparam real OUTPUT_STROBE = 30.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] win_data = 16'h0;
  wire ring_dout;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;

  cirt_chip dut (
    .win_clk   (1'b0),
    .win_valid (1'b0),
    .win_data  (win_data),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .ring_clk  (1'b0),
    .ring_din  (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .ring_dout (ring_dout)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  // mismatches of chain i over the whole stream for a given delay
  function automatic int mismatches(input int chain, input int delay, input int cycles);
    int count;
    count = 0;
    for (int c = delay; c < cycles; c++)
      if (shifted_out[c][chain] !== shifted_in[c - delay][chain])
        count++;
    return count;
  endfunction

  int cycles;
  int seed = 1;
  int value;
  int longest = 0;
  int failures = 0;
  int wrong;
  int found;
  string sdf_file = "";

  // delay from each rising edge of clk_core to the changes on rpt_data, which shows whether delays took effect
  realtime edge_time = 0;
  realtime output_delay;
  realtime earliest = 1e9;
  realtime latest = 0;
  always @(posedge clk_core)
    edge_time = $realtime;
  always @(rpt_data)
    if (edge_time > 0) begin
      output_delay = $realtime - edge_time;
      earliest = output_delay < earliest ? output_delay : earliest;
      latest = output_delay > latest ? output_delay : latest;
    end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    // the wires, then each cell's delays from a file of its own (checks/sdf/icarus_copy.py). The annotator
    // numbers the lines of its files as one, so the wires come first to keep their own line numbers.
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
`ifdef TIMED
`include "sdf_cells.vh"
`endif
      $display("annotated %s", sdf_file);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      longest = value > longest ? value : longest;
    end

    // pattern of one chain length, then as many flush bits, all pseudo-random
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than the bench holds");
      $finish;
    end
    void'($urandom(seed));
    for (int c = 0; c < cycles; c++)
      shifted_in[c] = CHAINS'($urandom);

    // test mode resets follow rst_n, so one pulse clears the flops before shifting
    #100 rst_n = 1'b1;
    repeat (2) begin
      #(SHIFT_HALF) clk_core = 1'b1;
      #(SHIFT_HALF) clk_core = 1'b0;
    end

    // With delays, the scan inputs are unknown from 15 to 20 ns after each rising edge of clk_core at its pin,
    // where the tester may change them, and the outputs are strobed 10 ns ahead of the next rising edge.
    if (sdf_file == "") begin
      for (int c = 0; c < cycles; c++) begin
        shifted_out[c] = rpt_data;
        win_data[CHAINS-1:0] = shifted_in[c];
        #(SHIFT_HALF) clk_core = 1'b1;
        #(SHIFT_HALF) clk_core = 1'b0;
      end
    end else begin
      for (int c = 0; c < cycles; c++) begin
        win_data[CHAINS-1:0] = shifted_in[c];
        #(OUTPUT_STROBE - INPUT_SETTLE) shifted_out[c] = rpt_data;
        #(2 * SHIFT_HALF - OUTPUT_STROBE) clk_core = 1'b1;
        #(INPUT_HOLD) win_data[CHAINS-1:0] = 'x;
        #(INPUT_SETTLE - INPUT_HOLD) clk_core = 1'b0;
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      wrong = mismatches(i, length[i], cycles);
      if (wrong == 0) begin
        $display("chain %0d length %0d: pattern of %0d bits and flush out unchanged", i, length[i], length[i]);
      end else begin
        found = -1;
        for (int delay = 1; delay < cycles / 2 && found < 0; delay++)
          if (mismatches(i, delay, cycles) == 0)
            found = delay;
        failures++;
        if (found >= 0)
          $display("chain %0d length %0d: %0d of %0d bits wrong, the pattern arrives after %0d cycles", i, length[i],
                   wrong, cycles - length[i], found);
        else
          $display("chain %0d length %0d: %0d of %0d bits wrong, the pattern never arrives", i, length[i], wrong,
                   cycles - length[i]);
      end
    end

    $display("rpt_data changes %.3f to %.3f ns after the rising edge of clk_core", earliest, latest);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
