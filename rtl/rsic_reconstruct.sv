// ============================================================================
// rsic_reconstruct.sv
// Interference reconstruction, subtraction and corrected words
// ============================================================================

module rsic_reconstruct
  import rsic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,

  // Band geometry of the pass
  input  logic [10-LOG2_N:0]     window_count,
  input  logic [7:0]             last_start_word,
  input  logic [7:0]             last_owned_word,
  input  logic [9:0]             res_count,

  // Forward transform words in natural lane order
  input  logic                   word_valid,
  input  logic [LOG2_N-3:0]      word_index,
  input  logic [143:0]           word_data,
  output logic                   word_take,

  // Sequence replay
  output logic [1:0]             replay_bank,
  output logic [LOG2_N-3:0]      replay_word,
  input  logic [7:0]             replay_bits,

  // SRAM re-read, data four cycles later
  output logic                   reread_request,
  output logic [7:0]             reread_address,
  input  logic [127:0]           read_data,

  // Corrected word
  output logic                   write_request,
  output logic [7:0]             write_address,
  output logic [127:0]           write_data,
  output logic [3:0]             write_lanes,
  output logic                   pass_end
);

  localparam int WINDOW_BITS = 11 - LOG2_N;
  localparam int WORD_BITS   = LOG2_N - 2;

  logic [WINDOW_BITS-1:0] window_q;
  logic [WORD_BITS-1:0]   taken_q;
  logic                   took_q;
  logic                   last_window;
  logic [7:0]             window_base;
  logic [7:0]             address;
  logic                   owned;
  logic                   final_word;
  logic [3:0]             lanes;
  logic [151:0]           rounded;
  logic [127:0]           corrected;

  logic                   estimate_clk;
  logic                   pipeline_clk;

  // Stage k holds the word taken k cycles ago
  logic [5:1]             valid_q;
  logic                   taken_owned_q;
  logic                   taken_final_q;
  logic [7:0]             taken_address_q;
  logic [3:0]             taken_lanes_q;
  logic [143:0]           estimate_q;
  logic [7:0]             bits_q;
  logic [5:2]             owned_q;
  logic [5:2]             final_q;
  logic [7:0]             address_q [2:5];
  logic [3:0]             lanes_q [2:5];
  logic [151:0]           rounded_q [2:4];
  logic [127:0]           corrected_q;

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  assign last_window = (window_q == window_count - 1'b1);
  assign window_base = last_window ? last_start_word : 8'(window_q << WORD_BITS);
  assign address     = window_base + 8'(word_index);

  // The last window writes only the words that no earlier window owns
  assign owned      = !last_window || (address >= last_owned_word);
  assign final_word = last_window && (taken_q == WORD_BITS'(WINDOW_WORDS - 1));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = ({address, 2'(lane)} < res_count);
    end
  end

  // --------------------------------------------------------------------------
  // Take
  // --------------------------------------------------------------------------

  // A word is taken at most every second cycle and never in a write cycle,
  // so the re-read always has the port. The write follows five cycles after
  // the take, so reads and writes interleave.
  assign word_take      = word_valid && !took_q && !write_request;
  // Every taken word is re-read, owned or not, so that the port arbitration
  // does not wait on the ownership compare. A word that is not owned is
  // dropped before the write.
  assign reread_request = word_take;
  assign reread_address = address;
  assign replay_bank    = window_q[1:0];
  assign replay_word    = word_index;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q <= '0;
      taken_q  <= '0;
    end else if (word_take) begin
      taken_q <= taken_q + 1'b1;
      if (taken_q == WORD_BITS'(WINDOW_WORDS - 1)) begin
        window_q <= window_q + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Stages 2 to 5 are clocked while a word is taken or any stage holds a valid
  // one, so a stopped pipeline holds only invalid stages. Clear needs no edge
  // of its own, because it only zeroes valid bits that are zero then.
  rsic_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (rst || word_take || (valid_q != '0)),
    .scan_en   (scan_en),
    .clk_gated (pipeline_clk)
  );

  rsic_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (word_take),
    .scan_en   (scan_en),
    .clk_gated (estimate_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: taken word
  // --------------------------------------------------------------------------

  always_ff @(posedge pipeline_clk) begin
    if (rst || clear) begin
      took_q  <= 1'b0;
      valid_q <= '0;
    end else begin
      took_q  <= word_take;
      valid_q <= {valid_q[4:1], word_take};
    end
  end

  always_ff @(posedge estimate_clk) begin
    taken_owned_q   <= owned;
    taken_final_q   <= final_word;
    taken_address_q <= address;
    taken_lanes_q   <= lanes;
    estimate_q      <= word_data;
    bits_q          <= replay_bits;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rounded reconstruction
  // --------------------------------------------------------------------------

  // r = f*s, rI = fI*a - fQ*b, rQ = fI*b + fQ*a, then (r + 1) >>> 1. Each
  // negation is inversion plus carry-in, so every lane is one four-term sum.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [19:0] f_re;
      logic signed [19:0] f_im;
      logic               a_negative;
      logic               b_negative;
      logic signed [19:0] r_re;
      logic signed [19:0] r_im;

      f_re       = 20'(signed'(estimate_q[36*lane+18 +: 18]));
      f_im       = 20'(signed'(estimate_q[36*lane +: 18]));
      a_negative = bits_q[2*lane];
      b_negative = bits_q[2*lane+1];
      r_re       = (f_re ^ {20{a_negative}}) + (f_im ^ {20{!b_negative}})
                 + 20'(a_negative) + 20'(!b_negative) + 20'sd1;
      r_im       = (f_re ^ {20{b_negative}}) + (f_im ^ {20{a_negative}})
                 + 20'(b_negative) + 20'(a_negative) + 20'sd1;
      rounded[38*lane+19 +: 19] = r_re[19:1];
      rounded[38*lane +: 19]    = r_im[19:1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    rounded_q[2] <= rounded;
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: wait for the re-read
  // --------------------------------------------------------------------------

  always_ff @(posedge pipeline_clk) begin
    rounded_q[3] <= rounded_q[2];
    rounded_q[4] <= rounded_q[3];
  end

  always_ff @(posedge pipeline_clk) begin
    owned_q      <= {owned_q[4:2], taken_owned_q};
    final_q      <= {final_q[4:2], taken_final_q};
    address_q[2] <= taken_address_q;
    lanes_q[2]   <= taken_lanes_q;
    for (int k = 3; k <= 5; k++) begin
      address_q[k] <= address_q[k-1];
      lanes_q[k]   <= lanes_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: subtract and saturate
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [19:0] y_re;
      logic signed [19:0] y_im;
      logic signed [19:0] c_re;
      logic signed [19:0] c_im;

      y_re = 20'(signed'(read_data[32*lane+16 +: 16]));
      y_im = 20'(signed'(read_data[32*lane +: 16]));
      c_re = y_re - 20'(signed'(rounded_q[4][38*lane+19 +: 19]));
      c_im = y_im - 20'(signed'(rounded_q[4][38*lane +: 19]));

      if (!lanes_q[4][lane]) begin
        corrected[32*lane +: 32] = '0;
      end else begin
        corrected[32*lane+16 +: 16] = (c_re > 20'sd32767) ? 16'h7fff : (c_re < -20'sd32768) ? 16'h8000 : c_re[15:0];
        corrected[32*lane +: 16]    = (c_im > 20'sd32767) ? 16'h7fff : (c_im < -20'sd32768) ? 16'h8000 : c_im[15:0];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    corrected_q <= corrected;
  end

  assign write_request = valid_q[5] && owned_q[5];
  assign write_address = address_q[5];
  assign write_data    = corrected_q;
  assign write_lanes   = lanes_q[5];
  assign pass_end      = valid_q[5] && final_q[5];

endmodule
