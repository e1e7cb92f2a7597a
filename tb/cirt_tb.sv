`timescale 1ns/1ps

module cirt_tb;

  localparam int WINDOW_WORDS = 104;
  localparam int MAX_WORDS = 41600;
  localparam int MAX_WINDOWS = MAX_WORDS / WINDOW_WORDS;
  localparam int MAX_REPORTS = 512;
  localparam int MAX_ERRORS = 8;
  localparam logic [15:0] SYNC_WORD = 16'hA5C3;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST = 7'h03;
  localparam logic [6:0] REG_DROPS = 7'h04;
  localparam logic [6:0] REG_SYNC_ERRORS = 7'h05;
  localparam logic [6:0] REG_WINDOWS = 7'h06;
  localparam logic [6:0] REG_REPORTS = 7'h07;
  localparam logic [6:0] REG_LEAK_SHIFT = 7'h08;
  localparam logic [6:0] REG_EDGE_RATIO = 7'h09;
  localparam logic [6:0] REG_FILTER_R = 7'h0A;
  localparam logic [6:0] REG_FILTER_Q0 = 7'h0B;
  localparam logic [6:0] REG_FILTER_Q1 = 7'h0C;
  localparam logic [6:0] REG_MEM_ADDR = 7'h10;
  localparam logic [6:0] REG_MEM_LOW = 7'h11;
  localparam logic [6:0] REG_MEM_HIGH = 7'h12;
  localparam logic [6:0] REG_MEM_COMMAND = 7'h13;

  localparam logic [31:0] CHIP_ID = 32'h4349_5254;

  // control bits
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] PORT_RESET = 32'h2;
  localparam logic [31:0] ENGINE_RESET = 32'h4;

  // status bits
  localparam int ENGINE_IDLE = 0;
  localparam int PORT_BUSY = 1;
  localparam int MBIST_RUNNING = 2;
  localparam int MBIST_DONE = 3;
  localparam int MBIST_REFUSED = 4;
  localparam int MEM_REFUSED = 5;

  // memory codes of MEM_ADDR
  localparam int MEMORY_BUF0 = 0;
  localparam int MEMORY_BUF1 = 1;
  localparam int MEMORY_REF0 = 2;
  localparam int MEMORY_STATE = 10;

  // pins
  logic clk_core = 1'b0;
  logic win_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic win_valid = 1'b0;
  logic [15:0] win_data = 16'h0000;
  logic ring_din = 1'b0;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  wire ring_dout;

  cirt_chip dut (
    .clk_core  (clk_core),
    .win_clk   (win_clk),
    .win_valid (win_valid),
    .win_data  (win_data),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // run settings
  string test_name = "";
  real core_period = 8.68;
  real win_period = 13.02;
  real ring_period = 100.0;
  real win_phase = 3.3;
  real ring_phase = 27.1;
  real input_delay = 2.5;
  real watchdog_us = 1000.0;

  int errors = 0;
  bit finished = 1'b0;
  bit checks_armed = 1'b0;

  // vectors
  logic [16:0] window_words [MAX_WORDS];
  int word_total = 0;
  int window_total = 0;
  logic [64:0] expected_reports [MAX_REPORTS];
  bit expected_optional [MAX_REPORTS];
  int expected_total = 0;
  int expected_next = 0;

  // received reports
  logic [63:0] received_reports [MAX_REPORTS];
  real report_start [MAX_REPORTS];
  int received_total = 0;
  int matched_total = 0;
  int skipped_total = 0;
  int report_bytes = 0;
  logic [63:0] report_shift = 64'h0;
  real report_launch = 0.0;
  real rpt_fall_time = 0.0;

  // input port state
  logic win_last = 1'b0;
  int win_current = 0;
  real win_rise_time = 0.0;
  real window_end [MAX_WINDOWS];
  logic [15:0] junk = 16'h1ACE;

  // ring state
  bit ring_busy = 1'b0;
  int ring_responses = 0;

  real reset_release_time = 0.0;
  real reset_assert_time = 0.0;

  // common tasks
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d reports received, %0d matched, %0d optional skipped, %0d expected", test_name, received_total, matched_total, skipped_total, expected_total);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      errors++;
      $display("BENCH FAIL %s at %s: %s", test_name, now_text(), message);
      if (errors >= MAX_ERRORS)
        finish_run();
    end
  endfunction

  function automatic void check_value(string label, logic [63:0] got, logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected %h, got %h", label, expected, got));
  endfunction

  function automatic logic [16:0] tap_magnitude(logic signed [15:0] re, logic signed [15:0] im);
    logic [16:0] abs_re;
    logic [16:0] abs_im;
    abs_re = re < 0 ? 17'(-32'(re)) : 17'(re);
    abs_im = im < 0 ? 17'(-32'(im)) : 17'(im);
    if (abs_re >= abs_im)
      return abs_re + (abs_im >> 2) + (abs_im >> 3);
    return abs_im + (abs_re >> 2) + (abs_re >> 3);
  endfunction

  function automatic int cycles_between(real from, real to);
    return $rtoi($ceil((to - from) / core_period - 0.001));
  endfunction

  // clocks and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.68;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    for (int i = 0; i < MAX_WORDS; i++)
      window_words[i] = 17'h10000;
    for (int i = 0; i < MAX_REPORTS; i++) begin
      expected_reports[i] = 65'h1_0000_0000_0000_0000;
      expected_optional[i] = 1'b0;
    end
    for (int i = 0; i < MAX_WINDOWS; i++)
      window_end[i] = 0.0;
    case (test_name)
      "workload": begin watchdog_us = 900.0; win_phase = 3.3; ring_phase = 27.1; end
      "capacity": begin watchdog_us = 300.0; win_phase = 9.7; ring_phase = 61.0; input_delay = 1.2; end
      "latency": begin watchdog_us = 200.0; win_phase = 1.9; ring_phase = 8.4; input_delay = 5.6; end
      "blinks": begin watchdog_us = 400.0; win_phase = 5.2; ring_phase = 44.4; end
      "overflow": begin watchdog_us = 400.0; win_phase = 11.6; ring_phase = 73.3; input_delay = 4.4; end
      "ring": begin watchdog_us = 4000.0; win_phase = 7.4; ring_phase = 12.9; end
      "mbist": begin watchdog_us = 900.0; win_phase = 2.6; ring_phase = 88.8; end
      "anchor": begin watchdog_us = 500.0; win_phase = 6.1; ring_phase = 35.0; input_delay = 1.5; end
      "idle": begin watchdog_us = 200.0; win_phase = 4.8; ring_phase = 50.5; end
      "resets": begin watchdog_us = 600.0; win_phase = 8.9; ring_phase = 19.6; end
      "report_reset": begin watchdog_us = 900.0; win_phase = 12.1; ring_phase = 66.6; end
      "discard": begin watchdog_us = 500.0; win_phase = 10.4; ring_phase = 3.9; input_delay = 3.7; end
      default: ;
    endcase
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(win_phase);
        forever #(win_period / 2.0) win_clk = ~win_clk;
      end
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    // rst_n falls before the first clock edge, so every asynchronous reset acts from a random start too
    #(0.5);
    rst_n = 1'b0;
    run_test();
    finish_run();
  end

  // input port
  always @(posedge win_clk) begin
    win_rise_time = $realtime;
    if (win_valid && win_last)
      window_end[win_current] = $realtime;
  end

  function automatic logic [15:0] next_junk();
    junk = {junk[14:0], junk[15] ^ junk[13] ^ junk[12] ^ junk[10]};
    return (junk[2:0] == 3'd5) ? SYNC_WORD : junk;
  endfunction

  task automatic align_drive(bit earliest);
    real since;
    since = $realtime - win_rise_time;
    if (earliest && since >= 1.0 && since <= 5.9)
      return;
    if (earliest && since < 1.0) begin
      #(1.0 - since);
      return;
    end
    @(posedge win_clk);
    #(earliest ? 1.0 : input_delay);
  endtask

  task automatic put_word(bit valid, logic [15:0] data, bit last, int index);
    win_valid = valid;
    win_data = data;
    win_last = last;
    win_current = index;
    @(posedge win_clk);
    #(input_delay);
  endtask

  task automatic idle_words(int count, bit quiet);
    for (int i = 0; i < count; i++)
      put_word(1'b0, quiet ? 16'h0000 : next_junk(), 1'b0, 0);
  endtask

  task automatic stop_words(bit quiet);
    win_valid = 1'b0;
    win_last = 1'b0;
    win_data = quiet ? 16'h0000 : next_junk();
  endtask

  // windows first to first + count - 1 with gap idle words between them, from a drive slot
  task automatic send_windows(int first, int count, int gap);
    for (int w = first; w < first + count; w++) begin
      if (w >= window_total) begin
        fail($sformatf("window %0d is not in the vector file (%0d windows)", w, window_total));
        return;
      end
      if (w > first)
        idle_words(gap, 1'b0);
      for (int i = 0; i < WINDOW_WORDS; i++)
        put_word(1'b1, window_words[w * WINDOW_WORDS + i][15:0], i == WINDOW_WORDS - 1, w);
    end
    stop_words(1'b0);
  endtask

  task automatic send_window_word(int w, int i);
    put_word(1'b1, window_words[w * WINDOW_WORDS + i][15:0], i == WINDOW_WORDS - 1, w);
  endtask

  function automatic logic [15:0] header_word(int w, int i);
    return window_words[w * WINDOW_WORDS + i][15:0];
  endfunction

  function automatic int window_tag(int w);
    return int'(header_word(w, 2) & 16'h1F);
  endfunction

  function automatic int window_anchor(int w);
    return int'(header_word(w, 3) & 16'h3);
  endfunction

  function automatic int window_entry(int w);
    return 4 * window_tag(w) + window_anchor(w);
  endfunction

  // report port
  always @(negedge rpt_clk)
    rpt_fall_time = $realtime;

  always @(posedge rpt_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_bytes = 0;
    end else if (checks_armed) begin
      if (rpt_valid === 1'b1) begin
        if (report_bytes == 0)
          report_launch = rpt_fall_time;
        report_shift = {report_shift[55:0], rpt_data};
        report_bytes++;
        if (report_bytes == 8) begin
          take_report(report_shift, report_launch);
          report_bytes = 0;
        end
      end else if (report_bytes != 0) begin
        fail($sformatf("report cut: rpt_valid fell after %0d bytes", report_bytes));
        report_bytes = 0;
      end
    end
  end

  function automatic void take_report(logic [63:0] value, real start);
    if (received_total < MAX_REPORTS) begin
      received_reports[received_total] = value;
      report_start[received_total] = start;
    end
    received_total++;
    while (1'b1) begin
      if (expected_next >= expected_total) begin
        fail($sformatf("unexpected report %0d: %h", received_total - 1, value));
        return;
      end
      if (expected_reports[expected_next][63:0] === value) begin
        expected_next++;
        matched_total++;
        return;
      end
      if (expected_optional[expected_next]) begin
        expected_next++;
        skipped_total++;
      end else begin
        fail($sformatf("report %0d (expected line %0d): expected %h, got %h", received_total - 1, expected_next, expected_reports[expected_next][63:0], value));
        expected_next++;
        return;
      end
    end
  endfunction

  // continuous checks
  real rpt_rise_time = 0.0;
  bit rpt_rise_valid = 1'b0;
  real rpt_change_time = 0.0;

  always @(rpt_valid or rpt_data)
    rpt_change_time = $realtime;

  always @(posedge rpt_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_rise_valid = 1'b0;
    end else begin
      if (checks_armed && rpt_rise_valid) begin
        if ($realtime - rpt_rise_time > 2.0 * core_period + 0.01 || $realtime - rpt_rise_time < 2.0 * core_period - 0.01)
          fail($sformatf("rpt_clk period %0.3f ns, expected %0.3f ns", $realtime - rpt_rise_time, 2.0 * core_period));
        if ($realtime - rpt_change_time < 0.5 * core_period)
          fail("rpt_valid or rpt_data changed at the rpt_clk rising edge");
      end
      rpt_rise_valid = checks_armed;
      rpt_rise_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (checks_armed && rst_n && $isunknown({rpt_clk, rpt_valid, rpt_data, ring_dout}))
      fail($sformatf("unknown value on the outputs: rpt_clk %b rpt_valid %b rpt_data %b ring_dout %b", rpt_clk, rpt_valid, rpt_data, ring_dout));
  end

  always @(negedge ring_clk) begin
    if (checks_armed && !ring_busy && ring_dout !== 1'b0)
      fail("ring_dout high with no ring access in progress");
  end

  // reset held: outputs at their reset values
  always @(negedge rst_n)
    reset_assert_time = $realtime;

  always @(negedge clk_core) begin
    if (checks_armed && !rst_n && $realtime - reset_assert_time > 30.0) begin
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low while rst_n is asserted");
      if (ring_dout !== 1'b0)
        fail("ring_dout not low while rst_n is asserted");
    end
  end

  // register ring host
  // ring_dout shows responses only, so its first high bit after the frame is the response's start bit
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] result);
    logic [40:0] frame;
    logic [40:0] response;
    int edge_index;
    int start_edge;
    frame = {1'b1, write, address, data};
    response = 41'h0;
    result = 32'h0;
    ring_busy = 1'b1;

    // frame, changing on falling edges
    for (int i = 40; i >= 0; i--) begin
      @(negedge ring_clk);
      if (ring_dout !== 1'b0)
        fail("ring: ring_dout not low while a frame shifts in");
      ring_din = frame[i];
    end
    @(negedge ring_clk);
    ring_din = 1'b0;

    // response start within 23 cycles after the edge that samples data bit 0
    start_edge = 0;
    edge_index = 41;
    while (start_edge == 0 && edge_index < 41 + 23) begin
      @(posedge ring_clk);
      edge_index++;
      #1;
      if (ring_dout === 1'b1) begin
        start_edge = edge_index;
        ring_responses++;
      end else if (ring_dout !== 1'b0) begin
        fail("ring: ring_dout unknown while waiting for the response");
      end
    end

    if (start_edge == 0) begin
      fail($sformatf("ring: no response to the %s of address %h within 23 cycles", write ? "write" : "read", address));
    end else begin
      for (int i = 40; i >= 0; i--) begin
        @(negedge ring_clk);
        response[i] = ring_dout;
      end
      if (response[40] !== 1'b1 || response[39] !== write || response[38:32] !== address)
        fail($sformatf("ring: response %h does not echo start, write %b and address %h", response, write, address));
      if (write && response[31:0] !== data)
        fail($sformatf("ring: write response to %h returns %h, written %h", address, response[31:0], data));
      result = response[31:0];
    end

    // ring_din low for 64 cycles after the frame
    while (edge_index < 41 + 64) begin
      @(posedge ring_clk);
      edge_index++;
      #1;
      if (start_edge != 0 && edge_index > start_edge + 40 && ring_dout !== 1'b0)
        fail("ring: ring_dout not low after the response");
    end
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(logic [6:0] address, logic [31:0] data);
    logic [31:0] result;
    ring_access(1'b1, address, data, result);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(string label, logic [6:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (register %h): expected %h under mask %h, got %h", label, address, expected & mask, mask, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  function automatic logic [31:0] status_word(bit idle, bit busy, bit running, bit done, bit refused, bit mem_refused, int pool);
    return {21'h0, pool[4:0], mem_refused, refused, done, running, busy, idle};
  endfunction

  // waits until the pool holds count windows
  task automatic wait_pool(int count, int attempts);
    logic [31:0] status;
    for (int i = 0; i < attempts; i++) begin
      read_status(status);
      if (int'(status[10:6]) == count)
        return;
      if (int'(status[10:6]) > 16)
        fail($sformatf("STATUS pool count %0d exceeds 16", status[10:6]));
    end
    fail($sformatf("pool count did not reach %0d", count));
  endtask

  task automatic memory_read(int memory, int row, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    ring_write(REG_MEM_ADDR, (memory << 9) | row);
    ring_write(REG_MEM_COMMAND, 32'd1);
    ring_read(REG_MEM_LOW, low);
    ring_read(REG_MEM_HIGH, high);
    data = {high, low};
  endtask

  task automatic memory_write(int memory, int row, logic [63:0] data);
    ring_write(REG_MEM_ADDR, (memory << 9) | row);
    ring_write(REG_MEM_LOW, data[31:0]);
    ring_write(REG_MEM_HIGH, data[63:32]);
    ring_write(REG_MEM_COMMAND, 32'd2);
  endtask

  // vectors
  // a load replaces every earlier word and line, since $readmemh leaves the rows past the file unchanged
  task automatic load_windows(string name);
    string path;
    path = {"tests/cases/", name, ".win.hex"};
    for (int i = 0; i < MAX_WORDS; i++)
      window_words[i] = 17'h10000;
    $readmemh(path, window_words);
    word_total = 0;
    while (word_total < MAX_WORDS && window_words[word_total][16] == 1'b0)
      word_total++;
    window_total = word_total / WINDOW_WORDS;
    if (word_total == 0 || word_total % WINDOW_WORDS != 0)
      fail($sformatf("%s holds %0d words, not a whole number of windows", path, word_total));
  endtask

  task automatic load_reports(string name);
    string path;
    path = {"tests/cases/", name, ".rpt.hex"};
    for (int i = 0; i < MAX_REPORTS; i++) begin
      expected_reports[i] = 65'h1_0000_0000_0000_0000;
      expected_optional[i] = 1'b0;
    end
    $readmemh(path, expected_reports);
    expected_next = 0;
    expected_total = 0;
    while (expected_total < MAX_REPORTS && expected_reports[expected_total][64] == 1'b0)
      expected_total++;
    if (expected_total == 0)
      fail($sformatf("%s holds no reports", path));
  endtask

  logic [40:0] configuration [16];
  int configuration_total = 0;

  task automatic load_configuration(string name);
    string path;
    path = {"tests/cases/", name, ".cfg.hex"};
    for (int i = 0; i < 16; i++)
      configuration[i] = 41'h100_0000_0000;
    $readmemh(path, configuration);
    configuration_total = 0;
    while (configuration_total < 16 && configuration[configuration_total][40] == 1'b0)
      configuration_total++;
    if (configuration_total == 0)
      fail($sformatf("%s holds no register writes", path));
  endtask

  // rst_n falls half a core cycle after the given byte of the next report and is held for four ring cycles
  task automatic cut_report(int bytes);
    int seen;
    real deadline;
    seen = 0;
    deadline = $realtime + 10000.0;
    while (seen < bytes && $realtime < deadline) begin
      @(posedge rpt_clk);
      if (rpt_valid === 1'b1)
        seen++;
    end
    if (seen < bytes)
      fail($sformatf("no report to cut: %0d bytes seen", seen));
    #(0.5 * core_period);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
  endtask

  // reset
  task automatic reset_chip();
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    release_reset();
  endtask

  // rst_n rises in the second half of a win_clk cycle, away from its edges
  task automatic release_reset();
    @(posedge win_clk);
    #(0.7 * win_period);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    checks_armed = 1'b1;
  endtask

  task automatic settle();
    repeat (3) @(posedge ring_clk);
  endtask

  // waits until expected report line index has been received or skipped, at most timeout_us
  task automatic wait_expected(int index, real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (expected_next <= index && $realtime < deadline)
      #(20.0);
    if (expected_next <= index)
      fail($sformatf("expected report line %0d not received within %0.1f us (%0d reports received)", index, timeout_us, received_total));
  endtask

  function automatic int last_mandatory();
    for (int i = expected_total - 1; i >= 0; i--)
      if (!expected_optional[i])
        return i;
    return -1;
  endfunction

  task automatic quiet_time(real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic check_all_expected();
    if (report_bytes != 0)
      fail($sformatf("a report stopped after %0d bytes", report_bytes));
    for (int i = expected_next; i < expected_total; i++)
      if (!expected_optional[i])
        fail($sformatf("expected report line %0d (%h) never arrived", i, expected_reports[i][63:0]));
  endtask

  task automatic check_counters(int windows, int reports, int drops, int sync_errors);
    check_register("WINDOW_COUNT", REG_WINDOWS, 32'hFFFF_FFFF, windows);
    check_register("REPORT_COUNT", REG_REPORTS, 32'hFFFF_FFFF, reports);
    check_register("DROP_COUNT", REG_DROPS, 32'hFFFF_FFFF, drops);
    check_register("SYNC_ERRORS", REG_SYNC_ERRORS, 32'hFFFF_FFFF, sync_errors);
  endtask

  // at the end: enabled, nothing queued, no MBIST flags
  task automatic check_final_status();
    check_register("STATUS at the end", REG_STATUS, 32'h0000_07FE, status_word(0, 0, 0, 0, 0, 0, 0));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "capacity": run_capacity();
      "latency": run_latency();
      "blinks": run_blinks();
      "overflow": run_overflow();
      "ring": run_ring();
      "mbist": run_mbist();
      "anchor": run_anchor();
      "idle": run_idle();
      "resets": run_resets();
      "report_reset": run_report_reset();
      "discard": run_discard();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    #(100.0);
  endtask

  // every window at line rate
  task automatic run_workload();
    load_windows("workload");
    load_reports("workload");
    reset_chip();
    settle();
    align_drive(1'b0);
    idle_words(8, 1'b0);
    send_windows(0, window_total, 0);
    wait_expected(last_mandatory(), 20.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(window_total, expected_total, 0, 0);
    check_final_status();
  endtask

  // paused pool of 16 windows, released, mean interval of the report starts
  task automatic run_capacity();
    real first_start;
    real last_start;
    int update_cycles;
    load_windows("capacity");
    load_reports("capacity");
    reset_chip();
    settle();
    ring_write(REG_CONTROL, 32'h0);
    check_register("CONTROL paused", REG_CONTROL, 32'h7, 32'h0);
    align_drive(1'b0);
    send_windows(0, window_total, 0);
    wait_pool(16, 6);
    check_register("STATUS full pool", REG_STATUS, 32'h0000_07FF, status_word(1, 0, 0, 0, 0, 0, 16));
    check_counters(16, 0, 0, 0);
    if (received_total != 0)
      fail($sformatf("%0d reports while the engine was paused", received_total));
    ring_write(REG_CONTROL, ENABLE);
    wait_expected(last_mandatory(), 40.0);
    quiet_time(2.0);
    check_all_expected();
    if (received_total >= 16) begin
      first_start = report_start[0];
      last_start = report_start[15];
      update_cycles = $rtoi((last_start - first_start) / core_period / 15.0 + 0.5);
      $display("FIGURE update_cycles %0d", update_cycles);
      if (update_cycles > 72)
        fail($sformatf("update_cycles %0d exceeds 72", update_cycles));
      for (int i = 1; i < 16; i++)
        if (report_start[i] - report_start[i - 1] < 16.0 * core_period - 0.01)
          fail($sformatf("reports %0d and %0d overlap", i - 1, i));
    end
    check_counters(16, 16, 0, 0);
    check_final_status();
  endtask

  // one window right after rst_n, one right after engine_reset is acknowledged
  task automatic run_latency();
    int latency_first;
    int latency_second;
    int responses;
    load_windows("latency");
    load_reports("latency");
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    release_reset();

    // the port accepts from the third win_clk rising edge after rst_n
    @(posedge win_clk);
    @(posedge win_clk);
    #(input_delay);
    send_windows(0, 1, 0);
    wait_expected(0, 10.0);
    latency_first = (received_total >= 1) ? cycles_between(window_end[0], report_start[0]) : 9999;
    $display("latency after rst_n: %0d core cycles", latency_first);

    ring_write(REG_CONTROL, ENABLE | ENGINE_RESET);
    check_register("CONTROL in engine reset", REG_CONTROL, 32'h7, ENABLE | ENGINE_RESET);
    responses = ring_responses;
    fork
      ring_write(REG_CONTROL, ENABLE);
      begin
        wait (ring_responses != responses);
        align_drive(1'b1);
        send_windows(1, 1, 0);
      end
    join
    wait_expected(1, 10.0);
    latency_second = (received_total >= 2) ? cycles_between(window_end[1], report_start[1]) : 9999;
    $display("latency after engine_reset: %0d core cycles", latency_second);
    $display("FIGURE latency_cycles %0d", (latency_first > latency_second) ? latency_first : latency_second);
    if (latency_first > 200 || latency_second > 200)
      fail($sformatf("latency %0d and %0d core cycles, limit 200", latency_first, latency_second));
    quiet_time(2.0);
    check_all_expected();
    check_counters(2, 2, 0, 0);
    check_final_status();
  endtask

  // blinks at line rate, then the same pattern into a paused pool
  task automatic run_blinks();
    int half;
    load_windows("blinks");
    load_reports("blinks");
    half = window_total / 2;
    reset_chip();
    settle();
    align_drive(1'b0);
    send_windows(0, half, 0);
    wait_expected(half - 1, 10.0);
    ring_write(REG_CONTROL, 32'h0);
    align_drive(1'b0);
    send_windows(half, window_total - half, 0);
    wait_pool(window_total - half, 6);
    if (received_total != half)
      fail($sformatf("%0d reports with the engine paused, %0d expected", received_total, half));
    ring_write(REG_CONTROL, ENABLE);
    wait_expected(last_mandatory(), 20.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(window_total, expected_total, 0, 0);
    check_final_status();
  endtask

  // 18 windows into a paused pool, then a bad sync word and a good window
  task automatic run_overflow();
    load_windows("overflow");
    load_reports("overflow");
    reset_chip();
    settle();
    ring_write(REG_CONTROL, 32'h0);
    align_drive(1'b0);
    send_windows(0, 18, 0);
    wait_pool(16, 6);
    check_counters(16, 0, 2, 0);
    if (received_total != 0)
      fail($sformatf("%0d reports while the engine was paused", received_total));
    ring_write(REG_CONTROL, ENABLE);
    wait_expected(15, 30.0);
    align_drive(1'b0);
    idle_words(20, 1'b0);
    send_windows(18, 1, 0);
    idle_words(20, 1'b0);
    send_windows(19, 1, 0);
    wait_expected(16, 10.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(17, 17, 2, 1);
    check_final_status();
  endtask

  // registers, configured windows, memory access while paused
  task automatic run_ring();
    logic [31:0] status;
    logic [63:0] row;
    int last_window;
    int entry;
    int tag;
    int count;
    int le;
    int last_of_tag;
    logic [16:0] peak;
    logic [16:0] largest;
    logic [15:0] sequence_word;
    logic [15:0] time_word;
    bit idle_seen;
    load_windows("ring");
    load_reports("ring");
    reset_chip();

    // first frame with its start bit on the third ring_clk edge after rst_n
    repeat (2) @(posedge ring_clk);

    // defaults
    check_register("ID", REG_ID, 32'hFFFF_FFFF, CHIP_ID);
    check_register("CONTROL default", REG_CONTROL, 32'hFFFF_FFFF, ENABLE);
    check_register("STATUS default", REG_STATUS, 32'hFFFF_FFFE, status_word(0, 0, 0, 0, 0, 0, 0));
    check_register("MBIST flags default", REG_MBIST, 32'h0000_07FF, 32'h0);
    check_counters(0, 0, 0, 0);
    check_register("LEAK_SHIFT default", REG_LEAK_SHIFT, 32'hFFFF_FFFF, 32'd3);
    check_register("EDGE_RATIO default", REG_EDGE_RATIO, 32'hFFFF_FFFF, 32'd64);
    check_register("FILTER_R default", REG_FILTER_R, 32'hFFFF_FFFF, 32'd4096);
    check_register("FILTER_Q0 default", REG_FILTER_Q0, 32'hFFFF_FFFF, 32'd16);
    check_register("FILTER_Q1 default", REG_FILTER_Q1, 32'hFFFF_FFFF, 32'd16);

    // read-only and unlisted addresses
    ring_write(REG_ID, 32'h1234_5678);
    check_register("ID after a write", REG_ID, 32'hFFFF_FFFF, CHIP_ID);
    ring_write(REG_WINDOWS, 32'h0000_5555);
    check_register("WINDOW_COUNT after a write", REG_WINDOWS, 32'hFFFF_FFFF, 32'h0);
    ring_write(7'h0E, 32'hFFFF_FFFF);
    check_register("unlisted 0x0E", 7'h0E, 32'hFFFF_FFFF, 32'h0);
    check_register("unlisted 0x7F", 7'h7F, 32'hFFFF_FFFF, 32'h0);

    // configuration for the run's windows, then fields wider than the registers
    load_configuration("ring");
    for (int i = 0; i < configuration_total; i++) begin
      ring_write(configuration[i][38:32], configuration[i][31:0]);
      check_register("configuration written", configuration[i][38:32], 32'hFFFF_FFFF, configuration[i][31:0]);
    end
    ring_write(REG_LEAK_SHIFT, 32'hFFFF_FFFA);
    check_register("LEAK_SHIFT with wide data", REG_LEAK_SHIFT, 32'hFFFF_FFFF, 32'd2);
    ring_write(REG_FILTER_Q1, 32'h0001_0010);
    check_register("FILTER_Q1 with wide data", REG_FILTER_Q1, 32'hFFFF_FFFF, 32'd16);

    align_drive(1'b0);
    send_windows(0, window_total, 0);
    wait_expected(last_mandatory(), 20.0);
    last_window = window_total - 1;

    // a memory command while the engine runs is refused
    ring_write(REG_MEM_LOW, 32'h5A5A_1234);
    ring_write(REG_MEM_ADDR, (MEMORY_BUF0 << 9) | 32);
    ring_write(REG_MEM_COMMAND, 32'd1);
    check_register("STATUS after a refused command", REG_STATUS, 32'h0000_07FE, status_word(0, 0, 0, 0, 0, 1, 0));
    check_register("MEM_DATA_LO after a refused read", REG_MEM_LOW, 32'hFFFF_FFFF, 32'h5A5A_1234);

    // pause and wait for idle
    ring_write(REG_CONTROL, 32'h0);
    idle_seen = 1'b0;
    for (int i = 0; i < 3 && !idle_seen; i++) begin
      read_status(status);
      idle_seen = status[ENGINE_IDLE];
    end
    if (!idle_seen)
      fail("STATUS.engine_idle not set after the pause");

    // header rows of the last window, first tap row of the one before
    memory_read(MEMORY_BUF0 + last_window % 2, 64 * ((last_window / 2) % 8) + 32, row);
    check_value("buffer header row 32", row, {header_word(last_window, 1), header_word(last_window, 2), header_word(last_window, 3), header_word(last_window, 4)});
    check_register("STATUS after an accepted command", REG_STATUS, 32'h0000_07FF, status_word(1, 0, 0, 0, 0, 0, 0));
    memory_read(MEMORY_BUF0 + last_window % 2, 64 * ((last_window / 2) % 8) + 33, row);
    check_value("buffer header row 33", row, {header_word(last_window, 5), header_word(last_window, 6), header_word(last_window, 7), 16'h0000});
    memory_read(MEMORY_BUF0 + (last_window - 1) % 2, 64 * (((last_window - 1) / 2) % 8), row);
    check_value("buffer tap row 0", row, {16'h0000, header_word(last_window - 1, 8), header_word(last_window - 1, 9), header_word(last_window - 1, 10)});

    // update count and leading edge in the entry row of the last window
    entry = window_entry(last_window);
    count = 0;
    le = -1;
    for (int w = 0; w < window_total; w++)
      if (window_entry(w) == entry)
        count++;
    for (int r = 0; r < received_total && r < window_total; r++)
      if (int'(received_reports[r][60:56]) == window_tag(last_window) && int'(received_reports[r][62:61]) == window_anchor(last_window))
        le = int'(received_reports[r][15:10]);
    memory_read(MEMORY_STATE, entry, row);
    check_value("entry row update count", row[31:16], count);
    check_value("entry row leading edge", row[37:32], le);
    if (row[54:38] == 17'd0)
      fail("entry row peak is 0 after a merge");
    peak = row[54:38];

    // merged reference word 8 (taps 16 and 17) of that entry
    memory_read(MEMORY_REF0, 4 * entry + 1, row);
    if (row == 64'd0)
      fail($sformatf("reference word 8 of entry %0d is 0 after its merges", entry));

    // the entry row's peak is the largest tap magnitude of the merged reference
    largest = 17'd0;
    for (int w = 0; w < 32; w++) begin
      memory_read(MEMORY_REF0 + w % 8, 4 * entry + w / 8, row);
      for (int t = 0; t < 2; t++)
        if (tap_magnitude(row[63 - 32 * t -: 16], row[47 - 32 * t -: 16]) > largest)
          largest = tap_magnitude(row[63 - 32 * t -: 16], row[47 - 32 * t -: 16]);
    end
    check_value("entry row peak against the merged reference", peak, largest);

    // last update time and blink in the tag rows
    tag = window_tag(last_window);
    last_of_tag = last_window;
    memory_read(MEMORY_STATE, 128 + 4 * tag + 2, row);
    check_value("tag row 2 last update time", row[63:32], {header_word(last_of_tag, 5), header_word(last_of_tag, 6)});
    memory_read(MEMORY_STATE, 128 + 4 * tag + 3, row);
    sequence_word = header_word(last_of_tag, 7);
    time_word = header_word(last_of_tag, 4);
    check_value("tag row 3 time and blink", row[15:0], {sequence_word[7:0], time_word[7:0]});

    // reference and state rows written and read back
    memory_write(MEMORY_REF0 + 5, 511, 64'h1357_9BDF_2468_ACE0);
    memory_write(MEMORY_STATE, 127, 64'hFEDC_BA98_7654_3210);
    memory_read(MEMORY_REF0 + 5, 511, row);
    check_value("reference 5 row 511 read back", row, 64'h1357_9BDF_2468_ACE0);
    memory_read(MEMORY_STATE, 127, row);
    check_value("state row 127 read back", row, 64'hFEDC_BA98_7654_3210);
    check_register("MEM_ADDR read back", REG_MEM_ADDR, 32'h0000_1FFF, (MEMORY_STATE << 9) | 127);
    memory_read(MEMORY_STATE, 256 + 127, row);
    check_value("state row 127 through row bit 8", row, 64'hFEDC_BA98_7654_3210);
    memory_read(12, 5, row);
    check_value("memory 12 reads 0", row, 64'h0);

    ring_write(REG_CONTROL, ENABLE);
    quiet_time(1.0);
    check_all_expected();
    check_counters(window_total, expected_total, 0, 0);
    check_final_status();
  endtask

  // MBIST between two groups of windows
  task automatic run_mbist();
    logic [31:0] status;
    bit done;
    int half;
    load_windows("mbist");
    load_reports("mbist");
    half = window_total / 2;
    reset_chip();
    settle();
    align_drive(1'b0);
    send_windows(0, half, 0);
    wait_expected(half - 1, 10.0);

    // refused without both resets
    ring_write(REG_MBIST, 32'h1);
    check_register("STATUS after a start without resets", REG_STATUS, 32'h0000_07FE, status_word(0, 0, 0, 0, 1, 0, 0));
    ring_write(REG_CONTROL, ENABLE | PORT_RESET);
    ring_write(REG_MBIST, 32'h1);
    check_register("STATUS after a start with port_reset alone", REG_STATUS, 32'h0000_07FE, status_word(0, 1, 0, 0, 1, 0, 0));

    // run
    ring_write(REG_CONTROL, ENABLE | PORT_RESET | ENGINE_RESET);
    ring_write(REG_MBIST, 32'h1);
    check_register("STATUS while MBIST runs", REG_STATUS, 32'h0000_07FE, status_word(0, 1, 1, 0, 0, 0, 0));
    ring_write(REG_MBIST, 32'h1);
    check_register("STATUS after a start during the run", REG_STATUS, 32'h0000_07DE, status_word(0, 1, 1, 0, 1, 0, 0));
    ring_write(REG_MEM_COMMAND, 32'd1);
    check_register("STATUS after a memory command during MBIST", REG_STATUS, 32'h0000_0024, 32'h0000_0024);
    done = 1'b0;
    for (int i = 0; i < 40 && !done; i++) begin
      read_status(status);
      done = status[MBIST_DONE];
    end
    if (!done)
      fail("MBIST did not finish");
    check_register("STATUS after MBIST", REG_STATUS, 32'h0000_07FE, status_word(0, 1, 0, 1, 1, 1, 0));
    check_register("MBIST fail flags", REG_MBIST, 32'h0000_07FF, 32'h0);

    // a second run aborted by clearing the resets
    ring_write(REG_MBIST, 32'h1);
    check_register("STATUS while the second MBIST runs", REG_STATUS, 32'h0000_07DE, status_word(0, 1, 1, 0, 0, 0, 0));
    ring_write(REG_CONTROL, ENABLE);
    check_register("STATUS after the abort", REG_STATUS, 32'h0000_07DE, status_word(0, 0, 0, 1, 0, 0, 0));
    check_register("MBIST fail flags after the abort", REG_MBIST, 32'h0000_07FF, 32'h0);
    align_drive(1'b0);
    send_windows(half, window_total - half, 0);
    wait_expected(last_mandatory(), 10.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(window_total, expected_total, 0, 0);
    check_register("MBIST fail flags at the end", REG_MBIST, 32'h0000_07FF, 32'h0);
  endtask

  // one anchor, a window in every fourth slot
  task automatic run_anchor();
    load_windows("anchor");
    load_reports("anchor");
    reset_chip();
    settle();
    align_drive(1'b0);
    send_windows(0, window_total, 3 * WINDOW_WORDS);
    wait_expected(last_mandatory(), 10.0);
    quiet_time(2.0);
    check_all_expected();
    for (int i = 0; i < received_total && i < window_total; i++)
      if (cycles_between(window_end[i], report_start[i]) > 200)
        fail($sformatf("window %0d alone took %0d core cycles to its report", i, cycles_between(window_end[i], report_start[i])));
    check_counters(window_total, expected_total, 0, 0);
    check_final_status();
  endtask

  // clocks only
  task automatic run_idle();
    reset_chip();
    quiet_time(60.0);
    $display("idle from %0.1f ns to %0.1f ns", reset_release_time, $realtime);
    if (received_total != 0 || report_bytes != 0)
      fail("a report appeared in the idle run");
    check_counters(0, 0, 0, 0);
    check_register("CONTROL", REG_CONTROL, 32'hFFFF_FFFF, ENABLE);
    check_final_status();
  endtask

  // port_reset in mid-window, rst_n in mid-traffic, then rst_n in the middle of a report
  task automatic run_resets();
    int responses;
    load_windows("resets");
    load_reports("resets");
    expected_optional[10] = 1'b1;
    expected_optional[11] = 1'b1;
    reset_chip();
    settle();

    // port_reset lands at about word 50 of w4, w5 follows while it is held
    align_drive(1'b0);
    fork
      send_windows(0, 6, 0);
      begin
        #((4 * WINDOW_WORDS + 50) * win_period - 42.0 * ring_period);
        ring_write(REG_CONTROL, ENABLE | PORT_RESET);
      end
    join
    check_register("STATUS in port_reset", REG_STATUS, 32'h0000_0002, 32'h0000_0002);
    check_register("WINDOW_COUNT in port_reset", REG_WINDOWS, 32'hFFFF_FFFF, 32'd4);
    check_register("DROP_COUNT in port_reset", REG_DROPS, 32'hFFFF_FFFF, 32'd0);
    check_register("SYNC_ERRORS in port_reset", REG_SYNC_ERRORS, 32'hFFFF_FFFF, 32'd0);

    // w6 at the first cycle after the acknowledge, line rate up to w14
    responses = ring_responses;
    fork
      ring_write(REG_CONTROL, ENABLE);
      begin
        wait (ring_responses != responses);
        align_drive(1'b1);
        for (int w = 6; w < 14; w++)
          for (int i = 0; i < WINDOW_WORDS; i++)
            send_window_word(w, i);
        for (int i = 0; i < 50; i++)
          send_window_word(14, i);

        // rst_n at word 50, w14 continues into the reset
        rst_n = 1'b0;
        for (int i = 50; i < 60; i++)
          send_window_word(14, i);
        win_data = header_word(14, 60);
        #(0.7 * win_period - input_delay);
        rst_n = 1'b1;
        reset_release_time = $realtime;

        // not accepted on the first two edges, w15 on the third
        @(posedge win_clk);
        #(input_delay);
        put_word(1'b0, next_junk(), 1'b0, 0);
        send_windows(15, 4, 0);
      end
    join
    wait_expected(last_mandatory(), 10.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(4, 4, 0, 0);
    check_register("CONTROL after rst_n", REG_CONTROL, 32'hFFFF_FFFF, ENABLE);
    check_final_status();

    // rst_n after the third byte of a report, then the same window from the initial state
    load_windows("latency");
    load_reports("latency");

    // only line 0, the window's report from the initial state
    expected_total = 1;
    align_drive(1'b0);
    idle_words(4, 1'b0);
    send_windows(0, 1, 0);
    cut_report(3);
    release_reset();
    @(posedge win_clk);
    @(posedge win_clk);
    #(input_delay);
    send_windows(0, 1, 0);
    wait_expected(0, 10.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(1, 1, 0, 0);
    check_final_status();
    run_false_phase();
  endtask

  // a sample word equal to the sync code after rst_n or port_reset in gapless traffic
  // the false window that window 2's word 8 + 3p starts is discarded at window 3's word 8 + 3p with one framing
  // error, and window 4 is the first reported
  task automatic run_false_phase();
    int pairs [4] = '{2, 30, 12, 30};
    int counts [4] = '{5, 7, 5, 7};
    int held [4] = '{2, 3, 0, 0};
    int spans [4] = '{0, 1, 0, 0};
    int committed [4] = '{1, 3, 4, 7};
    int sync_errors [4] = '{1, 1, 2, 3};
    int lines;
    int line;
    int first;
    int sample;
    int responses;
    int latency;
    real capture;
    load_windows("false_phase");
    load_reports("false_phase");
    lines = expected_total;
    line = 0;
    first = 0;

    for (int c = 0; c < 4; c++) begin
      sample = 8 + 3 * pairs[c];
      if (held[c] != 0) begin
        // window 0's report is lost to the rst_n pulse
        expected_optional[line] = 1'b1;
        line += counts[c] - 3;
        expected_total = line;

        // rst_n low for 6.6 or 19.6 ns after word 1 or 2 of window 1, the port takes word 4 or 6 again
        align_drive(1'b0);
        idle_words(4, 1'b0);
        for (int i = 0; i < WINDOW_WORDS; i++)
          send_window_word(first, i);
        for (int i = 0; i < held[c]; i++)
          send_window_word(first + 1, i);
        fork
          begin
            rst_n = 1'b0;
            #((0.7 + spans[c]) * win_period - input_delay);
            rst_n = 1'b1;
            reset_release_time = $realtime;
          end
          for (int i = held[c]; i < WINDOW_WORDS; i++)
            send_window_word(first + 1, i);
        join
        send_windows(first + 2, counts[c] - 2, 0);
      end else begin
        line += counts[c] - 4;
        expected_total = line;

        // window 1's sync word 6 to 7 win_clk cycles before the stage captures the clearing frame, whose response
        // starts 3 or 4 ring_clk cycles later, before word 8 + 3p
        ring_write(REG_CONTROL, ENABLE | PORT_RESET);
        @(negedge ring_clk);
        capture = $realtime + 42.5 * ring_period;
        responses = ring_responses;
        fork
          ring_write(REG_CONTROL, ENABLE);
          begin
            #(capture - (WINDOW_WORDS + 8) * win_period - $realtime);
            align_drive(1'b0);
            for (int i = 0; i < WINDOW_WORDS; i++)
              send_window_word(first, i);
            for (int i = 0; i < WINDOW_WORDS; i++) begin
              if (i == sample && ring_responses == responses)
                fail($sformatf("false phase: the response to the clearing write starts after word %0d of window %0d", sample, first + 1));
              send_window_word(first + 1, i);
            end
            send_windows(first + 2, counts[c] - 2, 0);
          end
        join
      end

      wait_expected(line - 1, 10.0);

      // latency of window 4 framed by the history rule, with an idle line after it
      if (counts[c] == 5 && received_total > 0 && received_reports[received_total - 1] === expected_reports[line - 1][63:0]) begin
        latency = cycles_between(window_end[first + 4], report_start[received_total - 1]);
        $display("latency of a window framed by the history rule, case %0d: %0d core cycles", c, latency);
        if (latency > 200)
          fail($sformatf("latency %0d core cycles of window %0d, limit 200", latency, first + 4));
      end
      check_all_expected();
      check_register("WINDOW_COUNT", REG_WINDOWS, 32'hFFFF_FFFF, committed[c]);
      check_register("DROP_COUNT", REG_DROPS, 32'hFFFF_FFFF, 32'd0);
      check_register("SYNC_ERRORS", REG_SYNC_ERRORS, 32'hFFFF_FFFF, sync_errors[c]);
      first += counts[c];
    end
    if (line != lines || first != window_total)
      fail($sformatf("false_phase vectors hold %0d windows and %0d reports, the cases take %0d and %0d", window_total, lines, first, line));
    check_final_status();
  endtask

  // engine_reset swept over the byte positions of a report
  task automatic run_report_reset();
    real latency;
    real land_target;
    real first_edge;
    real ring_edge;
    int byte_position;
    int edge_count;
    int responses;
    int received_before;
    int optional_received;
    logic [31:0] data;
    load_windows("report_reset");
    load_reports("report_reset");
    for (int i = 0; i < expected_total; i += 2)
      expected_optional[i] = 1'b1;
    reset_chip();
    settle();
    latency = 190.0;
    optional_received = 0;

    for (int pair = 0; pair < window_total / 2; pair++) begin
      byte_position = (pair + 7) % 8;
      received_before = received_total;

      // the write lands 41.5 ring cycles and about 6.5 core cycles after its first falling edge (measured)
      @(negedge ring_clk);
      ring_edge = $realtime + ring_period;
      land_target = ring_edge + 41.5 * ring_period + 6.5 * core_period;
      first_edge = land_target - (latency + 2.0 * byte_position + 1.0) * core_period - (WINDOW_WORDS - 1) * win_period;
      edge_count = $rtoi((first_edge - win_rise_time) / win_period + 0.5);
      fork
        ring_write(REG_CONTROL, ENABLE | ENGINE_RESET);
        begin
          if (win_rise_time + (edge_count - 1) * win_period + input_delay < $realtime + 1.0)
            fail("report_reset: window start lies in the past");
          else
            #(win_rise_time + (edge_count - 1) * win_period + input_delay - $realtime);
          send_windows(2 * pair, 1, 0);
        end
      join

      // the next window at the first cycle after the clearing acknowledge
      responses = ring_responses;
      fork
        ring_write(REG_CONTROL, ENABLE);
        begin
          wait (ring_responses != responses);
          align_drive(1'b1);
          send_windows(2 * pair + 1, 1, 0);
        end
      join
      wait_expected(2 * pair + 1, 10.0);
      quiet_time(0.5);
      if (received_total - received_before == 2)
        optional_received++;
      if (received_total > received_before) begin
        latency = cycles_between(window_end[2 * pair + 1], report_start[received_total - 1]);
        $display("engine_reset at byte %0d: report %s, next window's latency %0.0f", byte_position, received_total - received_before == 2 ? "complete" : "absent", latency);
      end
    end
    quiet_time(1.0);
    check_all_expected();
    check_register("WINDOW_COUNT", REG_WINDOWS, 32'hFFFF_FFFF, 32'd16);
    check_register("DROP_COUNT", REG_DROPS, 32'hFFFF_FFFF, 32'd0);
    check_register("SYNC_ERRORS", REG_SYNC_ERRORS, 32'hFFFF_FFFF, 32'd0);
    ring_read(REG_REPORTS, data);
    if (data < 8 + optional_received || data > 16)
      fail($sformatf("REPORT_COUNT %0d, expected %0d to 16", data, 8 + optional_received));
    check_final_status();
  endtask

  // engine_reset with queued and arriving windows, then a gap inside a window and framing by the history
  task automatic run_discard();
    load_windows("capacity");
    load_reports("capacity");
    reset_chip();
    settle();

    // queued windows are lost and not counted
    ring_write(REG_CONTROL, 32'h0);
    align_drive(1'b0);
    send_windows(0, 4, 0);
    wait_pool(4, 4);
    ring_write(REG_CONTROL, ENGINE_RESET);
    check_register("STATUS in engine_reset", REG_STATUS, 32'h0000_07C6, status_word(0, 0, 0, 0, 0, 0, 0));
    check_counters(4, 0, 0, 0);

    // windows arriving in engine_reset are framed, discarded and counted
    align_drive(1'b0);
    send_windows(4, 3, 5);
    check_counters(4, 0, 3, 0);

    // a window whose sync word comes before the clearing write is discarded too
    fork
      ring_write(REG_CONTROL, ENABLE);
      begin
        #(32.0 * ring_period);
        align_drive(1'b0);
        send_windows(7, 1, 0);
      end
    join
    check_counters(4, 0, 4, 0);

    // gap at word 30: framing error, then the next sync word 104 words after the first one
    align_drive(1'b0);
    idle_words(4, 1'b0);
    for (int i = 0; i < 30; i++)
      send_window_word(0, i);
    put_word(1'b0, next_junk(), 1'b0, 0);
    for (int i = 30; i < WINDOW_WORDS; i++)
      send_window_word(0, i);
    send_windows(0, window_total, 0);
    wait_expected(last_mandatory(), 20.0);
    quiet_time(2.0);
    check_all_expected();
    check_counters(4 + window_total, expected_total, 4, 1);
    check_final_status();
  endtask

endmodule
