// ============================================================================
// rsic_antenna.sv
// Antenna partition: capture, passes and write-back
// ============================================================================

module rsic_antenna
  import rsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_enable,

  // Capture stream
  input  logic        cap_valid,
  input  logic [1:0]  cap_slot,
  input  logic [9:0]  cap_index,
  input  logic [31:0] cap_data,
  input  logic [3:0]  cap_close,

  // Pass command
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [1:0]  cmd_slot,
  input  logic [61:0] cmd_state,

  // Slot configuration
  input  logic [9:0]  cfg_res_count,
  input  logic [11:0] cfg_first_subcarrier,
  input  logic [15:0] cfg_symbol,
  input  logic [7:0]  cfg_comb_offset,
  input  logic [5:0]  cfg_noise_first,
  input  logic [2:0]  cfg_noise_log2,
  input  logic [7:0]  cfg_threshold_scale,

  // Pass results and status
  output logic        done,
  output logic [31:0] pwr_re,
  output logic [31:0] pwr_im,
  output logic [3:0]  stat_closed,
  output logic [3:0]  stat_damaged,
  output logic [11:0] stat_max_pass,
  output logic [7:0]  stat_max_handoff,
  output logic        stat_wb_busy,

  // Write-back
  output logic        wb_valid,
  output logic [15:0] wb_addr,
  output logic [31:0] wb_data,
  input  logic        wb_ready,

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WORD_BITS      = LOG2_N - 2;
  localparam int TAG_WIDTH      = 9 + WORD_BITS;
  localparam int QUEUE_WORDS    = WINDOW_WORDS;
  localparam int QUEUE_BITS     = $clog2(QUEUE_WORDS + 1);

  // The reconstruct re-reads and writes take the SRAM port for about N/2
  // cycles after each forward frame's last words leave the engine. When that
  // burst falls into an inverse frame, the prefetch must cover it.
  localparam int BURST_START    = (TRANSFORM_LATENCY + 3 * TRANSFORM_LENGTH / 4 + 2) % (2 * TRANSFORM_LENGTH);
  localparam int BURST_END      = BURST_START + TRANSFORM_LENGTH / 2 + 8;
  localparam int PREFETCH_WORDS = (BURST_END <= TRANSFORM_LENGTH) ? 3 : TRANSFORM_LENGTH / 8 + 3;

  // Clocks and control inputs
  logic        rst_q;
  logic        clk_enable_q;
  logic        clk_gated;
  logic        clk_pass;
  logic        pwr_clk;
  logic        advance;

  // Port registers
  logic        cap_valid_q;
  logic [1:0]  cap_slot_q;
  logic [9:0]  cap_index_q;
  logic [31:0] cap_data_q;
  logic [3:0]  cap_close_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_kind_q;
  logic [1:0]  cmd_slot_q;
  logic [61:0] cmd_state_q;
  logic [9:0]  cfg_res_count_q;
  logic [11:0] cfg_first_subcarrier_q;
  logic [15:0] cfg_symbol_q;
  logic [7:0]  cfg_comb_offset_q;
  logic [5:0]  cfg_noise_first_q;
  logic [2:0]  cfg_noise_log2_q;
  logic [7:0]  cfg_threshold_scale_q;
  logic        wb_ready_q;
  logic        done_q;
  logic [31:0] pwr_re_q;
  logic [31:0] pwr_im_q;
  logic [3:0]  stat_closed_q;
  logic [3:0]  stat_damaged_q;
  logic [11:0] stat_max_pass_q;
  logic [7:0]  stat_max_handoff_q;
  logic        stat_wb_busy_q;

  // Capture
  logic         capture_write;
  logic [1:0]   capture_slot;
  logic [7:0]   capture_address;
  logic [127:0] capture_data;
  logic [3:0]   closed;
  logic [3:0]   damaged;

  // Pass control
  logic                   arm;
  logic                   pass_load;
  logic                   pass_start;
  logic                   pass_measure;
  logic [1:0]             pass_slot;
  logic [10-LOG2_N:0]     window_count;
  logic [7:0]             last_start_word;
  logic [7:0]             last_owned_word;
  logic                   done_event;
  logic [11:0]            max_pass;
  logic [7:0]             max_handoff;

  // Symbol store
  logic                   prefetch_request;
  logic [7:0]             prefetch_address;
  logic [TAG_WIDTH-1:0]   prefetch_tag;
  logic                   prefetch_grant;
  logic                   prefetch_valid;
  logic [TAG_WIDTH-1:0]   prefetch_tag_out;
  logic [127:0]           read_data;

  // Estimate and sequence
  logic                   head_valid;
  logic [TAG_WIDTH-1:0]   head_tag;
  logic                   pop;
  logic                   sequence_save;
  logic                   sequence_restore;
  logic                   sequence_record;
  logic [1:0]             record_bank;
  logic [WORD_BITS-1:0]   record_word;
  logic [7:0]             sequence_bits;
  logic                   popped_valid;
  logic [TAG_WIDTH-1:0]   popped_tag;
  logic [127:0]           popped_data;
  logic [7:0]             popped_bits;
  logic [1:0]             estimate_lane;
  logic signed [17:0]     estimate_re;
  logic signed [17:0]     estimate_im;
  logic [1:0]             replay_bank;
  logic [WORD_BITS-1:0]   replay_word;
  logic [7:0]             replay_bits;

  // Beam power
  logic                   measure_end;
  logic [31:0]            power_re;
  logic [31:0]            power_im;

  // Engine and tap filter
  logic                   engine_valid;
  logic                   engine_first;
  logic                   engine_inverse;
  logic signed [17:0]     engine_re;
  logic signed [17:0]     engine_im;
  logic                   transform_valid;
  logic                   transform_first;
  logic                   transform_inverse;
  logic [LOG2_N-1:0]      transform_index;
  logic signed [17:0]     transform_re;
  logic signed [17:0]     transform_im;
  logic                   tap_read_valid;
  logic                   tap_read_bank;
  logic [LOG2_N-1:0]      tap_read_index;
  logic                   filtered_valid;
  logic signed [17:0]     filtered_re;
  logic signed [17:0]     filtered_im;

  // Reorder and reconstruct
  logic                   word_valid;
  logic [WORD_BITS-1:0]   word_index;
  logic [143:0]           word_data;
  logic                   word_take;
  logic                   reread_request;
  logic [7:0]             reread_address;
  logic                   write_request;
  logic [7:0]             write_address;
  logic [127:0]           write_data;
  logic [3:0]             write_lanes;
  logic                   cancel_end;

  // Write-back queue
  logic                   queue_push;
  logic                   queue_pop;
  logic [QUEUE_BITS-1:0]  queue_count;
  logic                   queue_busy;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // rst and clk_enable are registered on the ungated clock, so a closed gate
  // can always be reopened and a gated partition can still be reset.
  always_ff @(posedge clk) begin
    rst_q        <= rst;
    clk_enable_q <= clk_enable;
  end

  rsic_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rst_q || clk_enable_q),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // The pass datapath, SRAMs included, stops while the write-back queue is
  // full. Stopping the macros with their pins keeps a pending read's data
  // valid, because the macro output goes unknown after a cycle without chip
  // enable. Outside write-back passes advance stays high, so capture beats
  // and commands always meet a running pass clock.
  rsic_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (rst_q || (clk_enable_q && advance)),
    .scan_en   (scan_en),
    .clk_gated (clk_pass)
  );

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  // The valid inputs clear on rst itself, not on rst_q, so a beat in the
  // first cycle after rst falls is taken as the logic leaves reset.
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
      cap_close_q <= '0;
      cmd_valid_q <= 1'b0;
      wb_ready_q  <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
      cap_close_q <= cap_close;
      cmd_valid_q <= cmd_valid;
      wb_ready_q  <= wb_ready;
    end
  end

  always_ff @(posedge clk_gated) begin
    cap_slot_q             <= cap_slot;
    cap_index_q            <= cap_index;
    cap_data_q             <= cap_data;
    cmd_kind_q             <= cmd_kind;
    cmd_slot_q             <= cmd_slot;
    cmd_state_q            <= cmd_state;
    cfg_res_count_q        <= cfg_res_count;
    cfg_first_subcarrier_q <= cfg_first_subcarrier;
    cfg_symbol_q           <= cfg_symbol;
    cfg_comb_offset_q      <= cfg_comb_offset;
    cfg_noise_first_q      <= cfg_noise_first;
    cfg_noise_log2_q       <= cfg_noise_log2;
    cfg_threshold_scale_q  <= cfg_threshold_scale;
  end

  // ==========================================================================
  // Capture and symbol store
  // ==========================================================================

  rsic_capture u_capture (
    .clk           (clk_pass),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .arm           (arm),
    .res_count     (cfg_res_count_q),
    .cap_valid     (cap_valid_q),
    .cap_slot      (cap_slot_q),
    .cap_index     (cap_index_q),
    .cap_data      (cap_data_q),
    .cap_close     (cap_close_q),
    .write         (capture_write),
    .write_slot    (capture_slot),
    .write_address (capture_address),
    .write_data    (capture_data),
    .closed        (closed),
    .damaged       (damaged)
  );

  rsic_symbol_store #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_symbol_store (
    .clk              (clk_pass),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .capture_write    (capture_write),
    .capture_slot     (capture_slot),
    .capture_address  (capture_address),
    .capture_data     (capture_data),
    .pass_slot        (pass_slot),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .reread_request   (reread_request),
    .reread_address   (reread_address),
    .prefetch_request (prefetch_request),
    .prefetch_address (prefetch_address),
    .prefetch_tag     (prefetch_tag),
    .prefetch_grant   (prefetch_grant),
    .prefetch_valid   (prefetch_valid),
    .prefetch_tag_out (prefetch_tag_out),
    .read_data        (read_data)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================

  rsic_pass_control #(
    .TAG_WIDTH      (TAG_WIDTH),
    .PREFETCH_WORDS (PREFETCH_WORDS),
    .QUEUE_WORDS    (QUEUE_WORDS)
  ) u_pass_control (
    .clk              (clk_gated),
    .clk_pass         (clk_pass),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid_q),
    .cmd_kind         (cmd_kind_q),
    .cmd_slot         (cmd_slot_q),
    .res_count        (cfg_res_count_q),
    .arm              (arm),
    .pass_load        (pass_load),
    .pass_start       (pass_start),
    .pass_measure     (pass_measure),
    .pass_slot        (pass_slot),
    .window_count     (window_count),
    .last_start_word  (last_start_word),
    .last_owned_word  (last_owned_word),
    .prefetch_request (prefetch_request),
    .prefetch_address (prefetch_address),
    .prefetch_tag     (prefetch_tag),
    .prefetch_grant   (prefetch_grant),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .pop              (pop),
    .sequence_save    (sequence_save),
    .sequence_restore (sequence_restore),
    .sequence_record  (sequence_record),
    .record_bank      (record_bank),
    .record_word      (record_word),
    .estimate_lane    (estimate_lane),
    .estimate_re      (estimate_re),
    .estimate_im      (estimate_im),
    .tap_read_valid   (tap_read_valid),
    .tap_read_bank    (tap_read_bank),
    .tap_read_index   (tap_read_index),
    .filtered_valid   (filtered_valid),
    .filtered_re      (filtered_re),
    .filtered_im      (filtered_im),
    .engine_valid     (engine_valid),
    .engine_first     (engine_first),
    .engine_inverse   (engine_inverse),
    .engine_re        (engine_re),
    .engine_im        (engine_im),
    .measure_end      (measure_end),
    .cancel_end       (cancel_end),
    .write_request    (write_request),
    .queue_count      (queue_count),
    .queue_pop        (queue_pop),
    .queue_push       (queue_push),
    .advance          (advance),
    .done_event       (done_event),
    .max_pass         (max_pass),
    .max_handoff      (max_handoff)
  );

  // ==========================================================================
  // Sequence and estimate
  // ==========================================================================

  rsic_sequence_stepper u_sequence_stepper (
    .clk         (clk_pass),
    .scan_en     (scan_en),
    .load        (pass_load),
    .load_state  (cmd_state_q),
    .step        (pop),
    .save        (sequence_save),
    .restore     (sequence_restore),
    .bits        (sequence_bits),
    .record      (sequence_record),
    .record_bank (record_bank),
    .record_word (record_word),
    .replay_bank (replay_bank),
    .replay_word (replay_word),
    .replay_bits (replay_bits)
  );

  rsic_ls_estimate #(
    .TAG_WIDTH (TAG_WIDTH),
    .DEPTH     (PREFETCH_WORDS)
  ) u_ls_estimate (
    .clk            (clk_pass),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .clear          (pass_start),
    .word_valid     (prefetch_valid),
    .word_data      (read_data),
    .word_tag       (prefetch_tag_out),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .pop            (pop),
    .sequence_bits  (sequence_bits),
    .popped_valid   (popped_valid),
    .popped_tag     (popped_tag),
    .popped_data    (popped_data),
    .popped_bits    (popped_bits),
    .lane           (estimate_lane),
    .estimate_re    (estimate_re),
    .estimate_im    (estimate_im)
  );

  // Tag bit 4 marks the last word of a measure pass
  rsic_beam_power u_beam_power (
    .clk             (clk_pass),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .clear           (pass_start),
    .sample_valid_in (popped_valid && pass_measure),
    .sample_last_in  (popped_tag[4]),
    .sample_data_in  (popped_data),
    .sample_bits_in  (popped_bits),
    .sum_valid       (measure_end),
    .power_re        (power_re),
    .power_im        (power_im)
  );

  // ==========================================================================
  // Transform engine, tap filter and reorder
  // ==========================================================================

  rsic_transform u_transform (
    .clk         (clk_pass),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .in_valid    (engine_valid),
    .in_first    (engine_first),
    .in_inverse  (engine_inverse),
    .in_re       (engine_re),
    .in_im       (engine_im),
    .out_valid   (transform_valid),
    .out_first   (transform_first),
    .out_inverse (transform_inverse),
    .out_index   (transform_index),
    .out_re      (transform_re),
    .out_im      (transform_im)
  );

  rsic_tap_filter u_tap_filter (
    .clk                 (clk_pass),
    .rst                 (rst_q),
    .scan_en             (scan_en),
    .clear               (pass_start),
    .cfg_noise_first     (cfg_noise_first_q),
    .cfg_noise_log2      (cfg_noise_log2_q),
    .cfg_threshold_scale (cfg_threshold_scale_q),
    .tap_valid           (transform_valid && transform_inverse),
    .tap_first           (transform_first),
    .tap_index           (transform_index),
    .tap_re              (transform_re),
    .tap_im              (transform_im),
    .threshold_ready     (),
    .read_valid          (tap_read_valid),
    .read_bank           (tap_read_bank),
    .read_index          (tap_read_index),
    .filtered_valid      (filtered_valid),
    .filtered_re         (filtered_re),
    .filtered_im         (filtered_im)
  );

  rsic_reorder u_reorder (
    .clk        (clk_pass),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .clear      (pass_start),
    .res_valid  (transform_valid && !transform_inverse),
    .res_first  (transform_first),
    .res_index  (transform_index),
    .res_re     (transform_re),
    .res_im     (transform_im),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_data  (word_data),
    .word_take  (word_take)
  );

  // ==========================================================================
  // Reconstruct and write-back
  // ==========================================================================

  rsic_reconstruct u_reconstruct (
    .clk             (clk_pass),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .clear           (pass_start),
    .window_count    (window_count),
    .last_start_word (last_start_word),
    .last_owned_word (last_owned_word),
    .res_count       (cfg_res_count_q),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_data       (word_data),
    .word_take       (word_take),
    .replay_bank     (replay_bank),
    .replay_word     (replay_word),
    .replay_bits     (replay_bits),
    .reread_request  (reread_request),
    .reread_address  (reread_address),
    .read_data       (read_data),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_lanes     (write_lanes),
    .pass_end        (cancel_end)
  );

  rsic_writeback_queue #(
    .DEPTH (QUEUE_WORDS)
  ) u_writeback_queue (
    .clk         (clk_gated),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_data   (write_data),
    .push_word   (write_address),
    .push_lanes  (write_lanes),
    .push_symbol (cfg_symbol_q[4*pass_slot +: 4]),
    .push_base   (cfg_first_subcarrier_q + 12'(cfg_comb_offset_q[2*pass_slot +: 2])),
    .count       (queue_count),
    .pop         (queue_pop),
    .ready       (wb_ready_q),
    .busy        (queue_busy),
    .wb_valid    (wb_valid),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================

  // wb_valid, wb_addr and wb_data are the queue's own output registers,
  // because a beat may leave only in the cycle after wb_ready was seen high.
  always_ff @(posedge clk_gated) begin
    if (rst_q) begin
      done_q             <= 1'b0;
      stat_closed_q      <= '0;
      stat_damaged_q     <= '0;
      stat_max_pass_q    <= '0;
      stat_max_handoff_q <= '0;
      stat_wb_busy_q     <= 1'b0;
    end else begin
      done_q             <= done_event;
      stat_closed_q      <= closed;
      stat_damaged_q     <= damaged;
      stat_max_pass_q    <= max_pass;
      stat_max_handoff_q <= max_handoff;
      stat_wb_busy_q     <= queue_busy;
    end
  end

  // Beam power, cleared by rst and arm
  rsic_clock_gate u_pwr_gate (
    .clk       (clk_gated),
    .enable    (rst_q || arm || (done_event && pass_measure)),
    .scan_en   (scan_en),
    .clk_gated (pwr_clk)
  );

  always_ff @(posedge pwr_clk) begin
    if (rst_q || arm) begin
      pwr_re_q <= '0;
      pwr_im_q <= '0;
    end else begin
      pwr_re_q <= power_re;
      pwr_im_q <= power_im;
    end
  end

  assign done             = done_q;
  assign pwr_re           = pwr_re_q;
  assign pwr_im           = pwr_im_q;
  assign stat_closed      = stat_closed_q;
  assign stat_damaged     = stat_damaged_q;
  assign stat_max_pass    = stat_max_pass_q;
  assign stat_max_handoff = stat_max_handoff_q;
  assign stat_wb_busy     = stat_wb_busy_q;

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
