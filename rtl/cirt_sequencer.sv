module cirt_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_odd,
  input  logic               engine_enable,

  // buffer pool
  input  logic               wr_commit,
  output logic               pool_full,
  output logic [3:0]         pool_wp,
  output logic [4:0]         pool_count,

  // header rows
  output logic               header_read,
  output logic               header_buffer,
  output logic [8:0]         header_address,
  input  logic               header_grant,
  input  logic [63:0]        buffer0_data,
  input  logic [63:0]        buffer1_data,

  // tracker
  output logic               pred_start,
  output logic [4:0]         pred_tag,
  output logic [6:0]         pred_entry,
  output logic [39:0]        pred_time,
  output logic [7:0]         pred_seq,
  input  logic               pred_ready,
  input  logic               pred_wait,
  input  logic               pred_done,
  input  logic signed [5:0]  pred_n,
  input  logic [2:0]         pred_f,
  output logic               upd_start,
  input  logic               upd_ready,
  input  logic               upd_done,
  input  logic [39:0]        arrival,
  input  logic [4:0]         upd_tag,
  input  logic [1:0]         upd_anchor,

  // correlation pass
  output logic               correlate_start,
  output logic signed [5:0]  correlate_shift,
  output logic [2:0]         correlate_fraction,
  output logic [3:0]         correlate_slot,
  output logic [6:0]         correlate_entry,
  output logic               correlate_reference_valid,
  input  logic               correlate_result_valid,
  input  logic [40:0]        correlate_mag_p,

  // merge pass
  output logic               merge_start,
  output logic signed [5:0]  merge_shift,
  output logic [2:0]         merge_fraction,
  output logic [3:0]         merge_slot,
  output logic [6:0]         merge_entry,
  output logic               merge_reference_valid,
  input  logic               merge_write,
  input  logic [8:0]         merge_write_row,
  input  logic [4:0]         merge_write_word,
  input  logic               merge_done,
  input  logic [5:0]         merge_edge,

  // report
  output logic               report_push,
  output logic [63:0]        report,
  input  logic               report_ready,

  // root clock gate enables, one cycle ahead of the unit
  output logic               correlate_clock_enable,
  output logic               merge_clock_enable,
  output logic               tracker_clock_enable,

  output logic               engine_idle,

  // reads issued this cycle, for the conflict check
  input  logic [1:0]         align_buffer_reads,
  input  logic [1:0]         merge_buffer_reads,
  input  logic [1:0]         header_buffer_reads,
  input  logic [3:0]         correlate_pair_reads,
  input  logic [3:0]         merge_pair_reads
);

  localparam logic [8:0] AGE_IDLE = 9'd300;
  localparam logic [8:0] AGE_STARTING = 9'd511;

  // pool
  logic [3:0]        write_pointer_q;
  logic [3:0]        read_pointer_q;
  logic [4:0]        count_q;
  logic [4:0]        awaiting_header_q;
  logic [3:0]        header_pointer_q;
  logic              slot_free;

  // header
  logic              header_busy_q;
  logic              header_second_q;
  logic [3:0]        header_slot_q;
  logic [1:0]        grant_pipe_q;
  logic [1:0]        grant_row_pipe_q;
  logic              header_full_q;
  logic [4:0]        header_tag_q;
  logic [1:0]        header_anchor_q;
  logic [39:0]       header_time_q;
  logic [7:0]        header_seq_q;
  logic [63:0]       header_data;
  logic              header_start;

  // predict
  logic              predict_go;
  logic              predict_busy_q;
  logic [3:0]        predict_slot_q;
  logic [6:0]        predict_entry_q;
  logic              ready_full_q;
  logic signed [5:0] ready_shift_q;
  logic [2:0]        ready_fraction_q;
  logic              window_ready;
  logic signed [5:0] window_shift;
  logic [2:0]        window_fraction;

  // correlation schedule
  logic [8:0]        age_q;
  logic [9:0]        distance;
  logic [6:0]        last_entry_q;
  logic              same_entry;
  logic              phase_allowed;
  logic              correlate_go;
  logic [127:0]      reference_valid_q;

  // merge schedule
  logic              scheduled_q;
  logic [3:0]        schedule_count_q;
  logic signed [5:0] scheduled_shift_q;
  logic [2:0]        scheduled_fraction_q;
  logic [3:0]        scheduled_slot_q;
  logic [6:0]        scheduled_entry_q;
  logic              scheduled_reference_valid_q;
  logic [1:0]        merges_open_q;
  logic [6:0]        merge_age_q;

  // report assembly
  logic [10:0]       quality_fifo_q [2];
  logic [1:0]        quality_write_q;
  logic [1:0]        quality_read_q;
  logic [46:0]       update_fifo_q [2];
  logic [1:0]        update_write_q;
  logic [1:0]        update_read_q;
  logic              edge_valid_q;
  logic [5:0]        edge_q;
  logic              report_form;
  logic [9:0]        quality_low;
  logic [10:0]       quality_head;
  logic [46:0]       update_head;
  logic [4:0]        windows_q;
  logic [4:0]        tracker_tail_q;

  // pool, slot freed once the merge pass's buffer reads are over
  assign slot_free = merge_age_q == 7'd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (wr_commit) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (slot_free) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      count_q <= count_q + 5'(wr_commit) - 5'(slot_free);
    end
  end

  assign pool_full = count_q == 5'd16;
  assign pool_wp = write_pointer_q;
  assign pool_count = count_q;

  // header rows 32 and 33 of the next committed window, on odd cycles the writer leaves free
  assign header_start = engine_enable && !header_busy_q && !header_full_q && awaiting_header_q != 5'd0;
  assign header_data = header_slot_q[0] ? buffer1_data : buffer0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_header_q <= 5'd0;
      header_pointer_q <= 4'd0;
      header_busy_q <= 1'b0;
      header_read <= 1'b0;
      header_second_q <= 1'b0;
      header_slot_q <= 4'd0;
      grant_pipe_q <= 2'd0;
      grant_row_pipe_q <= 2'd0;
      header_full_q <= 1'b0;
    end else begin
      awaiting_header_q <= awaiting_header_q + 5'(wr_commit) - 5'(header_start);
      grant_pipe_q <= {grant_pipe_q[0], header_grant};
      grant_row_pipe_q <= {grant_row_pipe_q[0], header_second_q};

      if (header_start) begin
        header_busy_q <= 1'b1;
        header_read <= 1'b1;
        header_second_q <= 1'b0;
        header_slot_q <= header_pointer_q;
        header_pointer_q <= header_pointer_q + 4'd1;
      end

      if (header_grant) begin
        header_second_q <= 1'b1;
        if (header_second_q) begin
          header_read <= 1'b0;
        end
      end

      if (grant_pipe_q[1] && grant_row_pipe_q[1]) begin
        header_busy_q <= 1'b0;
        header_full_q <= 1'b1;
      end

      if (pred_start) begin
        header_full_q <= 1'b0;
      end
    end
  end

  assign header_buffer = header_slot_q[0];
  assign header_address = {header_slot_q[3:1], 5'b10000, header_second_q};

  always_ff @(posedge clk) begin
    if (grant_pipe_q[1] && !grant_row_pipe_q[1]) begin
      header_tag_q <= header_data[36:32];
      header_anchor_q <= header_data[17:16];
      header_time_q[39:32] <= header_data[7:0];
    end
    if (grant_pipe_q[1] && grant_row_pipe_q[1]) begin
      header_time_q[31:0] <= header_data[63:32];
      header_seq_q <= header_data[23:16];
    end
  end

  assign pred_tag = header_tag_q;
  assign pred_entry = {header_tag_q, header_anchor_q};
  assign pred_time = header_time_q;
  assign pred_seq = header_seq_q;

  // predict; the tracker holds back a new blink of a tag, or a window of an entry, with updates pending
  assign predict_go = header_full_q && engine_enable && pred_ready && !pred_wait && !pred_start
                      && !predict_busy_q && !ready_full_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_start <= 1'b0;
      predict_busy_q <= 1'b0;
      predict_slot_q <= 4'd0;
      predict_entry_q <= 7'd0;
      ready_full_q <= 1'b0;
      ready_shift_q <= 6'sd0;
      ready_fraction_q <= 3'd0;
    end else begin
      pred_start <= predict_go;
      if (pred_start) begin
        predict_busy_q <= 1'b1;
        predict_slot_q <= header_slot_q;
        predict_entry_q <= pred_entry;
      end
      if (pred_done) begin
        predict_busy_q <= 1'b0;
        ready_shift_q <= pred_n;
        ready_fraction_q <= pred_f;
      end
      if (correlate_go) begin
        ready_full_q <= 1'b0;
      end else if (pred_done) begin
        ready_full_q <= 1'b1;
      end
    end
  end

  assign window_ready = ready_full_q || pred_done;
  assign window_shift = ready_full_q ? ready_shift_q : pred_n;
  assign window_fraction = ready_full_q ? ready_fraction_q : pred_f;

  // correlation start, decided two cycles ahead in an even cycle. With the last correlation's merge
  // still scheduled or reading, the distance must be 72 plus a multiple of 16, which keeps the two
  // passes' reference reads four banks apart. A window of that merge's entry waits until the merge
  // has written word 0 and stays behind its writes (distance 88 or more).
  assign distance = 10'(age_q) + 10'd2;
  assign same_entry = last_entry_q == predict_entry_q;
  assign phase_allowed = distance[3:0] == 4'd8;

  always_comb begin
    correlate_go = 1'b0;
    if (!phase_odd && window_ready && age_q != AGE_STARTING && distance >= 10'd72) begin
      if (distance >= 10'd144) begin
        correlate_go = 1'b1;
      end else if (phase_allowed && (!same_entry || distance >= 10'd88)) begin
        correlate_go = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= AGE_IDLE;
      last_entry_q <= 7'd0;
      correlate_start <= 1'b0;
      correlate_shift <= 6'sd0;
      correlate_fraction <= 3'd0;
      correlate_slot <= 4'd0;
      correlate_entry <= 7'd0;
      correlate_reference_valid <= 1'b0;
    end else begin
      correlate_start <= correlate_go;
      if (correlate_go) begin
        age_q <= AGE_STARTING;
        last_entry_q <= predict_entry_q;
        correlate_shift <= window_shift;
        correlate_fraction <= window_fraction;
        correlate_slot <= predict_slot_q;
        correlate_entry <= predict_entry_q;
        correlate_reference_valid <= reference_valid_q[predict_entry_q]
                                     || (same_entry && distance < 10'd144);
      end else if (age_q != AGE_IDLE) begin
        age_q <= age_q + 9'd1;
      end
    end
  end

  // entry reference valid, set by the merge's write of word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid_q <= '0;
    end else if (merge_write && merge_write_word == 5'd0) begin
      reference_valid_q[merge_write_row[8:2]] <= 1'b1;
    end
  end

  // merge schedule: the correlation's window moves on after its reads, the merge starts 80 cycles after
  // the correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduled_q <= 1'b0;
      schedule_count_q <= 4'd0;
      scheduled_shift_q <= 6'sd0;
      scheduled_fraction_q <= 3'd0;
      scheduled_slot_q <= 4'd0;
      scheduled_entry_q <= 7'd0;
      scheduled_reference_valid_q <= 1'b0;
      merge_start <= 1'b0;
      merges_open_q <= 2'd0;
      merge_age_q <= 7'd127;
      merge_shift <= 6'sd0;
      merge_fraction <= 3'd0;
      merge_slot <= 4'd0;
      merge_entry <= 7'd0;
      merge_reference_valid <= 1'b0;
    end else begin
      merge_start <= 1'b0;
      if (age_q == 9'd69) begin
        scheduled_q <= 1'b1;
        schedule_count_q <= 4'd8;
        scheduled_shift_q <= correlate_shift;
        scheduled_fraction_q <= correlate_fraction;
        scheduled_slot_q <= correlate_slot;
        scheduled_entry_q <= correlate_entry;
        scheduled_reference_valid_q <= correlate_reference_valid;
      end else if (scheduled_q) begin
        schedule_count_q <= schedule_count_q - 4'd1;
        if (schedule_count_q == 4'd0) begin
          scheduled_q <= 1'b0;
          merge_start <= 1'b1;
          merge_shift <= scheduled_shift_q;
          merge_fraction <= scheduled_fraction_q;
          merge_slot <= scheduled_slot_q;
          merge_entry <= scheduled_entry_q;
          merge_reference_valid <= scheduled_reference_valid_q;
        end
      end

      if (merge_start) begin
        merge_age_q <= 7'd0;
      end else if (merge_age_q != 7'd127) begin
        merge_age_q <= merge_age_q + 7'd1;
      end
      merges_open_q <= merges_open_q + 2'(merge_start) - 2'(merge_done);
    end
  end

  // update once the correlator's magnitudes are ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_start <= 1'b0;
    end else begin
      upd_start <= correlate_result_valid;
    end
  end

  // report fields in window order: quality and reference flag at the correlation's result, the arrival
  // time at the update, the edge at the merge
  assign quality_low = correlate_mag_p[40:36] != 5'd0 ? 10'd1023 : correlate_mag_p[35:26];
  assign quality_head = quality_fifo_q[quality_read_q[0]];
  assign update_head = update_fifo_q[update_read_q[0]];
  assign report_form = edge_valid_q && quality_write_q != quality_read_q && update_write_q != update_read_q
                       && !report_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_write_q <= 2'd0;
      quality_read_q <= 2'd0;
      update_write_q <= 2'd0;
      update_read_q <= 2'd0;
      edge_valid_q <= 1'b0;
      edge_q <= 6'd0;
      report_push <= 1'b0;
    end else begin
      if (correlate_result_valid) begin
        quality_write_q <= quality_write_q + 2'd1;
      end
      if (upd_done) begin
        update_write_q <= update_write_q + 2'd1;
      end
      if (merge_done) begin
        edge_valid_q <= 1'b1;
        edge_q <= merge_edge;
      end
      if (report_form) begin
        quality_read_q <= quality_read_q + 2'd1;
        update_read_q <= update_read_q + 2'd1;
        edge_valid_q <= 1'b0;
        report_push <= 1'b1;
      end else if (report_ready) begin
        report_push <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correlate_result_valid) begin
      quality_fifo_q[quality_write_q[0]] <= {scheduled_reference_valid_q, quality_low};
    end
    if (upd_done) begin
      update_fifo_q[update_write_q[0]] <= {upd_tag, upd_anchor, arrival};
    end
    if (report_form) begin
      report <= {quality_head[10], update_head[41:40], update_head[46:42], update_head[39:0], edge_q,
                 quality_head[9:0]};
    end
  end

  // windows between predict and report; the tracker keeps its clock a little past the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_q <= 5'd0;
      tracker_tail_q <= 5'd0;
    end else begin
      windows_q <= windows_q + 5'(pred_start) - 5'(report_push && report_ready);
      if (windows_q != 5'd0 || predict_go || pred_start) begin
        tracker_tail_q <= 5'd16;
      end else if (tracker_tail_q != 5'd0) begin
        tracker_tail_q <= tracker_tail_q - 5'd1;
      end
    end
  end

  assign engine_idle = !engine_enable && windows_q == 5'd0 && !header_busy_q && !pred_start;

  // clock enables
  // The gates stay open while the engine is in reset, so that every flop behind them is clocked
  // into its reset value even when the reset level was already low at power-up and gave no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_clock_enable <= 1'b1;
      merge_clock_enable <= 1'b1;
      tracker_clock_enable <= 1'b1;
    end else begin
      correlate_clock_enable <= correlate_go || age_q == AGE_STARTING || age_q < 9'd80;
      merge_clock_enable <= age_q == 9'd69 || scheduled_q || merge_start || merges_open_q != 2'd0;
      tracker_clock_enable <= predict_go || pred_start || windows_q != 5'd0 || tracker_tail_q != 5'd0;
    end
  end

  // bank read conflicts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((align_buffer_reads & merge_buffer_reads) == 2'b00 && (align_buffer_reads & header_buffer_reads) == 2'b00
              && (merge_buffer_reads & header_buffer_reads) == 2'b00)
      else $error("two reads of one buffer in one cycle");
      assert ((correlate_pair_reads & merge_pair_reads) == 4'b0000)
      else $error("two reads of one reference pair in one cycle");
      assert (!upd_start || upd_ready)
      else $error("update requested while the tracker is busy");
      assert (!(merge_done && edge_valid_q && !report_form))
      else $error("leading edge overrun");
      assert (!(correlate_result_valid && quality_write_q[1] != quality_read_q[1] && quality_write_q[0] == quality_read_q[0]))
      else $error("report fields overrun");
    end
  end

endmodule
