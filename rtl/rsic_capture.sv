// ============================================================================
// rsic_capture.sv
// Comb RE packing and capture writes
// ============================================================================

module rsic_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         arm,
  input  logic [9:0]   res_count,

  // Capture stream
  input  logic         cap_valid,
  input  logic [1:0]   cap_slot,
  input  logic [9:0]   cap_index,
  input  logic [31:0]  cap_data,
  input  logic [3:0]   cap_close,

  // Word writes
  output logic         write,
  output logic [1:0]   write_slot,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // Symbol slot status
  output logic [3:0]   closed,
  output logic [3:0]   damaged
);

  logic         armed_q;
  logic [10:0]  expected [0:3];
  logic [3:0]   closed_q;
  logic [3:0]   damaged_q;

  logic         pack_valid_q;
  logic         pack_flush_q;
  logic [1:0]   pack_slot_q;
  logic [7:0]   pack_word_q;
  logic [127:0] pack_data;
  logic         pack_word_clk;

  logic         beat;
  logic [3:0]   close;
  logic [7:0]   beat_word;
  logic [1:0]   beat_lane;
  logic         beat_closed;
  logic         place;
  logic         pack_open;
  logic         merge;
  logic         fresh;
  logic         old_write;
  logic         write_q;
  logic         write_clk;
  logic [1:0]   write_slot_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;
  logic         new_write;
  logic [10:0]  expected_next [0:3];
  logic [3:0]   damaged_next;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  assign beat        = cap_valid && armed_q;
  assign close       = armed_q ? cap_close : 4'd0;
  assign beat_word   = cap_index[9:2];
  assign beat_lane   = cap_index[1:0];
  assign beat_closed = closed_q[cap_slot];
  assign place       = beat && !beat_closed && (cap_index < res_count);

  // A word being written this cycle no longer accepts lanes
  assign pack_open = pack_valid_q && !pack_flush_q;
  assign merge     = place && pack_open && (pack_slot_q == cap_slot) && (pack_word_q == beat_word);
  assign fresh     = place && !merge;

  // An open word left behind by a new word, or closed, is written now. The
  // first case arises only on damaged symbols, whose contents are never used.
  assign old_write = pack_open && !merge && (fresh || close[pack_slot_q]);

  // A word that is full or closed after this beat is written next cycle
  assign new_write = place && ((beat_lane == 2'd3) || close[cap_slot]);

  // --------------------------------------------------------------------------
  // Order and damage checks
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      expected_next[k] = expected[k];
      damaged_next[k]  = damaged_q[k];

      // A closed slot ignores its REs, and one past the band only closes it
      if (place && (cap_slot == k[1:0])) begin
        if ((cap_index != expected[k][9:0]) || expected[k][10]) begin
          damaged_next[k] = 1'b1;
        end
        expected_next[k] = {1'b0, cap_index} + 11'd1;
      end

      if (close[k] && !closed_q[k] && (expected_next[k] != {1'b0, res_count})) begin
        damaged_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q   <= 1'b0;
      closed_q  <= '0;
      damaged_q <= '0;
    end else if (arm) begin
      armed_q   <= 1'b1;
      closed_q  <= '0;
      damaged_q <= '0;
    end else begin
      damaged_q <= damaged_next;
      closed_q  <= closed_q | close;
    end
  end

  // Expected index of each slot
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        word_clk;
    logic [10:0] expected_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || arm || (place && (cap_slot == 2'(word)))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst || arm) begin
        expected_q <= '0;
      end else begin
        expected_q <= expected_next[word];
      end
    end

    assign expected[word] = expected_q;
  end

  // --------------------------------------------------------------------------
  // Packing word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || arm) begin
      pack_valid_q <= 1'b0;
      pack_flush_q <= 1'b0;
    end else if (place) begin
      pack_valid_q <= 1'b1;
      pack_flush_q <= new_write;
    end else if (old_write || pack_flush_q) begin
      pack_valid_q <= 1'b0;
      pack_flush_q <= 1'b0;
    end
  end

  rsic_clock_gate u_pack_word_gate (
    .clk       (clk),
    .enable    (place),
    .scan_en   (scan_en),
    .clk_gated (pack_word_clk)
  );

  always_ff @(posedge pack_word_clk) begin
    pack_slot_q <= cap_slot;
    pack_word_q <= beat_word;
  end

  // A lane takes the beat's RE, or zero when the beat opens a new word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] pack_data_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (place && ((beat_lane == 2'(lane)) || fresh)),
      .scan_en   (scan_en),
      .clk_gated (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (beat_lane == 2'(lane)) begin
        pack_data_q <= cap_data;
      end else begin
        pack_data_q <= '0;
      end
    end

    assign pack_data[32*lane +: 32] = pack_data_q;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Registered, so that the port registers do not reach the SRAM arbitration
  // in the same cycle. Capture and passes never overlap, and the spine takes
  // several cycles to see a close, so the extra cycle costs nothing.
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pack_flush_q || old_write;
    end
  end

  // The port register is clocked only in the cycle that issues a write, since
  // the symbol store reads it only while write is high.
  rsic_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pack_flush_q || old_write),
    .scan_en   (scan_en),
    .clk_gated (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot_q    <= pack_slot_q;
    write_address_q <= pack_word_q;
    write_data_q    <= pack_data;
  end

  assign write         = write_q;
  assign write_slot    = write_slot_q;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;

  assign closed  = closed_q;
  assign damaged = damaged_q;

endmodule
