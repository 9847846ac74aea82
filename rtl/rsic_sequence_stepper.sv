// ============================================================================
// rsic_sequence_stepper.sv
// Gold sequence stepping with window replay
// ============================================================================

module rsic_sequence_stepper
  import rsic_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // Pass start state: x1 register in [30:0], x2 register in [61:31]
  input  logic                    load,
  input  logic [STATE_WIDTH-1:0]  load_state,

  // One word (four REs, eight bits) per step
  input  logic                    step,
  input  logic                    save,
  input  logic                    restore,
  output logic [7:0]              bits,

  // Window replay for the reconstruction
  input  logic                    record,
  input  logic [1:0]              record_bank,
  input  logic [LOG2_N-3:0]       record_word,
  input  logic [1:0]              replay_bank,
  input  logic [LOG2_N-3:0]       replay_word,
  output logic [7:0]              replay_bits
);

  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [30:0] saved_x1_q;
  logic [30:0] saved_x2_q;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [7:0]  x1_feedback;
  logic [7:0]  x2_feedback;
  logic [7:0]  replay_words [0:4*WINDOW_WORDS-1];
  logic        state_clk;
  logic        saved_clk;

  // --------------------------------------------------------------------------
  // Current state
  // --------------------------------------------------------------------------

  // The last window starts inside the one before it, so its first word takes
  // the state saved when the prefetch passed that word.
  assign x1 = restore ? saved_x1_q : x1_q;
  assign x2 = restore ? saved_x2_q : x2_q;

  // c(n) = x1(n) ^ x2(n); lane l takes bits 2l and 2l+1
  assign bits = x1[7:0] ^ x2[7:0];

  // --------------------------------------------------------------------------
  // Eight steps
  // --------------------------------------------------------------------------

  // x(n+31) for n = 0..7 needs only bits 0..10 of the current state
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      x1_feedback[t] = x1[t+3] ^ x1[t];
      x2_feedback[t] = x2[t+3] ^ x2[t+2] ^ x2[t+1] ^ x2[t];
    end
  end

  rsic_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load || step),
    .scan_en   (scan_en),
    .clk_gated (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      x1_q <= load_state[30:0];
      x2_q <= load_state[61:31];
    end else begin
      x1_q <= {x1_feedback, x1[30:8]};
      x2_q <= {x2_feedback, x2[30:8]};
    end
  end

  rsic_clock_gate u_saved_gate (
    .clk       (clk),
    .enable    (step && save),
    .scan_en   (scan_en),
    .clk_gated (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_x1_q <= x1_q;
    saved_x2_q <= x2_q;
  end

  // --------------------------------------------------------------------------
  // Replay banks
  // --------------------------------------------------------------------------

  for (genvar word = 0; word < 4 * WINDOW_WORDS; word++) begin : g_word
    logic       word_clk;
    logic [7:0] replay_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (step && record && ({record_bank, record_word} == LOG2_N'(word))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      replay_q <= bits;
    end

    assign replay_words[word] = replay_q;
  end

  assign replay_bits = replay_words[{replay_bank, replay_word}];

endmodule
