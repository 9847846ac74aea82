// ============================================================================
// rsic_pass_control.sv
// Pass sequencing, window schedule, stall and pass counters
// ============================================================================

module rsic_pass_control
  import rsic_pkg::*;
#(
  parameter int TAG_WIDTH      = 13,
  parameter int PREFETCH_WORDS = 4,
  parameter int QUEUE_WORDS    = 16
) (
  input  logic                           clk,
  input  logic                           clk_pass,
  input  logic                           rst,
  input  logic                           scan_en,

  // Command and band
  input  logic                           cmd_valid,
  input  logic [1:0]                     cmd_kind,
  input  logic [1:0]                     cmd_slot,
  input  logic [9:0]                     res_count,

  // Pass state
  output logic                           arm,
  output logic                           pass_load,
  output logic                           pass_start,
  output logic                           pass_measure,
  output logic [1:0]                     pass_slot,

  // Band geometry
  output logic [10-LOG2_N:0]             window_count,
  output logic [7:0]                     last_start_word,
  output logic [7:0]                     last_owned_word,

  // Prefetch reads
  output logic                           prefetch_request,
  output logic [7:0]                     prefetch_address,
  output logic [TAG_WIDTH-1:0]           prefetch_tag,
  input  logic                           prefetch_grant,

  // Estimate FIFO and sequence stepper
  input  logic                           head_valid,
  input  logic [TAG_WIDTH-1:0]           head_tag,
  output logic                           pop,
  output logic                           sequence_save,
  output logic                           sequence_restore,
  output logic                           sequence_record,
  output logic [1:0]                     record_bank,
  output logic [LOG2_N-3:0]              record_word,
  output logic [1:0]                     estimate_lane,
  input  logic signed [ENGINE_WIDTH-1:0] estimate_re,
  input  logic signed [ENGINE_WIDTH-1:0] estimate_im,

  // Tap filter reads
  output logic                           tap_read_valid,
  output logic                           tap_read_bank,
  output logic [LOG2_N-1:0]              tap_read_index,
  input  logic                           filtered_valid,
  input  logic signed [ENGINE_WIDTH-1:0] filtered_re,
  input  logic signed [ENGINE_WIDTH-1:0] filtered_im,

  // Engine input
  output logic                           engine_valid,
  output logic                           engine_first,
  output logic                           engine_inverse,
  output logic signed [ENGINE_WIDTH-1:0] engine_re,
  output logic signed [ENGINE_WIDTH-1:0] engine_im,

  // Pass ends
  input  logic                           measure_end,
  input  logic                           cancel_end,
  input  logic                           write_request,

  // Write-back queue
  input  logic [$clog2(QUEUE_WORDS+1)-1:0] queue_count,
  input  logic                           queue_pop,
  output logic                           queue_push,

  // Partition clock domain
  output logic                           advance,
  output logic                           done_event,
  output logic [11:0]                    max_pass,
  output logic [7:0]                     max_handoff
);

  localparam int WINDOW_BITS = 11 - LOG2_N;
  localparam int WORD_BITS   = LOG2_N - 2;
  localparam int COUNT_WIDTH = $clog2(QUEUE_WORDS + 1);
  localparam int CREDIT_WIDTH = $clog2(PREFETCH_WORDS + 1);

  // Schedule, in pass cycles from the first prefetch request. The first
  // estimate word is popped at FIRST_POP and its lanes load the engine input
  // register from the next cycle. The first forward frame follows the first
  // inverse frame by FORWARD_OFFSET at the engine input. Later windows are 3N
  // apart from inverse to forward frame, so with two tap banks TAP_PATH must
  // not exceed 2N.
  localparam int SCHEDULE_MARGIN = 2;
  localparam int FIRST_POP       = 5;
  localparam int TAP_PATH        = TRANSFORM_LATENCY + TAP_THRESHOLD_LATENCY + TAP_READ_LATENCY + SCHEDULE_MARGIN;
  localparam int FORWARD_OFFSET  = (2 * TRANSFORM_LENGTH > TRANSFORM_LENGTH + TAP_PATH) ? 2 * TRANSFORM_LENGTH : TRANSFORM_LENGTH + TAP_PATH;
  localparam int FIRST_TAP_READ  = FIRST_POP + 1 + FORWARD_OFFSET - TAP_READ_LATENCY;
  localparam int TIMER_WIDTH     = $clog2(FIRST_TAP_READ + 2 * TRANSFORM_LENGTH + 1);

  // Prefetch tag fields
  localparam int TAG_LAST    = 4;
  localparam int TAG_SAVE    = 5;
  localparam int TAG_RESTORE = 6;
  localparam int TAG_BANK    = 7;
  localparam int TAG_WORD    = 9;

  logic                   accept;
  logic                   finish;

  logic                   running_q;
  logic                   measure_q;
  logic                   writeback_q;
  logic [1:0]             slot_q;
  logic                   start_q;
  logic                   done_q;

  logic [8:0]             words_q;
  logic [WINDOW_BITS-1:0] window_count_q;
  logic [7:0]             last_start_q;
  logic [7:0]             last_owned_q;
  logic                   overlap_q;

  logic                   prefetch_active_q;
  logic                   prefetch_position_clk;
  logic [8:0]             prefetch_position_q;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                   read_started_q;
  logic                   first_read_q;
  logic                   prefetch_last_window;
  logic [7:0]             prefetch_word;
  logic                   prefetch_end;

  logic                   inverse_fire;
  logic [WINDOW_BITS-1:0] inverse_window_q;
  logic                   inverse_timer_clk;
  logic [TIMER_WIDTH-1:0] inverse_timer_q;
  logic                   inverse_active_q;
  logic [LOG2_N-1:0]      inverse_count_q;

  logic                   forward_fire;
  logic [WINDOW_BITS-1:0] forward_window_q;
  logic                   forward_timer_clk;
  logic [TIMER_WIDTH-1:0] forward_timer_q;
  logic                   forward_active_q;
  logic [LOG2_N-1:0]      forward_count_q;
  logic                   forward_bank_q;
  logic [TAP_READ_LATENCY-1:0] forward_first_q;

  logic                   engine_valid_q;
  logic                   engine_first_q;
  logic                   engine_inverse_q;
  logic signed [ENGINE_WIDTH-1:0] engine_re_q;
  logic signed [ENGINE_WIDTH-1:0] engine_im_q;

  logic                   advance_q;
  logic                   first_read_event;
  logic [COUNT_WIDTH:0]   queue_next;
  logic                   pass_timer_clk;
  logic [11:0]            pass_timer_q;
  logic [11:0]            pass_length;
  logic                   pass_timing_q;
  logic                   handoff_timer_clk;
  logic [7:0]             handoff_timer_q;
  logic                   handoff_timing_q;
  logic                   previous_cancel_q;
  logic                   max_pass_clk;
  logic [11:0]            max_pass_q;
  logic                   max_handoff_clk;
  logic [7:0]             max_handoff_q;

  // ==========================================================================
  // Pass datapath clock
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // Commands while a pass runs are ignored
  assign arm    = cmd_valid && !running_q && (cmd_kind == CMD_ARM);
  assign accept = cmd_valid && !running_q && (cmd_kind != CMD_ARM);
  assign finish = running_q && (measure_q ? measure_end : cancel_end);

  always_ff @(posedge clk_pass) begin
    if (rst) begin
      running_q   <= 1'b0;
      measure_q   <= 1'b0;
      writeback_q <= 1'b0;
      slot_q      <= '0;
      start_q     <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      start_q <= accept;
      done_q  <= finish;
      if (accept) begin
        running_q   <= 1'b1;
        measure_q   <= (cmd_kind == CMD_MEASURE);
        writeback_q <= (cmd_kind == CMD_WRITEBACK);
        slot_q      <= cmd_slot;
      end else if (finish) begin
        running_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Band geometry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_pass) begin
    words_q        <= 9'(({1'b0, res_count} + 11'd3) >> 2);
    window_count_q <= WINDOW_BITS'(({1'b0, res_count} + 11'(TRANSFORM_LENGTH - 1)) >> LOG2_N);
    last_start_q   <= 8'(words_q - 9'(WINDOW_WORDS));
    last_owned_q   <= 8'(window_count_q - 1'b1) << WORD_BITS;
    overlap_q      <= (last_start_q != last_owned_q);
  end

  // --------------------------------------------------------------------------
  // Prefetch reads
  // --------------------------------------------------------------------------

  // A cancel pass reads its windows in order, the last one from last_start_word.
  // A measure pass reads every word once, one a cycle.
  assign prefetch_last_window = !measure_q && (prefetch_position_q[8:WORD_BITS] == window_count_q - 1'b1);
  assign prefetch_word        = prefetch_last_window ? last_start_q + 8'(prefetch_position_q[WORD_BITS-1:0]) : prefetch_position_q[7:0];
  assign prefetch_end         = measure_q ? (prefetch_position_q == words_q - 1'b1)
                                          : (prefetch_last_window && (prefetch_position_q[WORD_BITS-1:0] == '1));

  assign prefetch_request = running_q && prefetch_active_q && (measure_q || (credits_q != '0));
  assign prefetch_address = prefetch_word;

  always_comb begin
    prefetch_tag = '0;
    for (int lane = 0; lane < 4; lane++) begin
      prefetch_tag[lane] = ({prefetch_word, 2'(lane)} < res_count);
    end
    prefetch_tag[TAG_LAST]    = measure_q && prefetch_end;
    prefetch_tag[TAG_SAVE]    = !measure_q && !prefetch_last_window && (prefetch_word == last_start_q);
    prefetch_tag[TAG_RESTORE] = prefetch_last_window && (prefetch_position_q[WORD_BITS-1:0] == '0) && overlap_q;
    prefetch_tag[TAG_BANK +: 2]         = prefetch_position_q[WORD_BITS +: 2];
    prefetch_tag[TAG_WORD +: WORD_BITS] = prefetch_position_q[WORD_BITS-1:0];
  end

  always_ff @(posedge clk_pass) begin
    if (rst) begin
      prefetch_active_q <= 1'b0;
      credits_q         <= '0;
      first_read_q      <= 1'b0;
    end else if (accept) begin
      prefetch_active_q <= 1'b1;
      credits_q         <= CREDIT_WIDTH'(PREFETCH_WORDS);
      first_read_q      <= 1'b0;
    end else begin
      first_read_q <= prefetch_grant && !read_started_q;
      if (prefetch_grant && prefetch_end) begin
        prefetch_active_q <= 1'b0;
      end
      if (!measure_q) begin
        credits_q <= credits_q + CREDIT_WIDTH'(pop) - CREDIT_WIDTH'(prefetch_grant);
      end
    end
  end

  // Read position, and whether the pass has read yet
  rsic_clock_gate u_prefetch_position_gate (
    .clk       (clk_pass),
    .enable    (rst || accept || prefetch_grant),
    .scan_en   (scan_en),
    .clk_gated (prefetch_position_clk)
  );

  always_ff @(posedge prefetch_position_clk) begin
    if (rst || accept) begin
      prefetch_position_q <= '0;
      read_started_q      <= 1'b0;
    end else begin
      prefetch_position_q <= prefetch_position_q + 1'b1;
      read_started_q      <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Inverse frames
  // --------------------------------------------------------------------------

  // I_0 and I_1 follow each other, I_2 follows I_1 by FORWARD_OFFSET, and
  // from there inverse and forward frames alternate every N cycles.
  assign inverse_fire = running_q && !measure_q && (inverse_timer_q == '0) && (inverse_window_q != window_count_q);

  // The timer counts down to zero and is loaded again when a frame fires
  rsic_clock_gate u_inverse_timer_gate (
    .clk       (clk_pass),
    .enable    (rst || accept || (inverse_timer_q != '0) || inverse_fire),
    .scan_en   (scan_en),
    .clk_gated (inverse_timer_clk)
  );

  always_ff @(posedge inverse_timer_clk) begin
    if (rst) begin
      inverse_timer_q <= '0;
    end else if (accept) begin
      inverse_timer_q <= TIMER_WIDTH'(FIRST_POP);
    end else if (!inverse_fire) begin
      inverse_timer_q <= inverse_timer_q - 1'b1;
    end else if (inverse_window_q == '0) begin
      inverse_timer_q <= TIMER_WIDTH'(TRANSFORM_LENGTH - 1);
    end else if (inverse_window_q == WINDOW_BITS'(1)) begin
      inverse_timer_q <= TIMER_WIDTH'(FORWARD_OFFSET - 1);
    end else begin
      inverse_timer_q <= TIMER_WIDTH'(2 * TRANSFORM_LENGTH - 1);
    end
  end

  always_ff @(posedge clk_pass) begin
    if (rst) begin
      inverse_window_q <= '0;
      inverse_active_q <= 1'b0;
      inverse_count_q  <= '0;
    end else if (accept) begin
      inverse_window_q <= '0;
      inverse_active_q <= 1'b0;
      inverse_count_q  <= '0;
    end else begin
      if (inverse_fire) begin
        inverse_window_q <= inverse_window_q + 1'b1;
        inverse_active_q <= 1'b1;
        inverse_count_q  <= '0;
      end else if (inverse_active_q) begin
        inverse_count_q <= inverse_count_q + 1'b1;
        if (inverse_count_q == '1) begin
          inverse_active_q <= 1'b0;
        end
      end
    end
  end

  // One estimate word feeds four engine samples
  assign pop = measure_q ? head_valid
                         : (inverse_fire || (inverse_active_q && (inverse_count_q[1:0] == 2'd3) && (inverse_count_q != '1)));

  assign sequence_save    = head_tag[TAG_SAVE];
  assign sequence_restore = head_tag[TAG_RESTORE];
  assign sequence_record  = !measure_q;
  assign record_bank      = head_tag[TAG_BANK +: 2];
  assign record_word      = head_tag[TAG_WORD +: WORD_BITS];

  // --------------------------------------------------------------------------
  // Forward frames
  // --------------------------------------------------------------------------

  assign forward_fire = running_q && !measure_q && (forward_timer_q == '0) && (forward_window_q != window_count_q);

  rsic_clock_gate u_forward_timer_gate (
    .clk       (clk_pass),
    .enable    (rst || accept || (forward_timer_q != '0) || forward_fire),
    .scan_en   (scan_en),
    .clk_gated (forward_timer_clk)
  );

  always_ff @(posedge forward_timer_clk) begin
    if (rst) begin
      forward_timer_q <= '0;
    end else if (accept) begin
      forward_timer_q <= TIMER_WIDTH'(FIRST_TAP_READ - 1);
    end else if (forward_fire) begin
      forward_timer_q <= TIMER_WIDTH'(2 * TRANSFORM_LENGTH - 1);
    end else begin
      forward_timer_q <= forward_timer_q - 1'b1;
    end
  end

  always_ff @(posedge clk_pass) begin
    if (rst) begin
      forward_window_q <= '0;
      forward_active_q <= 1'b0;
      forward_count_q  <= '0;
      forward_bank_q   <= 1'b0;
      forward_first_q  <= '0;
    end else begin
      for (int i = TAP_READ_LATENCY - 1; i > 0; i--) begin
        forward_first_q[i] <= forward_first_q[i-1];
      end
      forward_first_q[0] <= forward_active_q && (forward_count_q == '0);

      if (accept) begin
        forward_window_q <= '0;
        forward_active_q <= 1'b0;
        forward_count_q  <= '0;
      end else begin
        if (forward_fire) begin
          forward_window_q <= forward_window_q + 1'b1;
          forward_active_q <= 1'b1;
          forward_count_q  <= '0;
          forward_bank_q   <= forward_window_q[0];
        end else if (forward_active_q) begin
          forward_count_q <= forward_count_q + 1'b1;
          if (forward_count_q == '1) begin
            forward_active_q <= 1'b0;
          end
        end
      end
    end
  end

  assign estimate_lane  = inverse_count_q[1:0];

  assign tap_read_valid = forward_active_q;
  assign tap_read_bank  = forward_bank_q;
  assign tap_read_index = forward_count_q;

  // --------------------------------------------------------------------------
  // Engine input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_pass) begin
    if (rst) begin
      engine_valid_q   <= 1'b0;
      engine_first_q   <= 1'b0;
      engine_inverse_q <= 1'b0;
    end else begin
      engine_valid_q   <= inverse_active_q || filtered_valid;
      engine_first_q   <= inverse_active_q ? (inverse_count_q == '0) : forward_first_q[TAP_READ_LATENCY-1];
      engine_inverse_q <= inverse_active_q;
    end
  end

  always_ff @(posedge clk_pass) begin
    if (inverse_active_q) begin
      engine_re_q <= estimate_re;
      engine_im_q <= estimate_im;
    end else if (filtered_valid) begin
      engine_re_q <= filtered_re;
      engine_im_q <= filtered_im;
    end else begin
      engine_re_q <= '0;
      engine_im_q <= '0;
    end
  end

  assign engine_valid   = engine_valid_q;
  assign engine_first   = engine_first_q;
  assign engine_inverse = engine_inverse_q;
  assign engine_re      = engine_re_q;
  assign engine_im      = engine_im_q;

  assign pass_load       = accept;
  assign pass_start      = start_q;
  assign pass_measure    = measure_q;
  assign pass_slot       = slot_q;
  assign window_count    = window_count_q;
  assign last_start_word = last_start_q;
  assign last_owned_word = last_owned_q;

  // ==========================================================================
  // Partition clock
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Stall
  // --------------------------------------------------------------------------

  // The pass datapath runs on its own gated clock, enabled by advance, so the
  // engine, tap banks and reorder buffer need no stall input. A pass-clock
  // register read here shows the same value until the pass clock ticks again,
  // so every event from it is qualified with advance and counts once.
  assign queue_push = write_request && writeback_q && advance_q;
  assign queue_next = (COUNT_WIDTH+1)'(queue_count) + (COUNT_WIDTH+1)'(queue_push) - (COUNT_WIDTH+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b1;
    end else begin
      advance_q <= !(running_q && writeback_q) || (queue_next < (COUNT_WIDTH+1)'(QUEUE_WORDS));
    end
  end

  assign advance          = advance_q;
  assign done_event       = done_q && advance_q;
  assign first_read_event = first_read_q && advance_q;

  // --------------------------------------------------------------------------
  // Pass and handoff counters
  // --------------------------------------------------------------------------

  // Pass: first SRAM read at the macro pins to done at the port. Handoff: done
  // at the port to the next first read, between passes of the same family.
  assign pass_length = (pass_timer_q == '1) ? pass_timer_q : pass_timer_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst || arm) begin
      pass_timing_q     <= 1'b0;
      handoff_timing_q  <= 1'b0;
      previous_cancel_q <= 1'b0;
    end else begin
      if (first_read_event) begin
        pass_timing_q <= 1'b1;
      end

      if (done_event) begin
        pass_timing_q     <= 1'b0;
        handoff_timing_q  <= 1'b1;
        previous_cancel_q <= !measure_q;
      end

      if (first_read_event) begin
        handoff_timing_q <= 1'b0;
      end
    end
  end

  // Pass timer, saturating
  rsic_clock_gate u_pass_timer_gate (
    .clk       (clk),
    .enable    (rst || arm || first_read_event || (pass_timing_q && (pass_timer_q != '1))),
    .scan_en   (scan_en),
    .clk_gated (pass_timer_clk)
  );

  always_ff @(posedge pass_timer_clk) begin
    if (rst || arm) begin
      pass_timer_q <= '0;
    end else if (first_read_event) begin
      pass_timer_q <= 12'd1;
    end else begin
      pass_timer_q <= pass_timer_q + 1'b1;
    end
  end

  // Handoff timer, saturating
  rsic_clock_gate u_handoff_timer_gate (
    .clk       (clk),
    .enable    (rst || arm || done_event || (handoff_timer_q != '1)),
    .scan_en   (scan_en),
    .clk_gated (handoff_timer_clk)
  );

  always_ff @(posedge handoff_timer_clk) begin
    if (rst || arm || done_event) begin
      handoff_timer_q <= '0;
    end else begin
      handoff_timer_q <= handoff_timer_q + 1'b1;
    end
  end

  // Longest pass and handoff
  rsic_clock_gate u_max_pass_gate (
    .clk       (clk),
    .enable    (rst || arm || (done_event && (pass_length > max_pass_q))),
    .scan_en   (scan_en),
    .clk_gated (max_pass_clk)
  );

  always_ff @(posedge max_pass_clk) begin
    if (rst || arm) begin
      max_pass_q <= '0;
    end else begin
      max_pass_q <= pass_length;
    end
  end

  rsic_clock_gate u_max_handoff_gate (
    .clk       (clk),
    .enable    (rst || arm || (first_read_event && handoff_timing_q && (previous_cancel_q == !measure_q)
                               && (handoff_timer_q > max_handoff_q))),
    .scan_en   (scan_en),
    .clk_gated (max_handoff_clk)
  );

  always_ff @(posedge max_handoff_clk) begin
    if (rst || arm) begin
      max_handoff_q <= '0;
    end else begin
      max_handoff_q <= handoff_timer_q;
    end
  end

  assign max_pass    = max_pass_q;
  assign max_handoff = max_handoff_q;

endmodule
