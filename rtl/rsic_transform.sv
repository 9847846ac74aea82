// ============================================================================
// rsic_transform.sv
// Radix-2^2 delay-feedback transform engine
// ============================================================================

module rsic_transform
  import rsic_pkg::*;
  import rsic_twiddle_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_first,
  input  logic                           in_inverse,
  input  logic signed [ENGINE_WIDTH-1:0] in_re,
  input  logic signed [ENGINE_WIDTH-1:0] in_im,
  output logic                           out_valid,
  output logic                           out_first,
  output logic                           out_inverse,
  output logic [LOG2_N-1:0]              out_index,
  output logic signed [ENGINE_WIDTH-1:0] out_re,
  output logic signed [ENGINE_WIDTH-1:0] out_im
);

  localparam int WIDTH = ENGINE_WIDTH;
  localparam int STAGES = LOG2_N;
  localparam int PIECE_WIDTH = 18;
  localparam int UPPER_WIDTH = 28;
  localparam int RESULT_WIDTH = WIDTH + 3;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+2:0] value);
    logic signed [WIDTH+2:0] high;
    logic signed [WIDTH+2:0] low;
    high = (WIDTH+3)'((1 << (WIDTH - 1)) - 1);
    low = -high - 1;
    if (value > high) begin
      return high[WIDTH-1:0];
    end
    if (value < low) begin
      return low[WIDTH-1:0];
    end
    return value[WIDTH-1:0];
  endfunction

  // Inverse frames halve every butterfly output, forward frames keep it.
  // Both saturate, because rnd1((2^17 - 1) - (-2^17)) is 2^17 and would wrap.
  function automatic logic signed [WIDTH-1:0] scale(input logic signed [WIDTH:0] value,
                                                    input logic inverse);
    logic signed [WIDTH+1:0] rounded;
    rounded = (WIDTH+2)'(value) + (WIDTH+2)'(1);
    if (inverse) begin
      return saturate((WIDTH+3)'(rounded >>> 1));
    end
    return saturate((WIDTH+3)'(value));
  endfunction

  function automatic logic [LOG2_N-1:0] bit_reverse(input logic [LOG2_N-1:0] value);
    logic [LOG2_N-1:0] reversed;
    for (int i = 0; i < LOG2_N; i++) begin
      reversed[i] = value[LOG2_N-1-i];
    end
    return reversed;
  endfunction

  // ==========================================================================
  // Links between stages
  // ==========================================================================

  // Link s feeds butterfly stage s, and link STAGES feeds the output register
  wire                    link_valid   [STAGES+1];
  wire                    link_first   [STAGES+1];
  wire                    link_inverse [STAGES+1];
  wire signed [WIDTH-1:0] link_re      [STAGES+1];
  wire signed [WIDTH-1:0] link_im      [STAGES+1];

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // Every register of the engine sits behind this gate, which stays open
  // while a valid sample is anywhere in the pipeline, so a stopped engine
  // holds only invalid entries. out_valid holds it open for one more edge,
  // on which out_valid falls and out_index takes its idle value as before.
  logic [STAGES-1:0] stage_busy;
  logic              unit_enable;
  logic              unit_clk;

  assign unit_enable = rst || in_valid || link_valid[0] || (|stage_busy) || out_valid;

  rsic_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .clk_gated (unit_clk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                    frame_inverse;
  logic                    direction;
  logic                    input_valid;
  logic                    input_first;
  logic                    input_inverse;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;

  assign direction = in_first ? in_inverse : frame_inverse;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_valid && in_first;
    end
  end

  // Inverse frames enter with re and im swapped
  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      frame_inverse <= direction;
    end
    input_inverse <= direction;
    input_re <= direction ? in_im : in_re;
    input_im <= direction ? in_re : in_im;
  end

  assign link_valid[0] = input_valid;
  assign link_first[0] = input_first;
  assign link_inverse[0] = input_inverse;
  assign link_re[0] = input_re;
  assign link_im[0] = input_im;

  // ==========================================================================
  // Butterfly stages
  // ==========================================================================

  // Stage s holds N/2^(s+1) samples in its feedback delay. Even stages are
  // BF2I and odd stages are BF2II with the -j rotation. A twiddle multiplier
  // follows every BF2II whose radix-2^2 step is longer than 4. With an odd
  // log2(N) the last stage is a plain radix-2 butterfly.
  for (genvar s = 0; s < STAGES; s++) begin : stage

    localparam int DELAY = TRANSFORM_LENGTH >> (s + 1);
    localparam int PHASE_BIT = STAGES - 1 - s;
    localparam bit ROTATE = (s % 2) == 1;
    localparam bit TWIDDLE = ROTATE && (DELAY > 1);

    // Frame position
    logic [LOG2_N-1:0] count;
    logic [LOG2_N-1:0] position;
    logic              combine;
    logic              rotate;

    assign position = (link_valid[s] && link_first[s]) ? '0 : count;
    assign combine = link_valid[s] && position[PHASE_BIT];

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        count <= '0;
      end else if (link_valid[s]) begin
        count <= position + 1'b1;
      end
    end

    if (ROTATE) begin : rotation
      assign rotate = position[PHASE_BIT+1];
    end else begin : no_rotation
      assign rotate = 1'b0;
    end

    // Feedback delay
    logic [DELAY-1:0][WIDTH-1:0] line_re;
    logic [DELAY-1:0][WIDTH-1:0] line_im;
    logic [DELAY-1:0]            line_valid;
    logic [DELAY-1:0]            line_first;
    logic [DELAY-1:0]            line_inverse;
    logic signed [WIDTH-1:0]     held_re;
    logic signed [WIDTH-1:0]     held_im;

    assign held_re = line_re[DELAY-1];
    assign held_im = line_im[DELAY-1];

    // Butterfly
    logic signed [WIDTH-1:0] partner_re;
    logic signed [WIDTH-1:0] partner_im;
    logic signed [WIDTH-1:0] sum_re;
    logic signed [WIDTH-1:0] sum_im;
    logic signed [WIDTH-1:0] difference_re;
    logic signed [WIDTH-1:0] difference_im;

    assign partner_re = rotate ? link_im[s] : link_re[s];
    assign partner_im = rotate ? saturate(-(WIDTH+3)'(link_re[s])) : link_im[s];
    assign sum_re = scale((WIDTH+1)'(held_re) + (WIDTH+1)'(partner_re), link_inverse[s]);
    assign sum_im = scale((WIDTH+1)'(held_im) + (WIDTH+1)'(partner_im), link_inverse[s]);
    assign difference_re = scale((WIDTH+1)'(held_re) - (WIDTH+1)'(partner_re), link_inverse[s]);
    assign difference_im = scale((WIDTH+1)'(held_im) - (WIDTH+1)'(partner_im), link_inverse[s]);

    // Butterfly output and delay input
    logic                    result_valid;
    logic                    result_first;
    logic                    result_inverse;
    logic signed [WIDTH-1:0] result_re;
    logic signed [WIDTH-1:0] result_im;

    always_ff @(posedge unit_clk) begin
      if (combine) begin
        result_re <= sum_re;
        result_im <= sum_im;
        line_re[0] <= difference_re;
        line_im[0] <= difference_im;
      end else begin
        result_re <= held_re;
        result_im <= held_im;
        line_re[0] <= link_re[s];
        line_im[0] <= link_im[s];
      end
      for (int i = 1; i < DELAY; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end

    // Tags pass through the delay unchanged, so every stage delays them by DELAY + 1
    always_ff @(posedge unit_clk) begin
      if (rst) begin
        line_valid <= '0;
        result_valid <= 1'b0;
      end else begin
        line_valid[0] <= link_valid[s];
        for (int i = 1; i < DELAY; i++) begin
          line_valid[i] <= line_valid[i-1];
        end
        result_valid <= line_valid[DELAY-1];
      end
    end

    always_ff @(posedge unit_clk) begin
      line_first[0] <= link_first[s];
      line_inverse[0] <= link_inverse[s];
      for (int i = 1; i < DELAY; i++) begin
        line_first[i] <= line_first[i-1];
        line_inverse[i] <= line_inverse[i-1];
      end
      result_first <= line_first[DELAY-1];
      result_inverse <= line_inverse[DELAY-1];
    end

    // Valid samples in this stage
    logic tail_busy;

    assign stage_busy[s] = (|line_valid) || result_valid || tail_busy;

    if (TWIDDLE) begin : twiddle

      localparam int BLOCK = 4 * DELAY;
      localparam int BLOCK_LOG2 = PHASE_BIT + 2;

      // Twiddle address
      // The address counts from the delay-line tags, one cycle ahead of the
      // butterfly output, so the ROM word is registered beside its sample.
      logic [BLOCK_LOG2-1:0] address_count;
      logic [BLOCK_LOG2-1:0] address;
      logic signed [15:0]    weight_re;
      logic signed [15:0]    weight_im;

      assign address = (line_valid[DELAY-1] && line_first[DELAY-1]) ? '0 : address_count;

      always_ff @(posedge unit_clk) begin
        if (rst) begin
          address_count <= '0;
        end else if (line_valid[DELAY-1]) begin
          address_count <= address + 1'b1;
        end
      end

      always_ff @(posedge unit_clk) begin
        {weight_re, weight_im} <= twiddle_rom(BLOCK, 6'(address));
      end

      // Operand pieces
      // Samples split at bit 9 and weights at bit 8, high pieces signed and
      // low pieces unsigned, so that every product is at most 9 by 8 bits.
      logic signed [8:0] sample_re_high;
      logic signed [9:0] sample_re_low;
      logic signed [8:0] sample_im_high;
      logic signed [9:0] sample_im_low;
      logic signed [7:0] weight_re_high;
      logic signed [8:0] weight_re_low;
      logic signed [7:0] weight_im_high;
      logic signed [8:0] weight_im_low;

      assign sample_re_high = result_re[17:9];
      assign sample_re_low = {1'b0, result_re[8:0]};
      assign sample_im_high = result_im[17:9];
      assign sample_im_low = {1'b0, result_im[8:0]};
      assign weight_re_high = weight_re[15:8];
      assign weight_re_low = {1'b0, weight_re[7:0]};
      assign weight_im_high = weight_im[15:8];
      assign weight_im_low = {1'b0, weight_im[7:0]};

      // Partial products, named sample piece then weight piece
      logic signed [PIECE_WIDTH-1:0] re_re_hh;
      logic signed [PIECE_WIDTH-1:0] re_re_hl;
      logic signed [PIECE_WIDTH-1:0] re_re_lh;
      logic signed [PIECE_WIDTH-1:0] re_re_ll;
      logic signed [PIECE_WIDTH-1:0] im_im_hh;
      logic signed [PIECE_WIDTH-1:0] im_im_hl;
      logic signed [PIECE_WIDTH-1:0] im_im_lh;
      logic signed [PIECE_WIDTH-1:0] im_im_ll;
      logic signed [PIECE_WIDTH-1:0] re_im_hh;
      logic signed [PIECE_WIDTH-1:0] re_im_hl;
      logic signed [PIECE_WIDTH-1:0] re_im_lh;
      logic signed [PIECE_WIDTH-1:0] re_im_ll;
      logic signed [PIECE_WIDTH-1:0] im_re_hh;
      logic signed [PIECE_WIDTH-1:0] im_re_hl;
      logic signed [PIECE_WIDTH-1:0] im_re_lh;
      logic signed [PIECE_WIDTH-1:0] im_re_ll;

      always_ff @(posedge unit_clk) begin
        re_re_hh <= sample_re_high * weight_re_high;
        re_re_hl <= sample_re_high * weight_re_low;
        re_re_lh <= sample_re_low * weight_re_high;
        re_re_ll <= sample_re_low * weight_re_low;
        im_im_hh <= sample_im_high * weight_im_high;
        im_im_hl <= sample_im_high * weight_im_low;
        im_im_lh <= sample_im_low * weight_im_high;
        im_im_ll <= sample_im_low * weight_im_low;
        re_im_hh <= sample_re_high * weight_im_high;
        re_im_hl <= sample_re_high * weight_im_low;
        re_im_lh <= sample_re_low * weight_im_high;
        re_im_ll <= sample_re_low * weight_im_low;
        im_re_hh <= sample_im_high * weight_re_high;
        im_re_hl <= sample_im_high * weight_re_low;
        im_re_lh <= sample_im_low * weight_re_high;
        im_re_ll <= sample_im_low * weight_re_low;
      end

      // Piece sums, re = xr*wr - xi*wi and im = xr*wi + xi*wr
      logic signed [PIECE_WIDTH:0] re_hh;
      logic signed [PIECE_WIDTH:0] re_hl;
      logic signed [PIECE_WIDTH:0] re_lh;
      logic signed [PIECE_WIDTH:0] re_ll;
      logic signed [PIECE_WIDTH:0] im_hh;
      logic signed [PIECE_WIDTH:0] im_hl;
      logic signed [PIECE_WIDTH:0] im_lh;
      logic signed [PIECE_WIDTH:0] im_ll;

      always_ff @(posedge unit_clk) begin
        re_hh <= (PIECE_WIDTH+1)'(re_re_hh) - (PIECE_WIDTH+1)'(im_im_hh);
        re_hl <= (PIECE_WIDTH+1)'(re_re_hl) - (PIECE_WIDTH+1)'(im_im_hl);
        re_lh <= (PIECE_WIDTH+1)'(re_re_lh) - (PIECE_WIDTH+1)'(im_im_lh);
        re_ll <= (PIECE_WIDTH+1)'(re_re_ll) - (PIECE_WIDTH+1)'(im_im_ll);
        im_hh <= (PIECE_WIDTH+1)'(re_im_hh) + (PIECE_WIDTH+1)'(im_re_hh);
        im_hl <= (PIECE_WIDTH+1)'(re_im_hl) + (PIECE_WIDTH+1)'(im_re_hl);
        im_lh <= (PIECE_WIDTH+1)'(re_im_lh) + (PIECE_WIDTH+1)'(im_re_lh);
        im_ll <= (PIECE_WIDTH+1)'(re_im_ll) + (PIECE_WIDTH+1)'(im_re_ll);
      end

      // Upper and lower halves, in units of 2^9 and 2^8
      // The 8 low bits of the ll sum have no partner and cannot carry.
      logic signed [UPPER_WIDTH-1:0] upper_re;
      logic signed [UPPER_WIDTH-1:0] upper_im;
      logic signed [PIECE_WIDTH+1:0] lower_re;
      logic signed [PIECE_WIDTH+1:0] lower_im;

      always_ff @(posedge unit_clk) begin
        upper_re <= (UPPER_WIDTH'(re_hh) <<< 8) + UPPER_WIDTH'(re_hl);
        upper_im <= (UPPER_WIDTH'(im_hh) <<< 8) + UPPER_WIDTH'(im_hl);
        lower_re <= (PIECE_WIDTH+2)'(re_lh) + (PIECE_WIDTH+2)'(re_ll >>> 8);
        lower_im <= (PIECE_WIDTH+2)'(im_lh) + (PIECE_WIDTH+2)'(im_ll >>> 8);
      end

      // Rounding and saturation
      // In units of 2^8 the rounding constant 2^13 is 32 and the shift is 6.
      // Weights within 2^14 keep the rounded product within 21 bits.
      logic signed [UPPER_WIDTH+1:0]  total_re;
      logic signed [UPPER_WIDTH+1:0]  total_im;
      logic signed [RESULT_WIDTH-1:0] rounded_re;
      logic signed [RESULT_WIDTH-1:0] rounded_im;
      logic signed [WIDTH-1:0]        product_re;
      logic signed [WIDTH-1:0]        product_im;

      assign total_re = ((UPPER_WIDTH+2)'(upper_re) <<< 1) + (UPPER_WIDTH+2)'(lower_re) + (UPPER_WIDTH+2)'(32);
      assign total_im = ((UPPER_WIDTH+2)'(upper_im) <<< 1) + (UPPER_WIDTH+2)'(lower_im) + (UPPER_WIDTH+2)'(32);
      assign rounded_re = total_re[RESULT_WIDTH+5:6];
      assign rounded_im = total_im[RESULT_WIDTH+5:6];

      always_ff @(posedge unit_clk) begin
        product_re <= saturate(rounded_re);
        product_im <= saturate(rounded_im);
      end

      // Tags
      logic [3:0] tag_valid;
      logic [3:0] tag_first;
      logic [3:0] tag_inverse;

      always_ff @(posedge unit_clk) begin
        if (rst) begin
          tag_valid <= '0;
        end else begin
          tag_valid <= {tag_valid[2:0], result_valid};
        end
      end

      always_ff @(posedge unit_clk) begin
        tag_first <= {tag_first[2:0], result_first};
        tag_inverse <= {tag_inverse[2:0], result_inverse};
      end

      assign tail_busy = |tag_valid;

      assign link_valid[s+1] = tag_valid[3];
      assign link_first[s+1] = tag_first[3];
      assign link_inverse[s+1] = tag_inverse[3];
      assign link_re[s+1] = product_re;
      assign link_im[s+1] = product_im;

    end else begin : direct

      assign tail_busy = 1'b0;

      assign link_valid[s+1] = result_valid;
      assign link_first[s+1] = result_first;
      assign link_inverse[s+1] = result_inverse;
      assign link_re[s+1] = result_re;
      assign link_im[s+1] = result_im;

    end

  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [LOG2_N-1:0] output_count;
  logic [LOG2_N-1:0] output_position;

  assign output_position = (link_valid[STAGES] && link_first[STAGES]) ? '0 : output_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      output_count <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_inverse <= 1'b0;
      out_index <= '0;
    end else begin
      if (link_valid[STAGES]) begin
        output_count <= output_position + 1'b1;
      end
      out_valid <= link_valid[STAGES];
      out_first <= link_valid[STAGES] && link_first[STAGES];
      out_inverse <= link_valid[STAGES] && link_inverse[STAGES];
      out_index <= bit_reverse(output_position);
    end
  end

  // Inverse frames leave with re and im swapped back
  always_ff @(posedge unit_clk) begin
    out_re <= link_inverse[STAGES] ? link_im[STAGES] : link_re[STAGES];
    out_im <= link_inverse[STAGES] ? link_re[STAGES] : link_im[STAGES];
  end

endmodule
