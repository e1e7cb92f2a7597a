module cirt_window_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [16:0] fifo_word,
  output logic        fifo_read,
  input  logic        phase_odd,
  input  logic        engine_in_reset,
  input  logic        pool_full,
  input  logic [3:0]  pool_wp,
  output logic        wr_en,
  output logic        wr_buf,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_commit,
  output logic        drop_pulse,
  output logic        sync_error_pulse,
  output logic        window_pulse
);

  localparam logic [15:0] SYNC_WORD = 16'hA5C3;
  localparam logic [6:0] LAST_WORD = 7'd103;
  // In traffic without gaps a word reaches the writer at most three core cycles after the one before it
  // (1.5 cycles of win_clk, and up to two cycles of jitter from the pointer synchronizers), so three core
  // cycles without a word mean that win_valid was low in a win_clk cycle and the next word follows a gap.
  localparam logic [1:0] QUIET_LAST = 2'd2;

  typedef enum logic [1:0] {
    HUNTING,
    LOCKED,
    ACTIVE
  } framing_t;

  framing_t    framing_q;
  logic [6:0]  index_q;
  logic [47:0] collect_q;
  logic [1:0]  tap_phase_q;
  logic [4:0]  tap_row_q;
  logic        keep_q;
  logic        tainted_q;
  logic [3:0]  slot_q;
  logic [103:0] sync_history_q;
  logic        pending_q;
  logic        pending_last_q;
  logic        pending_buf_q;
  logic [8:0]  pending_addr_q;
  logic [63:0] pending_data_q;
  logic        unproven_q;
  logic        confirm_q;
  logic [1:0]  quiet_q;

  logic [15:0] word;
  logic        after_gap;
  logic        take;
  logic        is_sync;
  logic        gap_error;
  logic        start;
  logic        locked_error;
  logic        advance;
  logic [6:0]  index_next;
  logic        header_done;
  logic        extra_done;
  logic        tap_done;
  logic        row_done;
  logic        keep_now;
  logic        decide;
  logic [63:0] row_data;
  logic [5:0]  row_number;
  logic [3:0]  row_slot;
  logic        confirm_bad;
  logic        confirm_end;

  assign word = fifo_word[15:0];
  assign after_gap = fifo_word[16];
  assign take = !fifo_empty;
  assign fifo_read = take;
  assign is_sync = word == SYNC_WORD;

  // framing
  assign gap_error = take && framing_q == ACTIVE && after_gap;
  assign locked_error = take && framing_q == LOCKED && !is_sync;
  assign advance = take && framing_q == ACTIVE && !after_gap;
  assign index_next = index_q + 7'd1;

  always_comb begin
    start = 1'b0;
    if (take && is_sync) begin
      case (framing_q)
        HUNTING: start = after_gap || sync_history_q[103];
        LOCKED: start = 1'b1;
        default: start = after_gap;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_q <= HUNTING;
    end else if (start) begin
      framing_q <= ACTIVE;
    end else if (gap_error || locked_error) begin
      framing_q <= HUNTING;
    end else if (advance && index_next == LAST_WORD) begin
      framing_q <= LOCKED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_history_q <= '0;
    end else if (take) begin
      sync_history_q <= {sync_history_q[102:0], is_sync};
    end
  end

  // A window whose phase rests on the history rule, and each window locked after it until a word follows a
  // gap, is unproven: its phase may be that of a sample word equal to the sync code. Its last row is held
  // until the next word shows the phase. A sync code or a gap before that word, or three core cycles without
  // a word, commit it; any other word discards it, and that word is the framing error of the locked check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unproven_q <= 1'b0;
    end else if (start) begin
      unproven_q <= !after_gap && (framing_q == HUNTING || unproven_q);
    end
  end

  assign confirm_bad = confirm_q && take && !is_sync && !after_gap;
  assign confirm_end = confirm_q && (take || quiet_q == QUIET_LAST || engine_in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_q <= 1'b0;
      quiet_q <= 2'd0;
    end else begin
      if (row_done && index_next == LAST_WORD) begin
        confirm_q <= unproven_q;
      end else if (confirm_end) begin
        confirm_q <= 1'b0;
      end
      quiet_q <= confirm_q && !confirm_end ? quiet_q + 2'd1 : 2'd0;
    end
  end

  // word position and row assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 7'd0;
      tap_phase_q <= 2'd0;
      tap_row_q <= 5'd0;
      collect_q <= '0;
    end else if (start) begin
      index_q <= 7'd0;
      tap_phase_q <= 2'd0;
      tap_row_q <= 5'd0;
    end else if (advance) begin
      index_q <= index_next;
      collect_q <= {collect_q[31:0], word};
      if (index_next >= 7'd8) begin
        tap_phase_q <= tap_done ? 2'd0 : tap_phase_q + 2'd1;
      end
      if (tap_done) begin
        tap_row_q <= tap_row_q + 5'd1;
      end
    end
  end

  assign header_done = advance && index_next == 7'd4;
  assign extra_done = advance && index_next == 7'd7;
  assign tap_done = advance && index_next >= 7'd8 && tap_phase_q == 2'd2;
  assign row_done = header_done || extra_done || tap_done;

  always_comb begin
    row_data = {16'h0000, collect_q[31:0], word};
    row_number = {1'b0, tap_row_q};
    if (header_done) begin
      row_data = {collect_q[47:0], word};
      row_number = 6'd32;
    end else if (extra_done) begin
      row_data = {collect_q[31:0], word, 16'h0000};
      row_number = 6'd33;
    end
  end

  // slot and drop decision, taken when the header row is complete
  assign decide = header_done;
  assign keep_now = !pool_full && !tainted_q && !engine_in_reset;
  assign row_slot = decide ? pool_wp : slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_q <= 1'b0;
      tainted_q <= 1'b0;
      slot_q <= 4'd0;
    end else begin
      if (start) begin
        keep_q <= 1'b0;
        tainted_q <= engine_in_reset;
      end else if (decide) begin
        keep_q <= keep_now;
        slot_q <= pool_wp;
      end else if (gap_error || engine_in_reset || (advance && index_next == LAST_WORD)) begin
        keep_q <= 1'b0;
      end
      if (!start && framing_q == ACTIVE && engine_in_reset) begin
        tainted_q <= 1'b1;
      end
    end
  end

  // one-row holding register, written in the next odd cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_last_q <= 1'b0;
      pending_buf_q <= 1'b0;
      pending_addr_q <= 9'd0;
      pending_data_q <= '0;
    end else if (row_done) begin
      pending_q <= (decide ? keep_now : keep_q) && !engine_in_reset;
      pending_last_q <= index_next == LAST_WORD;
      pending_buf_q <= row_slot[0];
      pending_addr_q <= {row_slot[3:1], row_number};
      pending_data_q <= row_data;
    end else if (wr_en || engine_in_reset || confirm_bad) begin
      pending_q <= 1'b0;
    end
  end

  assign wr_en = pending_q && phase_odd && !engine_in_reset && !confirm_q;
  assign wr_buf = pending_buf_q;
  assign wr_addr = pending_addr_q;
  assign wr_data = pending_data_q;
  assign wr_commit = wr_en && pending_last_q;

  // counter events
  assign drop_pulse = (decide && !keep_now) || (keep_q && engine_in_reset && !start) || (pending_q && pending_last_q && engine_in_reset);
  assign sync_error_pulse = gap_error || locked_error;
  assign window_pulse = wr_commit;

endmodule
