// ============================================================================
// rsic_beam_power.sv
// Lag-one correlation sum of a measure pass
// ============================================================================

module rsic_beam_power
  import rsic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,

  // Received words, four REs a cycle, lanes past the band zero
  input  logic                   sample_valid_in,
  input  logic                   sample_last_in,
  input  logic [127:0]           sample_data_in,
  input  logic [7:0]             sample_bits_in,

  // Sum of e[i] * conj(e[i+1]) over the top eight bits of each RE
  output logic                   sum_valid,
  output logic [POWER_WIDTH-1:0] power_re,
  output logic [POWER_WIDTH-1:0] power_im
);

  localparam int PRODUCT_WIDTH  = 18;
  localparam int WORD_SUM_WIDTH = 20;
  localparam int SUM_WIDTH      = 30;

  logic                              pipeline_clk;
  logic                              previous_clk;
  logic                              sum_clk;

  logic                              sample_valid;
  logic                              sample_last;
  logic [127:0]                      sample_data;
  logic [7:0]                        sample_bits;
  logic [31:0]                       previous_q;
  logic [1:0]                        previous_bits_q;
  logic signed [7:0]                 first_re [0:3];
  logic signed [7:0]                 first_im [0:3];
  logic signed [7:0]                 second_re [0:3];
  logic signed [7:0]                 second_im [0:3];
  logic [1:0]                        first_bits [0:3];
  logic [1:0]                        second_bits [0:3];
  logic [3:0]                        swap;
  logic [3:0]                        negate;

  logic                              stage1_valid_q;
  logic                              stage1_last_q;
  logic [3:0]                        stage1_swap_q;
  logic [3:0]                        stage1_negate_q;
  logic signed [15:0]                partial_q [0:15];

  logic                              stage2_valid_q;
  logic                              stage2_last_q;
  logic [3:0]                        stage2_swap_q;
  logic [3:0]                        stage2_negate_q;
  logic signed [PRODUCT_WIDTH-1:0]   product_re_q [0:3];
  logic signed [PRODUCT_WIDTH-1:0]   product_im_q [0:3];
  logic signed [PRODUCT_WIDTH-1:0]   term_re [0:3];
  logic signed [PRODUCT_WIDTH-1:0]   term_im [0:3];
  logic [3:0]                        carry_re;
  logic [3:0]                        carry_im;

  logic                              stage3_valid_q;
  logic                              stage3_last_q;
  logic signed [WORD_SUM_WIDTH-1:0]  word_re_q;
  logic signed [WORD_SUM_WIDTH-1:0]  word_im_q;

  logic signed [SUM_WIDTH-1:0]       sum_re_q;
  logic signed [SUM_WIDTH-1:0]       sum_im_q;
  logic                              sum_valid_q;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The pipeline clock runs while a word is entering or any stage still holds
  // a valid one, so a stopped pipeline holds only invalid stages. Clear needs
  // no edge of its own, because it only zeroes valid bits that are zero then.
  rsic_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (rst || sample_valid_in || sample_valid || stage1_valid_q || stage2_valid_q || stage3_valid_q || sum_valid_q),
    .scan_en   (scan_en),
    .clk_gated (pipeline_clk)
  );

  rsic_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (rst || clear || sample_valid),
    .scan_en   (scan_en),
    .clk_gated (previous_clk)
  );

  rsic_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (rst || clear || stage3_valid_q),
    .scan_en   (scan_en),
    .clk_gated (sum_clk)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pipeline_clk) begin
    if (rst || clear) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= sample_valid_in;
      sample_last  <= sample_valid_in && sample_last_in;
    end
    sample_data <= sample_data_in;
    sample_bits <= sample_bits_in;
  end

  // --------------------------------------------------------------------------
  // Pairs
  // --------------------------------------------------------------------------

  // With e = y*conj(q), e[i]*conj(e[i+1]) = y[i]*conj(y[i+1]) * conj(q[i])*q[i+1],
  // and the QPSK factor conj(q[i])*q[i+1] is 2, -2, 2j or -2j. The products are
  // therefore taken on the top eight bits of the REs and the factor applied as
  // a swap and a sign. The factor 2 is applied at the output.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l == 0) begin
        first_re[l]   = signed'(previous_q[31:24]);
        first_im[l]   = signed'(previous_q[15:8]);
        first_bits[l] = previous_bits_q;
      end else begin
        first_re[l]   = signed'(sample_data[32*(l-1)+24 +: 8]);
        first_im[l]   = signed'(sample_data[32*(l-1)+8 +: 8]);
        first_bits[l] = sample_bits[2*(l-1) +: 2];
      end
      second_re[l]   = signed'(sample_data[32*l+24 +: 8]);
      second_im[l]   = signed'(sample_data[32*l+8 +: 8]);
      second_bits[l] = sample_bits[2*l +: 2];

      // Factor j*s when exactly one of a, b changes sign, else +-1
      swap[l] = ^{first_bits[l], second_bits[l]};
      if (swap[l]) begin
        negate[l] = !((first_bits[l][0] ^ second_bits[l][0]) ^ (first_bits[l][0] ^ first_bits[l][1]));
      end else begin
        negate[l] = first_bits[l][0] ^ second_bits[l][0];
      end
    end
  end

  always_ff @(posedge previous_clk) begin
    if (rst || clear) begin
      previous_q      <= '0;
      previous_bits_q <= '0;
    end else begin
      previous_q      <= sample_data[127:96];
      previous_bits_q <= sample_bits[7:6];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  // Product p of pair l: 0 = re*re, 1 = im*im, 2 = im*re, 3 = re*im
  always_ff @(posedge pipeline_clk) begin
    for (int l = 0; l < 4; l++) begin
      partial_q[4*l]   <= first_re[l] * second_re[l];
      partial_q[4*l+1] <= first_im[l] * second_im[l];
      partial_q[4*l+2] <= first_im[l] * second_re[l];
      partial_q[4*l+3] <= first_re[l] * second_im[l];
    end
    stage1_swap_q   <= swap;
    stage1_negate_q <= negate;
  end

  // --------------------------------------------------------------------------
  // Stage 2: y[i]*conj(y[i+1])
  // --------------------------------------------------------------------------

  always_ff @(posedge pipeline_clk) begin
    for (int l = 0; l < 4; l++) begin
      product_re_q[l] <= PRODUCT_WIDTH'(partial_q[4*l]) + PRODUCT_WIDTH'(partial_q[4*l+1]);
      product_im_q[l] <= PRODUCT_WIDTH'(partial_q[4*l+2]) - PRODUCT_WIDTH'(partial_q[4*l+3]);
    end
    stage2_swap_q   <= stage1_swap_q;
    stage2_negate_q <= stage1_negate_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: sequence factor and word sum
  // --------------------------------------------------------------------------

  // j*z = (-z_im, z_re). Negations are inversion plus carry-in, folded into
  // the word sum.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (stage2_swap_q[l]) begin
        term_re[l]  = product_im_q[l] ^ {PRODUCT_WIDTH{!stage2_negate_q[l]}};
        term_im[l]  = product_re_q[l] ^ {PRODUCT_WIDTH{stage2_negate_q[l]}};
        carry_re[l] = !stage2_negate_q[l];
        carry_im[l] = stage2_negate_q[l];
      end else begin
        term_re[l]  = product_re_q[l] ^ {PRODUCT_WIDTH{stage2_negate_q[l]}};
        term_im[l]  = product_im_q[l] ^ {PRODUCT_WIDTH{stage2_negate_q[l]}};
        carry_re[l] = stage2_negate_q[l];
        carry_im[l] = stage2_negate_q[l];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    word_re_q <= WORD_SUM_WIDTH'(term_re[0]) + WORD_SUM_WIDTH'(term_re[1])
               + WORD_SUM_WIDTH'(term_re[2]) + WORD_SUM_WIDTH'(term_re[3])
               + WORD_SUM_WIDTH'(carry_re[0]) + WORD_SUM_WIDTH'(carry_re[1])
               + WORD_SUM_WIDTH'(carry_re[2]) + WORD_SUM_WIDTH'(carry_re[3]);
    word_im_q <= WORD_SUM_WIDTH'(term_im[0]) + WORD_SUM_WIDTH'(term_im[1])
               + WORD_SUM_WIDTH'(term_im[2]) + WORD_SUM_WIDTH'(term_im[3])
               + WORD_SUM_WIDTH'(carry_im[0]) + WORD_SUM_WIDTH'(carry_im[1])
               + WORD_SUM_WIDTH'(carry_im[2]) + WORD_SUM_WIDTH'(carry_im[3]);
  end

  // --------------------------------------------------------------------------
  // Stage 4: accumulate
  // --------------------------------------------------------------------------

  always_ff @(posedge sum_clk) begin
    if (rst || clear) begin
      sum_re_q <= '0;
      sum_im_q <= '0;
    end else begin
      sum_re_q <= sum_re_q + SUM_WIDTH'(word_re_q);
      sum_im_q <= sum_im_q + SUM_WIDTH'(word_im_q);
    end
  end

  // --------------------------------------------------------------------------
  // Valid and last tags
  // --------------------------------------------------------------------------

  always_ff @(posedge pipeline_clk) begin
    if (rst || clear) begin
      stage1_valid_q <= 1'b0;
      stage1_last_q  <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_last_q  <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage3_last_q  <= 1'b0;
      sum_valid_q    <= 1'b0;
    end else begin
      stage1_valid_q <= sample_valid;
      stage1_last_q  <= sample_valid && sample_last;
      stage2_valid_q <= stage1_valid_q;
      stage2_last_q  <= stage1_last_q;
      stage3_valid_q <= stage2_valid_q;
      stage3_last_q  <= stage2_last_q;
      sum_valid_q    <= stage3_last_q;
    end
  end

  // The sum of e products is twice this sum
  assign sum_valid = sum_valid_q;
  assign power_re  = {{(POWER_WIDTH-SUM_WIDTH-1){sum_re_q[SUM_WIDTH-1]}}, sum_re_q, 1'b0};
  assign power_im  = {{(POWER_WIDTH-SUM_WIDTH-1){sum_im_q[SUM_WIDTH-1]}}, sum_im_q, 1'b0};

endmodule
