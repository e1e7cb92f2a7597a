// a run with SDF works at the 10 ps resolution of the kit's cell models
`ifdef TIMED
`timescale 1ns/10ps
`else
`timescale 1ns/1ps
`endif

module cirt_mbist_tb;

  logic clk_core = 1'b0;
  logic win_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_din = 1'b0;
  logic [15:0] win_data = 16'h0;
  logic win_valid = 1'b0;
  wire ring_dout;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  int failures = 0;
  int fault_memory = -1;
  int groups = 3;
  string sdf_file = "";

  // In a run with SDF, ring_dout is strobed 10 ns before the next rising edge of ring_clk, inside the
  // 40 ns output delay of the constraints, rather than just after the edge that launched it.
  localparam real RING_STROBE = 90.0;

  // the first memory of the second group, reference bank 0, and the clock and DOUT of buffer 0
  wire second_group_enable;
  wire buffer_clock;
  wire [63:0] buffer_dout;
`ifdef PLAIN_NAMES
  assign second_group_enable = dut.u_core_2e_u_ref0_2e_u_macro.A_BIST_MEN;
  assign buffer_clock = dut.u_core_2e_u_buf0_2e_u_macro.A_BIST_CLK;
  assign buffer_dout = dut.u_core_2e_u_buf0_2e_u_macro.A_DOUT;
`elsif NETLIST
  assign second_group_enable = dut.\u_core.u_ref0.u_macro .A_BIST_MEN;
  assign buffer_clock = dut.\u_core.u_buf0.u_macro .A_BIST_CLK;
  assign buffer_dout = dut.\u_core.u_buf0.u_macro .A_DOUT;
`else
  assign second_group_enable = dut.u_core.u_ref0.u_macro.A_BIST_MEN;
  assign buffer_clock = dut.u_core.u_buf0.u_macro.A_BIST_CLK;
  assign buffer_dout = dut.u_core.u_buf0.u_macro.A_DOUT;
