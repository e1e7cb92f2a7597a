module cirt_core #(
  parameter int LANES = 1
) (
  input  logic       clk_core,
  input  logic       win_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       win_valid,
  input  logic [15:0] win_data,
  input  logic       ring_din,
  input  logic [7:0] scan_in,
  output logic       rpt_clk,
  output logic       rpt_valid,
  output logic [7:0] rpt_data,
  output logic       ring_dout
);

  localparam logic [63:0] EDGE_MASK = {9'd0, 23'h7fffff, 32'd0};

  // clocks and resets
  logic win_clk_int;
  logic ring_clk_int;
  logic clk_rpt;
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_rpt_n;
  logic rst_port_core_n;
  logic rst_port_win_n;
  logic rst_engine_n;
  logic engine_in_reset;
  logic port_busy;
  logic port_held;
  logic clk_correlate;
  logic clk_merge;
  logic clk_tracker;
  logic correlate_clock_enable;
  logic merge_clock_enable;
  logic tracker_clock_enable;
  logic phase_odd_q;

  // registers
  logic        ring_request_toggle;
  logic [39:0] ring_request_frame;
  logic        ring_response_toggle;
  logic [31:0] ring_response_data;
  logic        engine_enable;
  logic        port_reset;
  logic        engine_reset;
  logic [2:0]  leak_shift;
  logic [7:0]  edge_ratio;
  logic [15:0] filter_r;
  logic [15:0] filter_q0;
  logic [15:0] filter_q1;
  logic        engine_idle;
  logic [4:0]  pool_count;
  logic        mbist_start;
  logic        mem_request;
  logic        mem_write;
  logic [3:0]  mem_select;
  logic [8:0]  mem_row;
  logic [63:0] mem_wdata;
  logic        mem_done;
  logic [63:0] mem_rdata;

  // mbist
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_refused;
  logic [10:0] mbist_fail;
  logic        bist_pair_odd;
  logic        bist_en;
  logic [10:0] bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  // input port
  logic        fifo_write;
  logic [16:0] fifo_write_word;
  logic        fifo_full;
  logic        fifo_read;
  logic [16:0] fifo_read_word;
  logic        fifo_empty;
  logic        wr_en;
  logic        wr_buf;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_commit;
  logic        drop_pulse;
  logic        sync_error_pulse;
  logic        window_pulse;
  logic        pool_full;
  logic [3:0]  pool_wp;

  // report
  logic        report_push;
  logic [63:0] report;
  logic        report_ready;
  logic [7:0]  rpt_data_function;
  logic [7:0]  scan_tail_q;

  // sequencer and passes
  logic               header_read;
  logic               header_buffer;
  logic [8:0]         header_address;
  logic               header_grant;
  logic               pred_start;
  logic [4:0]         pred_tag;
  logic [6:0]         pred_entry;
  logic [39:0]        pred_time;
  logic [7:0]         pred_seq;
  logic               pred_ready;
  logic               pred_wait;
  logic               pred_done;
  logic signed [5:0]  pred_n;
  logic [2:0]         pred_f;
  logic               upd_start;
  logic               upd_ready;
  logic               upd_done;
  logic [39:0]        arrival;
  logic [4:0]         upd_tag;
  logic [1:0]         upd_anchor;
  logic               correlate_start;
  logic signed [5:0]  correlate_shift;
  logic [2:0]         correlate_fraction;
  logic [3:0]         correlate_slot;
  logic [6:0]         correlate_entry;
  logic               correlate_reference_valid;
  logic               merge_start;
  logic signed [5:0]  merge_shift;
  logic [2:0]         merge_fraction;
  logic [3:0]         merge_slot;
  logic [6:0]         merge_entry;
  logic               merge_reference_valid;

  logic               align_read;
  logic               align_buffer;
  logic [8:0]         align_address;
  logic               align_valid;
  logic [5:0]         align_index;
  logic signed [15:0] align_i;
  logic signed [15:0] align_q;
  logic               correlate_read;
  logic [4:0]         correlate_word;
  logic [8:0]         correlate_row;
  logic [63:0]        correlate_data;
  logic               correlate_result_valid;
  logic               p_valid;
  logic signed [39:0] p_re;
  logic signed [39:0] p_im;
  logic [40:0]        mag_p;
  logic [40:0]        mag_e;
  logic [40:0]        mag_l;

  logic               merge_buffer_read;
  logic               merge_buffer;
  logic [8:0]         merge_buffer_address;
  logic               merge_reference_read;
  logic [4:0]         merge_read_word;
  logic [8:0]         merge_read_row;
  logic [63:0]        merge_data;
  logic               merge_write;
  logic [4:0]         merge_write_word;
  logic [8:0]         merge_write_row;
  logic [63:0]        merge_write_data;
  logic               merge_state_request;
  logic               merge_state_grant;
  logic [6:0]         merge_state_entry;
  logic [5:0]         merge_edge;
  logic [16:0]        merge_peak;
  logic               merge_done;

  // memories
  logic        buffer_men [2];
  logic        buffer_wen [2];
  logic [8:0]  buffer_addr [2];
  logic [63:0] buffer_din [2];
  logic [63:0] buffer_raw [2];
  logic [63:0] buffer_dout_q [2];
  logic        buffer_read_q [2];
  logic [1:0]  align_buffer_reads;
  logic [1:0]  merge_buffer_reads;
  logic [1:0]  header_buffer_reads;
  logic [1:0]  ring_buffer_access;

  logic        reference_men [8];
  logic        reference_wen [8];
  logic [8:0]  reference_addr [8];
  logic [63:0] reference_din [8];
  logic [63:0] reference_raw [8];
  logic [7:0]  reference_reads;
  logic [63:0] pair_dout [4];
  logic [3:0]  correlate_pair_reads;
  logic [3:0]  merge_pair_reads;
  logic [1:0]  correlate_pair_q [2];
  logic [1:0]  merge_pair_q [2];

  logic        st_req;
  logic        st_we;
  logic [7:0]  st_addr;
  logic [63:0] st_wdata;
  logic [63:0] st_bm;
  logic        st_gnt;
  logic        state_men;
  logic        state_wen;
  logic [7:0]  state_addr;
  logic [63:0] state_din;
  logic [63:0] state_bm;
  logic [63:0] state_raw;
  logic [63:0] state_dout_q;
  logic        state_read_q;

  // ring memory access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_DONE,
    ACCESS_REST
  } access_t;

  access_t     access_q;
  logic        ring_issue;
  logic [10:0] ring_target;

  cirt_clocks u_clocks (
    .clk_core        (clk_core),
    .win_clk         (win_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .port_reset      (port_reset),
    .engine_reset    (engine_reset),
    .mbist_running   (mbist_running),
    .win_clk_int     (win_clk_int),
    .ring_clk_int    (ring_clk_int),
    .clk_rpt         (clk_rpt),
    .rpt_clk_out     (rpt_clk),
    .rst_core_n      (rst_core_n),
    .rst_win_n       (),
    .rst_ring_n      (rst_ring_n),
    .rst_rpt_n       (rst_rpt_n),
    .rst_port_core_n (rst_port_core_n),
    .rst_port_win_n  (rst_port_win_n),
    .rst_engine_n    (rst_engine_n),
    .engine_in_reset (engine_in_reset),
    .port_busy       (port_busy),
    .port_held       (port_held)
  );

  // root clock gates of the engine units, enabled by the sequencer a cycle ahead
  cirt_clock_gate u_correlate_clock_gate (
    .clk         (clk_core),
    .enable      (correlate_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_correlate)
  );

  cirt_clock_gate u_merge_clock_gate (
    .clk         (clk_core),
    .enable      (merge_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_merge)
  );

  cirt_clock_gate u_tracker_clock_gate (
    .clk         (clk_core),
    .enable      (tracker_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_tracker)
  );

  // buffers and reference banks read in even cycles and write in odd cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_odd_q <= 1'b0;
    end else begin
      phase_odd_q <= !phase_odd_q;
    end
  end

  // input port
  cirt_win_capture u_capture (
    .clk        (win_clk_int),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_word  (fifo_write_word)
  );

  cirt_async_fifo #(
    .WIDTH (17)
  ) u_fifo (
    .write_clk   (win_clk_int),
    .write_rst_n (rst_port_win_n),
    .write       (fifo_write),
    .write_data  (fifo_write_word),
    .full        (fifo_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_port_core_n),
    .read        (fifo_read),
    .read_data   (fifo_read_word),
    .empty       (fifo_empty)
  );

  cirt_window_writer u_writer (
    .clk              (clk_core),
    .rst_n            (rst_port_core_n),
    .fifo_empty       (fifo_empty),
    .fifo_word        (fifo_read_word),
    .fifo_read        (fifo_read),
    .phase_odd        (phase_odd_q),
    .engine_in_reset  (engine_in_reset),
    .pool_full        (pool_full),
    .pool_wp          (pool_wp),
    .wr_en            (wr_en),
    .wr_buf           (wr_buf),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_commit        (wr_commit),
    .drop_pulse       (drop_pulse),
    .sync_error_pulse (sync_error_pulse),
    .window_pulse     (window_pulse)
  );

  // configuration ring
  cirt_ring u_ring (
    .clk             (ring_clk_int),
    .rst_n           (rst_ring_n),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .request_toggle  (ring_request_toggle),
    .request_frame   (ring_request_frame),
    .response_toggle (ring_response_toggle),
    .response_data   (ring_response_data)
  );

  cirt_regs u_regs (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .ring_request_toggle  (ring_request_toggle),
    .ring_request_frame   (ring_request_frame),
    .ring_response_toggle (ring_response_toggle),
    .ring_response_data   (ring_response_data),
    .engine_enable        (engine_enable),
    .port_reset           (port_reset),
    .engine_reset         (engine_reset),
    .leak_shift           (leak_shift),
    .edge_ratio           (edge_ratio),
    .filter_r             (filter_r),
    .filter_q0            (filter_q0),
    .filter_q1            (filter_q1),
    .engine_idle          (engine_idle),
    .pool_count           (pool_count),
    .port_busy            (port_busy),
    .port_held            (port_held),
    .engine_in_reset      (engine_in_reset),
    .mbist_start          (mbist_start),
    .mbist_running        (mbist_running),
    .mbist_done           (mbist_done),
    .mbist_refused        (mbist_refused),
    .mbist_fail           (mbist_fail),
    .drop_pulse           (drop_pulse),
    .sync_error_pulse     (sync_error_pulse),
    .window_pulse         (window_pulse),
    .report_pulse         (report_push && report_ready),
    .mem_request          (mem_request),
    .mem_write            (mem_write),
    .mem_select           (mem_select),
    .mem_row              (mem_row),
    .mem_wdata            (mem_wdata),
    .mem_done             (mem_done),
    .mem_rdata            (mem_rdata)
  );

  // ring accesses are issued in even cycles, so a buffer access never meets the writer; the registers
  // grant them only while the engine is idle or in reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_q <= ACCESS_IDLE;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (mem_request && phase_odd_q) begin
            access_q <= ACCESS_ISSUE;
          end
        end
        ACCESS_ISSUE: access_q <= ACCESS_WAIT;
        ACCESS_WAIT: access_q <= ACCESS_DONE;
        ACCESS_DONE: access_q <= ACCESS_REST;
        default: access_q <= ACCESS_IDLE;
      endcase
    end
  end

  assign ring_issue = access_q == ACCESS_ISSUE;
  assign ring_target = ring_issue ? 11'(1) << mem_select : 11'd0;
  assign mem_done = access_q == ACCESS_DONE;

  always_comb begin
    case (mem_select)
      4'd0: mem_rdata = buffer_dout_q[0];
      4'd1: mem_rdata = buffer_dout_q[1];
      4'd2, 4'd3: mem_rdata = pair_dout[0];
      4'd4, 4'd5: mem_rdata = pair_dout[1];
      4'd6, 4'd7: mem_rdata = pair_dout[2];
      4'd8, 4'd9: mem_rdata = pair_dout[3];
      4'd10: mem_rdata = state_dout_q;
      default: mem_rdata = 64'd0;
    endcase
  end

  // memory bist
  cirt_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .start         (mbist_start),
    .port_reset    (port_reset),
    .engine_reset  (engine_reset),
    .running       (mbist_running),
    .done          (mbist_done),
    .refused       (mbist_refused),
    .fail          (mbist_fail),
    .bist_pair_odd (bist_pair_odd),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .dout_buf0     (buffer_dout_q[0]),
    .dout_buf1     (buffer_dout_q[1]),
    .dout_state    (state_dout_q),
    .dout_pair0    (pair_dout[0]),
    .dout_pair1    (pair_dout[1]),
    .dout_pair2    (pair_dout[2]),
    .dout_pair3    (pair_dout[3])
  );

  // sequencer
  cirt_sequencer u_sequencer (
    .clk                       (clk_core),
    .rst_n                     (rst_engine_n),
    .phase_odd                 (phase_odd_q),
    .engine_enable             (engine_enable),
    .wr_commit                 (wr_commit),
    .pool_full                 (pool_full),
    .pool_wp                   (pool_wp),
    .pool_count                (pool_count),
    .header_read               (header_read),
    .header_buffer             (header_buffer),
    .header_address            (header_address),
    .header_grant              (header_grant),
    .buffer0_data              (buffer_dout_q[0]),
    .buffer1_data              (buffer_dout_q[1]),
    .pred_start                (pred_start),
    .pred_tag                  (pred_tag),
    .pred_entry                (pred_entry),
    .pred_time                 (pred_time),
    .pred_seq                  (pred_seq),
    .pred_ready                (pred_ready),
    .pred_wait                 (pred_wait),
    .pred_done                 (pred_done),
    .pred_n                    (pred_n),
    .pred_f                    (pred_f),
    .upd_start                 (upd_start),
    .upd_ready                 (upd_ready),
    .upd_done                  (upd_done),
    .arrival                   (arrival),
    .upd_tag                   (upd_tag),
    .upd_anchor                (upd_anchor),
    .correlate_start           (correlate_start),
    .correlate_shift           (correlate_shift),
    .correlate_fraction        (correlate_fraction),
    .correlate_slot            (correlate_slot),
    .correlate_entry           (correlate_entry),
    .correlate_reference_valid (correlate_reference_valid),
    .correlate_result_valid    (correlate_result_valid),
    .correlate_mag_p           (mag_p),
    .merge_start               (merge_start),
    .merge_shift               (merge_shift),
    .merge_fraction            (merge_fraction),
    .merge_slot                (merge_slot),
    .merge_entry               (merge_entry),
    .merge_reference_valid     (merge_reference_valid),
    .merge_write               (merge_write),
    .merge_write_row           (merge_write_row),
    .merge_write_word          (merge_write_word),
    .merge_done                (merge_done),
    .merge_edge                (merge_edge),
    .report_push               (report_push),
    .report                    (report),
    .report_ready              (report_ready),
    .correlate_clock_enable    (correlate_clock_enable),
    .merge_clock_enable        (merge_clock_enable),
    .tracker_clock_enable      (tracker_clock_enable),
    .engine_idle               (engine_idle),
    .align_buffer_reads        (align_buffer_reads),
    .merge_buffer_reads        (merge_buffer_reads),
    .header_buffer_reads       (header_buffer_reads),
    .correlate_pair_reads      (correlate_pair_reads),
    .merge_pair_reads          (merge_pair_reads)
  );

  // alignment and correlation
  cirt_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk          (clk_correlate),
    .rst_n        (rst_engine_n),
    .start        (correlate_start),
    .shift        (correlate_shift),
    .fraction     (correlate_fraction),
    .slot         (correlate_slot),
    .read_enable  (align_read),
    .read_buffer  (align_buffer),
    .read_address (align_address),
    .row_data     (align_buffer ? buffer_dout_q[1][47:0] : buffer_dout_q[0][47:0]),
    .tap_valid    (align_valid),
    .tap_index    (align_index),
    .tap_i        (align_i),
    .tap_q        (align_q)
  );

  cirt_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (clk_correlate),
    .rst_n           (rst_engine_n),
    .start           (correlate_start),
    .reference_valid (correlate_reference_valid),
    .entry           (correlate_entry),
    .read_enable     (correlate_read),
    .read_word       (correlate_word),
    .read_row        (correlate_row),
    .reference_data  (correlate_data),
    .tap_valid       (align_valid),
    .tap_index       (align_index),
    .tap_i           (align_i),
    .tap_q           (align_q),
    .p_valid         (p_valid),
    .result_valid    (correlate_result_valid),
    .p_re            (p_re),
    .p_im            (p_im),
    .mag_p           (mag_p),
    .mag_e           (mag_e),
    .mag_l           (mag_l)
  );

  // merge
  cirt_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk                    (clk_merge),
    .rst_n                  (rst_engine_n),
    .start                  (merge_start),
    .shift                  (merge_shift),
    .fraction               (merge_fraction),
    .reference_valid        (merge_reference_valid),
    .entry                  (merge_entry),
    .slot                   (merge_slot),
    .leak_shift             (leak_shift),
    .edge_ratio             (edge_ratio),
    .p_load                 (p_valid),
    .p_re                   (p_re),
    .p_im                   (p_im),
    .buffer_read_enable     (merge_buffer_read),
    .buffer_read_buffer     (merge_buffer),
    .buffer_read_address    (merge_buffer_address),
    .row_data               (merge_buffer ? buffer_dout_q[1][47:0] : buffer_dout_q[0][47:0]),
    .reference_read_enable  (merge_reference_read),
    .reference_read_word    (merge_read_word),
    .reference_read_row     (merge_read_row),
    .reference_data         (merge_data),
    .reference_write_enable (merge_write),
    .reference_write_word   (merge_write_word),
    .reference_write_row    (merge_write_row),
    .reference_write_data   (merge_write_data),
    .state_request          (merge_state_request),
    .state_entry            (merge_state_entry),
    .state_grant            (merge_state_grant),
    .edge_index             (merge_edge),
    .peak                   (merge_peak),
    .done                   (merge_done)
  );

  // tracker
  cirt_tracker u_tracker (
    .clk                    (clk_tracker),
    .rst_n                  (rst_engine_n),
    .pred_start             (pred_start),
    .pred_tag               (pred_tag),
    .pred_entry             (pred_entry),
    .pred_time              (pred_time),
    .pred_seq               (pred_seq),
    .pred_ready             (pred_ready),
    .pred_wait              (pred_wait),
    .pred_done              (pred_done),
    .pred_n                 (pred_n),
    .pred_f                 (pred_f),
    .upd_start              (upd_start),
    .mag_p                  (mag_p),
    .mag_e                  (mag_e),
    .mag_l                  (mag_l),
    .upd_ready              (upd_ready),
    .upd_done               (upd_done),
    .arrival                (arrival),
    .upd_tag                (upd_tag),
    .upd_anchor             (upd_anchor),
    .filter_r               (filter_r),
    .filter_q0              (filter_q0),
    .filter_q1              (filter_q1),
    .st_req                 (st_req),
    .st_we                  (st_we),
    .st_addr                (st_addr),
    .st_wdata               (st_wdata),
    .st_bm                  (st_bm),
    .st_gnt                 (st_gnt),
    .st_rdata               (state_dout_q),
    .upd_pending_tag_mask   (),
    .upd_pending_entry_mask ()
  );

  // buffer access: writer in odd cycles first, header rows in odd cycles the writer leaves free,
  // aligner and merger in even cycles, the ring while the engine is idle
  assign header_grant = header_read && phase_odd_q && !(wr_en && wr_buf == header_buffer);

  for (genvar b = 0; b < 2; b++) begin : gen_buffer_access
    logic writer_hit;
    logic header_hit;

    assign writer_hit = wr_en && wr_buf == 1'(b);
    assign header_hit = header_grant && header_buffer == 1'(b);
    assign align_buffer_reads[b] = align_read && align_buffer == 1'(b);
    assign merge_buffer_reads[b] = merge_buffer_read && merge_buffer == 1'(b);
    assign header_buffer_reads[b] = header_hit;
    assign ring_buffer_access[b] = ring_target[b];

    always_comb begin
      buffer_men[b] = 1'b1;
      buffer_wen[b] = 1'b0;
      buffer_addr[b] = mem_row;
      buffer_din[b] = mem_wdata;
      if (writer_hit) begin
        buffer_wen[b] = 1'b1;
        buffer_addr[b] = wr_addr;
        buffer_din[b] = wr_data;
      end else if (header_hit) begin
        buffer_addr[b] = header_address;
      end else if (align_buffer_reads[b]) begin
        buffer_addr[b] = align_address;
      end else if (merge_buffer_reads[b]) begin
        buffer_addr[b] = merge_buffer_address;
      end else if (ring_buffer_access[b]) begin
        buffer_wen[b] = mem_write;
      end else begin
        buffer_men[b] = 1'b0;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        buffer_read_q[b] <= 1'b0;
      end else begin
        buffer_read_q[b] <= (buffer_men[b] && !buffer_wen[b]) || mbist_running;
      end
    end

    // DOUT register beside the macro pins
    always_ff @(posedge clk_core) begin
      if (buffer_read_q[b]) begin
        buffer_dout_q[b] <= buffer_raw[b];
      end
    end
  end

  cirt_sram_512x64 u_buf0 (
    .clk       (clk_core),
    .men       (buffer_men[0]),
    .wen       (buffer_wen[0]),
    .ren       (!buffer_wen[0]),
    .addr      (buffer_addr[0]),
    .din       (buffer_din[0]),
    .bm        ({64{1'b1}}),
    .dout      (buffer_raw[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_buf1 (
    .clk       (clk_core),
    .men       (buffer_men[1]),
    .wen       (buffer_wen[1]),
    .ren       (!buffer_wen[1]),
    .addr      (buffer_addr[1]),
    .din       (buffer_din[1]),
    .bm        ({64{1'b1}}),
    .dout      (buffer_raw[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // reference banks: correlator and merger reads in even cycles, merger writes in odd cycles
  for (genvar k = 0; k < 8; k++) begin : gen_reference_access
    logic correlate_hit;
    logic merge_read_hit;
    logic merge_write_hit;

    assign correlate_hit = correlate_read && correlate_word[2:0] == 3'(k);
    assign merge_read_hit = merge_reference_read && merge_read_word[2:0] == 3'(k);
    assign merge_write_hit = merge_write && merge_write_word[2:0] == 3'(k);

    always_comb begin
      reference_men[k] = 1'b1;
      reference_wen[k] = 1'b0;
      reference_addr[k] = mem_row;
      reference_din[k] = mem_wdata;
      if (correlate_hit) begin
        reference_addr[k] = correlate_row;
      end else if (merge_read_hit) begin
        reference_addr[k] = merge_read_row;
      end else if (merge_write_hit) begin
        reference_wen[k] = 1'b1;
        reference_addr[k] = merge_write_row;
        reference_din[k] = merge_write_data;
      end else if (ring_target[2+k]) begin
        reference_wen[k] = mem_write;
      end else begin
        reference_men[k] = 1'b0;
      end
    end

    assign reference_reads[k] = reference_men[k] && !reference_wen[k];
  end

  cirt_sram_512x64 u_ref0 (
    .clk       (clk_core),
    .men       (reference_men[0]),
    .wen       (reference_wen[0]),
    .ren       (!reference_wen[0]),
    .addr      (reference_addr[0]),
    .din       (reference_din[0]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref1 (
    .clk       (clk_core),
    .men       (reference_men[1]),
    .wen       (reference_wen[1]),
    .ren       (!reference_wen[1]),
    .addr      (reference_addr[1]),
    .din       (reference_din[1]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref2 (
    .clk       (clk_core),
    .men       (reference_men[2]),
    .wen       (reference_wen[2]),
    .ren       (!reference_wen[2]),
    .addr      (reference_addr[2]),
    .din       (reference_din[2]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref3 (
    .clk       (clk_core),
    .men       (reference_men[3]),
    .wen       (reference_wen[3]),
    .ren       (!reference_wen[3]),
    .addr      (reference_addr[3]),
    .din       (reference_din[3]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref4 (
    .clk       (clk_core),
    .men       (reference_men[4]),
    .wen       (reference_wen[4]),
    .ren       (!reference_wen[4]),
    .addr      (reference_addr[4]),
    .din       (reference_din[4]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[4]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref5 (
    .clk       (clk_core),
    .men       (reference_men[5]),
    .wen       (reference_wen[5]),
    .ren       (!reference_wen[5]),
    .addr      (reference_addr[5]),
    .din       (reference_din[5]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[5]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref6 (
    .clk       (clk_core),
    .men       (reference_men[6]),
    .wen       (reference_wen[6]),
    .ren       (!reference_wen[6]),
    .addr      (reference_addr[6]),
    .din       (reference_din[6]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[6]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  cirt_sram_512x64 u_ref7 (
    .clk       (clk_core),
    .men       (reference_men[7]),
    .wen       (reference_wen[7]),
    .ren       (!reference_wen[7]),
    .addr      (reference_addr[7]),
    .din       (reference_din[7]),
    .bm        ({64{1'b1}}),
    .dout      (reference_raw[7]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // pair multiplexers and their DOUT registers
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    assign correlate_pair_reads[p] = correlate_read && correlate_word[2:1] == 2'(p);
    assign merge_pair_reads[p] = merge_reference_read && merge_read_word[2:1] == 2'(p);

    cirt_reference_pair u_pair (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .read_even     (reference_reads[2*p]),
      .read_odd      (reference_reads[2*p+1]),
      .bist_running  (mbist_running),
      .bist_pair_odd (bist_pair_odd),
      .dout_even     (reference_raw[2*p]),
      .dout_odd      (reference_raw[2*p+1]),
      .dout          (pair_dout[p])
    );
  end

  // each unit takes the pair it read two cycles earlier
  always_ff @(posedge clk_core) begin
    correlate_pair_q[0] <= correlate_word[2:1];
    correlate_pair_q[1] <= correlate_pair_q[0];
    merge_pair_q[0] <= merge_read_word[2:1];
    merge_pair_q[1] <= merge_pair_q[0];
  end

  assign correlate_data = pair_dout[correlate_pair_q[1]];
  assign merge_data = pair_dout[merge_pair_q[1]];

  // state memory: the tracker always wins, the merger's masked edge write takes a cycle it leaves free
  assign st_gnt = st_req;
  assign merge_state_grant = merge_state_request && !st_req;

  always_comb begin
    state_men = 1'b1;
    state_wen = 1'b0;
    state_addr = mem_row[7:0];
    state_din = mem_wdata;
    state_bm = {64{1'b1}};
    if (st_req) begin
      state_wen = st_we;
      state_addr = st_addr;
      state_din = st_wdata;
      state_bm = st_bm;
    end else if (merge_state_request) begin
      state_wen = 1'b1;
      state_addr = {1'b0, merge_state_entry};
      state_din = {9'd0, merge_peak, merge_edge, 32'd0};
      state_bm = EDGE_MASK;
    end else if (!ring_target[10]) begin
      state_men = 1'b0;
    end else begin
      state_wen = mem_write;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_read_q <= 1'b0;
    end else begin
      state_read_q <= (state_men && !state_wen) || mbist_running;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state_read_q) begin
      state_dout_q <= state_raw;
    end
  end

  cirt_sram_256x64 u_state (
    .clk       (clk_core),
    .men       (state_men),
    .wen       (state_wen),
    .ren       (!state_wen),
    .addr      (state_addr),
    .din       (state_din),
    .bm        (state_bm),
    .dout      (state_raw),
    .bist_en   (bist_en),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // report port
  cirt_formatter u_formatter (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .engine_rst_n (rst_engine_n),
    .push         (report_push),
    .report       (report),
    .ready        (report_ready),
    .clk_rpt      (clk_rpt),
    .rst_rpt_n    (rst_rpt_n),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data_function)
  );

  // scan chain ends; in test mode the report data pads carry the chains
  always_ff @(posedge clk_core) begin
    scan_tail_q <= scan_in;
  end

  assign rpt_data = test_mode ? scan_tail_q : rpt_data_function;

endmodule
