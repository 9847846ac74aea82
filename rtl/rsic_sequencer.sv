// ============================================================================
// rsic_sequencer.sv
// Slot sequencer, pass commands and partition control
// ============================================================================

module rsic_sequencer
  import rsic_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Slot port
  input  logic             slot_strobe,
  output logic             slot_done,

  // Active configuration
  input  logic [9:0]       res_count,
  input  logic [2:0]       symbol_count,
  input  logic [7:0]       beam_enable,

  // Partition control
  output logic [3:0]       part_rst,
  output logic [3:0]       part_clk_enable,
  output logic             cmd_valid,
  output logic [1:0]       cmd_kind,
  output logic [1:0]       cmd_slot,

  // Partition status, from the spine input registers
  input  logic [3:0]       part_done,
  input  logic [3:0][3:0]  part_closed,
  input  logic [3:0][3:0]  part_damaged,
  input  logic [3:0][11:0] part_max_pass,
  input  logic [3:0][7:0]  part_max_handoff,
  input  logic [3:0]       part_wb_busy,

  // Ingress
  output logic             capture_start,
  output logic             capture_active,
  input  logic [3:0]       cap_forwarded,

  // Start states
  output logic             hold_request,
  output logic [1:0]       hold_slot,
  input  logic             held_valid,
  input  logic [1:0]       held_slot,
  output logic             prepare_request,
  output logic [2:0]       prepare_beam,
  output logic [1:0]       prepare_slot,
  input  logic             state_ready,

  // Rank
  output logic             rank_clear,
  output logic             measure_done,
  output logic [2:0]       measure_beam,
  output logic             rank_finish,
  input  logic             rank_busy,
  input  logic             rank_valid,
  input  logic [23:0]      rank_list,
  input  logic [3:0]       rank_count,

  // Write-back
  input  logic             writeback_empty,

  // Events and results for the registers
  output logic             strobe,
  output logic             slot_start,
  output logic             slot_end,
  output logic             slot_abandon,
  output logic             slot_overrun,
  output logic             slot_active,
  output logic [2:0]       slot_phase,
  output logic             result_no_work,
  output logic [3:0]       result_damaged,
  output logic [15:0]      result_damage_map,
  output logic [11:0]      result_max_pass,
  output logic [7:0]       result_max_handoff,
  output logic [16:0]      result_slot_cycles
);

  // Cycles from clk_enable to arm, and after arm before the partitions'
  // closed and damaged flags are trusted
  localparam int ARM_DELAY     = 5;
  localparam int CAPTURE_GUARD = 8;
  localparam int SETTLE_DELAY  = 8;
  localparam int DRAIN_DELAY   = 4;
  localparam int RESET_STRETCH = 4;

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_MEASURE = 3'd2;
  localparam logic [2:0] PHASE_SORT    = 3'd3;
  localparam logic [2:0] PHASE_CANCEL  = 3'd4;
  localparam logic [2:0] PHASE_DRAIN   = 3'd5;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_START,
    SEQ_ARM_WAIT,
    SEQ_CAPTURE,
    SEQ_SETTLE,
    SEQ_HOLD,
    SEQ_MEASURE,
    SEQ_SORT,
    SEQ_RANK,
    SEQ_CANCEL,
    SEQ_DRAIN,
    SEQ_FINISH
  } seq_state_t;

  seq_state_t  seq_state;
  logic [3:0]  wait_count;

  // ==========================================================================
  // Strobe
  // ==========================================================================

  logic strobe_port;
  logic strobe_last;
  logic strobe_event;
  logic in_capture;

  // The edge detector holds 1 through reset, so a strobe that rose during
  // the reset is not taken. An edge counts only after a low sample.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_port  <= 1'b1;
      strobe_last  <= 1'b1;
      strobe_event <= 1'b0;
    end else begin
      strobe_port  <= slot_strobe;
      strobe_last  <= strobe_port;
      strobe_event <= strobe_port && !strobe_last;
    end
  end

  assign in_capture = seq_state == SEQ_START || seq_state == SEQ_ARM_WAIT
                   || seq_state == SEQ_CAPTURE || seq_state == SEQ_SETTLE;

  assign strobe       = strobe_event;
  assign slot_start   = strobe_event && (seq_state == SEQ_IDLE || in_capture);
  assign slot_abandon = strobe_event && in_capture;
  assign slot_overrun = strobe_event && seq_state != SEQ_IDLE && !in_capture;
  assign slot_active  = seq_state != SEQ_IDLE;
  assign rank_clear   = slot_start;

  always_comb begin
    case (seq_state)
      SEQ_IDLE: begin
        slot_phase = PHASE_IDLE;
      end
      SEQ_START, SEQ_ARM_WAIT, SEQ_CAPTURE, SEQ_SETTLE: begin
        slot_phase = PHASE_CAPTURE;
      end
      SEQ_HOLD, SEQ_MEASURE: begin
        slot_phase = PHASE_MEASURE;
      end
      SEQ_SORT, SEQ_RANK: begin
        slot_phase = PHASE_SORT;
      end
      SEQ_CANCEL: begin
        slot_phase = PHASE_CANCEL;
      end
      default: begin
        slot_phase = PHASE_DRAIN;
      end
    endcase
  end

  // ==========================================================================
  // Partition reset and clock enable
  // ==========================================================================

  logic [RESET_STRETCH-1:0] reset_stretch;
  logic                     partitions_in_reset;
  logic                     enable_partitions;
  logic                     disable_partitions;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stretch <= '1;
    end else begin
      reset_stretch <= {reset_stretch[RESET_STRETCH-2:0], 1'b0};
    end
  end

  assign partitions_in_reset = (|part_rst) || (|reset_stretch);

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      part_rst[a] <= rst || reset_stretch[RESET_STRETCH-1];
      if (rst) begin
        part_clk_enable[a] <= 1'b0;
      end else if (enable_partitions) begin
        part_clk_enable[a] <= 1'b1;
      end else if (disable_partitions) begin
        part_clk_enable[a] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot results
  // ==========================================================================

  logic [3:0]  configured;
  logic [3:0]  all_closed;
  logic [3:0]  damaged_now;
  logic [3:0]  processed;
  logic [3:0]  processed_now;
  logic [1:0]  measure_slot;
  logic [1:0]  first_processed;
  logic        armed;
  logic        no_work_start;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      configured[k]  = 3'(k) < symbol_count;
      all_closed[k]  = part_closed[0][k] && part_closed[1][k] && part_closed[2][k] && part_closed[3][k];
      damaged_now[k] = part_damaged[0][k] || part_damaged[1][k] || part_damaged[2][k] || part_damaged[3][k];
    end
    processed_now   = configured & ~damaged_now;
    first_processed = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (processed_now[k]) begin
        first_processed = 2'(k);
      end
    end
  end

  assign no_work_start = symbol_count == 3'd0 || beam_enable == 8'd0
                      || res_count < 10'(TRANSFORM_LENGTH);

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      armed             <= 1'b0;
      processed         <= '0;
      result_no_work    <= 1'b0;
      result_damaged    <= '0;
      result_damage_map <= '0;
    end else begin
      if (seq_state == SEQ_ARM_WAIT && wait_count == 4'd0 && !partitions_in_reset) begin
        armed <= 1'b1;
      end
      if (seq_state == SEQ_START && no_work_start) begin
        result_no_work <= 1'b1;
      end
      if (seq_state == SEQ_SETTLE && wait_count == 4'd0) begin
        processed         <= processed_now;
        result_damaged    <= damaged_now & configured;
        result_no_work    <= processed_now == 4'd0;
        for (int a = 0; a < 4; a++) begin
          result_damage_map[4*a +: 4] <= part_damaged[a] & configured;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_SETTLE && wait_count == 4'd0) begin
      measure_slot <= first_processed;
    end
  end

  // Longest pass and handoff over the partitions
  logic [1:0][11:0] pass_pair;
  logic [1:0][7:0]  handoff_pair;
  logic [11:0]      pass_max;
  logic [7:0]       handoff_max;

  always_ff @(posedge clk) begin
    pass_pair[0]    <= part_max_pass[0] > part_max_pass[1] ? part_max_pass[0] : part_max_pass[1];
    pass_pair[1]    <= part_max_pass[2] > part_max_pass[3] ? part_max_pass[2] : part_max_pass[3];
    handoff_pair[0] <= part_max_handoff[0] > part_max_handoff[1] ? part_max_handoff[0] : part_max_handoff[1];
    handoff_pair[1] <= part_max_handoff[2] > part_max_handoff[3] ? part_max_handoff[2] : part_max_handoff[3];
    pass_max        <= pass_pair[0] > pass_pair[1] ? pass_pair[0] : pass_pair[1];
    handoff_max     <= handoff_pair[0] > handoff_pair[1] ? handoff_pair[0] : handoff_pair[1];
  end

  assign result_max_pass    = armed ? pass_max : '0;
  assign result_max_handoff = armed ? handoff_max : '0;

  // Slot window, from the last comb RE at the port to slot_done. A forwarded
  // RE leaves the ingress three cycles after it was at the port.
  localparam logic [16:0] WINDOW_OFFSET = 17'd4;

  logic [16:0] window_count;
  logic [16:0] window_next;

  assign window_next        = &window_count ? window_count : window_count + 17'd1;
  assign result_slot_cycles = window_next;

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      window_count <= '0;
    end else if (|cap_forwarded) begin
      window_count <= WINDOW_OFFSET;
    end else begin
      window_count <= window_next;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  // The next pass is known and its start state requested while the current
  // one runs. Done of the last partition is registered (running falls), and
  // the following cycle loads the command register, so the handoff takes
  // six cycles from done to the first SRAM read.
  logic        running;
  logic [3:0]  done_seen;
  logic        all_done;
  logic        passes_done;
  logic        next_valid;
  logic        next_measure;
  logic [1:0]  next_slot;
  logic [2:0]  next_rank;
  logic [2:0]  next_beam;
  logic [2:0]  current_beam;
  logic        launch;
  logic        enter_measure;
  logic        enter_cancel;

  assign all_done = running && &(done_seen | part_done);
  assign launch   = (seq_state == SEQ_MEASURE || seq_state == SEQ_CANCEL)
                 && !running && next_valid && state_ready && !prepare_request;

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      running     <= 1'b0;
      done_seen   <= '0;
      passes_done <= 1'b0;
    end else begin
      passes_done <= all_done;
      if (all_done) begin
        running   <= 1'b0;
        done_seen <= '0;
      end else begin
        if (launch) begin
          running <= 1'b1;
        end
        if (running) begin
          done_seen <= done_seen | part_done;
        end
      end
    end
  end

  // Position after the next pass
  logic       follow_valid;
  logic [1:0] follow_slot;
  logic [2:0] follow_rank;
  logic [2:0] follow_beam;
  logic [7:0] later_beams;
  logic [3:0] later_slots;
  logic [2:0] first_beam;
  logic [2:0] ranked_beam;

  logic [2:0] top_beam;

  assign ranked_beam = rank_list[3*(next_rank + 3'd1) +: 3];
  assign top_beam    = rank_list[2:0];

  always_comb begin
    first_beam = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (beam_enable[b]) begin
        first_beam = 3'(b);
      end
    end
    for (int b = 0; b < 8; b++) begin
      later_beams[b] = beam_enable[b] && 3'(b) > next_beam;
    end
    for (int k = 0; k < 4; k++) begin
      later_slots[k] = processed[k] && 2'(k) > next_slot;
    end

    follow_slot  = next_slot;
    follow_rank  = next_rank + 3'd1;
    follow_beam  = 3'd0;
    follow_valid = 1'b0;
    if (next_measure) begin
      follow_valid = |later_beams;
      for (int b = 7; b >= 0; b--) begin
        if (later_beams[b]) begin
          follow_beam = 3'(b);
        end
      end
    end else if (4'(next_rank) + 4'd1 < rank_count) begin
      follow_valid = 1'b1;
      follow_beam  = ranked_beam;
    end else begin
      follow_valid = |later_slots;
      follow_rank  = 3'd0;
      follow_beam  = top_beam;
      for (int k = 3; k >= 0; k--) begin
        if (later_slots[k]) begin
          follow_slot = 2'(k);
        end
      end
    end
  end

  assign enter_measure = seq_state == SEQ_HOLD && held_valid && held_slot == measure_slot;
  assign enter_cancel  = seq_state == SEQ_RANK && rank_valid;

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      next_valid      <= 1'b0;
      prepare_request <= 1'b0;
    end else begin
      prepare_request <= 1'b0;
      if (enter_measure) begin
        next_valid      <= 1'b1;
        prepare_request <= 1'b1;
      end else if (enter_cancel) begin
        next_valid      <= 1'b1;
        prepare_request <= 1'b1;
      end else if (launch) begin
        next_valid      <= follow_valid;
        prepare_request <= follow_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter_measure) begin
      next_measure <= 1'b1;
      next_slot    <= measure_slot;
      next_rank    <= 3'd0;
      next_beam    <= first_beam;
    end else if (enter_cancel) begin
      next_measure <= 1'b0;
      next_slot    <= measure_slot;
      next_rank    <= 3'd0;
      next_beam    <= top_beam;
    end else if (launch) begin
      next_slot <= follow_slot;
      next_rank <= follow_rank;
      next_beam <= follow_beam;
    end
    if (launch) begin
      current_beam <= next_beam;
    end
  end

  assign prepare_beam = next_beam;
  assign prepare_slot = next_slot;

  // Command register
  logic [1:0] launch_kind;

  always_comb begin
    if (next_measure) begin
      launch_kind = CMD_MEASURE;
    end else if (4'(next_rank) + 4'd1 == rank_count) begin
      launch_kind = CMD_WRITEBACK;
    end else begin
      launch_kind = CMD_CANCEL;
    end
  end

  logic arm_now;

  assign arm_now = seq_state == SEQ_ARM_WAIT && !strobe_event
                && wait_count == 4'd0 && !partitions_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= arm_now || launch;
    end
    if (arm_now) begin
      cmd_kind <= CMD_ARM;
      cmd_slot <= 2'd0;
    end else if (launch) begin
      cmd_kind <= launch_kind;
      cmd_slot <= next_slot;
    end
  end

  // Ingress, held states and rank
  assign capture_start = arm_now;
  assign hold_request  = arm_now || (seq_state == SEQ_SETTLE && wait_count == 4'd0
                                     && processed_now != 4'd0 && first_processed != 2'd0);
  assign hold_slot     = arm_now ? 2'd0 : first_processed;
  assign measure_done  = passes_done && seq_state == SEQ_MEASURE;
  assign measure_beam  = current_beam;
  assign rank_finish   = seq_state == SEQ_SORT && !rank_busy;

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      capture_active <= 1'b0;
    end else if (arm_now) begin
      capture_active <= 1'b1;
    end else if (seq_state == SEQ_CAPTURE && wait_count == 4'd0 && (all_closed & configured) == configured) begin
      capture_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot flow
  // ==========================================================================

  assign enable_partitions  = seq_state == SEQ_START && !no_work_start && !strobe_event;
  assign disable_partitions = seq_state == SEQ_FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state  <= SEQ_IDLE;
      wait_count <= '0;
      slot_done  <= 1'b0;
    end else begin
      slot_done <= 1'b0;
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      if (slot_start) begin
        seq_state <= SEQ_START;
      end else begin
        case (seq_state)
          SEQ_START: begin
            if (no_work_start) begin
              seq_state <= SEQ_FINISH;
            end else begin
              seq_state  <= SEQ_ARM_WAIT;
              wait_count <= 4'(ARM_DELAY);
            end
          end
          SEQ_ARM_WAIT: begin
            if (arm_now) begin
              seq_state  <= SEQ_CAPTURE;
              wait_count <= 4'(CAPTURE_GUARD);
            end
          end
          SEQ_CAPTURE: begin
            if (wait_count == 4'd0 && (all_closed & configured) == configured) begin
              seq_state  <= SEQ_SETTLE;
              wait_count <= 4'(SETTLE_DELAY);
            end
          end
          SEQ_SETTLE: begin
            if (wait_count == 4'd0 && processed_now == 4'd0) begin
              seq_state <= SEQ_FINISH;
            end else if (wait_count == 4'd0) begin
              seq_state <= SEQ_HOLD;
            end
          end
          SEQ_HOLD: begin
            if (enter_measure) begin
              seq_state <= SEQ_MEASURE;
            end
          end
          SEQ_MEASURE: begin
            if (passes_done && !next_valid) begin
              seq_state <= SEQ_SORT;
            end
          end
          SEQ_SORT: begin
            if (!rank_busy) begin
              seq_state <= SEQ_RANK;
            end
          end
          SEQ_RANK: begin
            if (rank_valid) begin
              seq_state <= SEQ_CANCEL;
            end
          end
          SEQ_CANCEL: begin
            if (passes_done && !next_valid) begin
              seq_state  <= SEQ_DRAIN;
              wait_count <= 4'(DRAIN_DELAY);
            end
          end
          SEQ_DRAIN: begin
            if (!writeback_empty || (|part_wb_busy)) begin
              wait_count <= 4'(DRAIN_DELAY);
            end else if (wait_count == 4'd0) begin
              seq_state <= SEQ_FINISH;
            end
          end
          SEQ_FINISH: begin
            seq_state <= SEQ_IDLE;
            slot_done <= 1'b1;
          end
          default: begin
            seq_state <= SEQ_IDLE;
          end
        endcase
      end
    end
  end

  assign slot_end = seq_state == SEQ_FINISH;

endmodule