`endif

  // delay from the clock at buffer 0 to its DOUT changes, which shows whether delays took effect
  realtime buffer_edge = 0;
  realtime dout_delay;
  realtime dout_earliest = 1e9;
  realtime dout_latest = 0;
  always @(posedge buffer_clock)
    buffer_edge = $realtime;
  always @(buffer_dout)
    if (buffer_edge > 0) begin
      dout_delay = $realtime - buffer_edge;
      dout_earliest = dout_delay < dout_earliest ? dout_delay : dout_earliest;
      dout_latest = dout_delay > dout_latest ? dout_delay : dout_latest;
    end

  cirt_chip dut (
    .win_clk   (win_clk),
    .win_valid (win_valid),
    .win_data  (win_data),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .ring_dout (ring_dout)
  );

  always #4.34 clk_core = ~clk_core;
  always #6.51 win_clk = ~win_clk;
  always #50.0 ring_clk = ~ring_clk;

  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST = 7'h03;

  // one ring frame and its response
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] result);
    logic [40:0] frame;
    logic [40:0] response;
    bit started;
    frame = {1'b1, write, address, data};
    for (int i = 40; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_din = frame[i];
    end
    @(negedge ring_clk);
    ring_din = 1'b0;
    started = 1'b0;
    for (int edge_index = 0; edge_index < 64 && !started; edge_index++) begin
      @(posedge ring_clk);
      if (sdf_file == "")
        #1;
      else
        #(RING_STROBE);
      started = ring_dout === 1'b1;
    end
    if (!started) begin
      $display("MBIST FAIL: no ring response to address %h", address);
      $fatal(1);
    end
    if (sdf_file == "") begin
      for (int i = 40; i >= 0; i--) begin
        @(negedge ring_clk);
        response[i] = ring_dout;
      end
    end else begin
      response[40] = ring_dout;
      for (int i = 39; i >= 0; i--) begin
        @(posedge ring_clk);
        #(RING_STROBE);
        response[i] = ring_dout;
      end
    end
    repeat (20) @(negedge ring_clk);
    result = response[31:0];
  endtask

  // one MBIST run under both resets; returns the fail flags
  task automatic run_mbist(output logic [10:0] flags);
    logic [31:0] data;
    ring_access(1'b1, REG_CONTROL, 32'h7, data);
    ring_access(1'b1, REG_MBIST, 32'h1, data);

    // one group: once the second group's first memory is enabled, clearing the resets ends the run, and the
    // flags hold the first group's results
    if (groups == 1) begin
      wait (second_group_enable === 1'b1);
      $display("first group done at %0t", $time);
      ring_access(1'b1, REG_CONTROL, 32'h1, data);
    end
    data = 32'h0;
    for (int poll = 0; poll < 100 && !data[3]; poll++)
      ring_access(1'b0, REG_STATUS, 32'h0, data);
    if (!data[3]) begin
      $display("MBIST FAIL: done never set, STATUS %h", data);
      $fatal(1);
    end
    ring_access(1'b0, REG_MBIST, 32'h0, data);
    flags = data[10:0];
    ring_access(1'b1, REG_CONTROL, 32'h1, data);
  endtask

  initial begin
    logic [10:0] flags;
    logic [10:0] expected;

    void'($value$plusargs("fault=%d", fault_memory));
    void'($value$plusargs("groups=%d", groups));
    // the wires, then each cell's delays from a file of its own (checks/sdf/icarus_copy.py). The annotator
    // numbers the lines of its files as one, so the wires come first to keep their own line numbers.
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
`ifdef TIMED
`include "sdf_cells.vh"
`endif
      $display("annotated %s", sdf_file);
    end
    if (groups == 1 && fault_memory != -1 && fault_memory != 0 && fault_memory != 1 && fault_memory != 10) begin
      $display("MBIST FAIL: memory %0d is not in the first group", fault_memory);
      $fatal(1);
    end
    #0.5 rst_n = 1'b0;
    #400 rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    run_mbist(flags);
    if (groups == 1)
      $display("clean run of the first group: fail flags %b", flags);
    else
      $display("clean run: fail flags %b", flags);
    if (flags !== 11'h0) begin
      $display("MBIST FAIL: flags %b on good memories", flags);
      failures++;
    end

    // a DOUT bit stuck at 0 on one memory, with bank numbering as the fail flags give it
    if (fault_memory >= 0) begin
      // the netlist is flat, and its instance names keep the hierarchy as escaped names, or as plain names
      // in the copy that a run with SDF simulates (checks/sdf/icarus_copy.py)
`ifdef PLAIN_NAMES
      case (fault_memory)
        0: force dut.u_core_2e_u_buf0_2e_u_macro.A_DOUT[5] = 1'b0;
        1: force dut.u_core_2e_u_buf1_2e_u_macro.A_DOUT[5] = 1'b0;
        2: force dut.u_core_2e_u_ref0_2e_u_macro.A_DOUT[5] = 1'b0;
        3: force dut.u_core_2e_u_ref1_2e_u_macro.A_DOUT[5] = 1'b0;
        4: force dut.u_core_2e_u_ref2_2e_u_macro.A_DOUT[5] = 1'b0;
        5: force dut.u_core_2e_u_ref3_2e_u_macro.A_DOUT[5] = 1'b0;
        6: force dut.u_core_2e_u_ref4_2e_u_macro.A_DOUT[5] = 1'b0;
        7: force dut.u_core_2e_u_ref5_2e_u_macro.A_DOUT[5] = 1'b0;
        8: force dut.u_core_2e_u_ref6_2e_u_macro.A_DOUT[5] = 1'b0;
        9: force dut.u_core_2e_u_ref7_2e_u_macro.A_DOUT[5] = 1'b0;
        default: force dut.u_core_2e_u_state_2e_u_macro.A_DOUT[5] = 1'b0;
      endcase
`elsif NETLIST
      case (fault_memory)
        0: force dut.\u_core.u_buf0.u_macro .A_DOUT[5] = 1'b0;
        1: force dut.\u_core.u_buf1.u_macro .A_DOUT[5] = 1'b0;
        2: force dut.\u_core.u_ref0.u_macro .A_DOUT[5] = 1'b0;
        3: force dut.\u_core.u_ref1.u_macro .A_DOUT[5] = 1'b0;
        4: force dut.\u_core.u_ref2.u_macro .A_DOUT[5] = 1'b0;
        5: force dut.\u_core.u_ref3.u_macro .A_DOUT[5] = 1'b0;
        6: force dut.\u_core.u_ref4.u_macro .A_DOUT[5] = 1'b0;
        7: force dut.\u_core.u_ref5.u_macro .A_DOUT[5] = 1'b0;
        8: force dut.\u_core.u_ref6.u_macro .A_DOUT[5] = 1'b0;
        9: force dut.\u_core.u_ref7.u_macro .A_DOUT[5] = 1'b0;
        default: force dut.\u_core.u_state.u_macro .A_DOUT[5] = 1'b0;
      endcase
`else
      case (fault_memory)
        0: force dut.u_core.u_buf0.u_macro.A_DOUT[5] = 1'b0;
        1: force dut.u_core.u_buf1.u_macro.A_DOUT[5] = 1'b0;
        2: force dut.u_core.u_ref0.u_macro.A_DOUT[5] = 1'b0;
        3: force dut.u_core.u_ref1.u_macro.A_DOUT[5] = 1'b0;
        4: force dut.u_core.u_ref2.u_macro.A_DOUT[5] = 1'b0;
        5: force dut.u_core.u_ref3.u_macro.A_DOUT[5] = 1'b0;
        6: force dut.u_core.u_ref4.u_macro.A_DOUT[5] = 1'b0;
        7: force dut.u_core.u_ref5.u_macro.A_DOUT[5] = 1'b0;
        8: force dut.u_core.u_ref6.u_macro.A_DOUT[5] = 1'b0;
        9: force dut.u_core.u_ref7.u_macro.A_DOUT[5] = 1'b0;
        default: force dut.u_core.u_state.u_macro.A_DOUT[5] = 1'b0;
      endcase
`endif
      run_mbist(flags);
      expected = 11'(1) << fault_memory;
      $display("fault on memory %0d: fail flags %b", fault_memory, flags);
      if (flags !== expected) begin
        $display("MBIST FAIL: expected flags %b", expected);
        failures++;
      end
    end

    $display("buffer 0 DOUT changes %.3f to %.3f ns after its clock", dout_earliest, dout_latest);
    if (failures == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL");
    $finish;
  end

  initial begin
    #3ms;
    $display("MBIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
