// ============================================================================
// rsic_tap_filter.sv
// Tap banks, noise threshold and tap zeroing
// ============================================================================

module rsic_tap_filter
  import rsic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic [5:0]                     cfg_noise_first,
  input  logic [2:0]                     cfg_noise_log2,
  input  logic [7:0]                     cfg_threshold_scale,
  input  logic                           tap_valid,
  input  logic                           tap_first,
  input  logic [LOG2_N-1:0]              tap_index,
  input  logic signed [ENGINE_WIDTH-1:0] tap_re,
  input  logic signed [ENGINE_WIDTH-1:0] tap_im,
  output logic [1:0]                     threshold_ready,
  input  logic                           read_valid,
  input  logic                           read_bank,
  input  logic [LOG2_N-1:0]              read_index,
  output logic                           filtered_valid,
  output logic signed [ENGINE_WIDTH-1:0] filtered_re,
  output logic signed [ENGINE_WIDTH-1:0] filtered_im
);

  localparam int WIDTH = ENGINE_WIDTH;
  localparam int ENERGY_WIDTH = 2 * WIDTH;
  localparam int NOISE_WIDTH = ENERGY_WIDTH + LOG2_N;
  localparam int NOISE_SPLIT = (NOISE_WIDTH + 1) / 2;
  localparam int SCALED_WIDTH = NOISE_WIDTH + 8;
  localparam int THRESHOLD_WIDTH = ENERGY_WIDTH + 1;

  // Energy pipeline 0 follows the written taps and pipeline 1 the read taps
  localparam int WRITE_PORT = 0;
  localparam int READ_PORT = 1;

  wire signed [WIDTH-1:0]        energy_in_re [2];
  wire signed [WIDTH-1:0]        energy_in_im [2];
  wire        [ENERGY_WIDTH-1:0] energy_out   [2];

  // Pipelines behind the unit gate
  logic unit_clk;

  // ==========================================================================
  // Tap input register
  // ==========================================================================

  logic                    bank_pointer;
  logic                    frame_bank;
  logic [LOG2_N-1:0]       frame_count;
  logic [LOG2_N-1:0]       frame_position;
  logic [LOG2_N-1:0]       noise_offset;
  logic                    noise_member;

  logic                    write_valid;
  logic                    write_first;
  logic                    write_last;
  logic                    write_member;
  logic                    write_bank;
  logic [LOG2_N-1:0]       write_index;
  logic signed [WIDTH-1:0] write_re;
  logic signed [WIDTH-1:0] write_im;

  assign frame_position = tap_first ? '0 : frame_count;
  assign noise_offset = tap_index - cfg_noise_first[LOG2_N-1:0];
  assign noise_member = (32'(noise_offset) >> cfg_noise_log2) == 0;

  // Inverse frames alternate between the banks, starting at bank 0 after clear
  always_ff @(posedge unit_clk) begin
    if (rst || clear) begin
      bank_pointer <= 1'b0;
      frame_bank <= 1'b0;
      frame_count <= '0;
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
    end else begin
      if (tap_valid && tap_first) begin
        bank_pointer <= !bank_pointer;
        frame_bank <= bank_pointer;
      end
      if (tap_valid) begin
        frame_count <= frame_position + 1'b1;
      end
      write_valid <= tap_valid;
      write_first <= tap_valid && tap_first;
      write_last <= tap_valid && (&frame_position);
    end
  end

  always_ff @(posedge unit_clk) begin
    write_member <= noise_member;
    write_bank <= tap_first ? bank_pointer : frame_bank;
    write_index <= tap_index;
    write_re <= tap_re;
    write_im <= tap_im;
  end

  // ==========================================================================
  // Tap banks
  // ==========================================================================

  // Word w holds tap w mod N of bank w / N. The word gates take clk and not
  // unit_clk, so that no flop sits behind more than two gates.
  logic [2*WIDTH-1:0] bank_words [2*TRANSFORM_LENGTH];

  for (genvar word = 0; word < 2 * TRANSFORM_LENGTH; word++) begin : g_word

    logic               write;
    logic               bank_data_clk;
    logic [2*WIDTH-1:0] bank_data;

    assign write = write_valid && ({write_bank, write_index} == (LOG2_N+1)'(word));

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .clk_gated (bank_data_clk)
    );

    always_ff @(posedge bank_data_clk) begin
      bank_data <= {write_re, write_im};
    end

    assign bank_words[word] = bank_data;

  end

  // ==========================================================================
  // Tap energy
  // ==========================================================================

  assign energy_in_re[WRITE_PORT] = write_re;
  assign energy_in_im[WRITE_PORT] = write_im;

  // |t|^2 in three cycles. Each component is split at bit 9 into a signed
  // high and an unsigned low piece, so the squares are 9 by 9 bit products.
  for (genvar port = 0; port < 2; port++) begin : energy

    logic signed [8:0] high_re;
    logic signed [9:0] low_re;
    logic signed [8:0] high_im;
    logic signed [9:0] low_im;

    assign high_re = energy_in_re[port][WIDTH-1:9];
    assign low_re = {1'b0, energy_in_re[port][8:0]};
    assign high_im = energy_in_im[port][WIDTH-1:9];
    assign low_im = {1'b0, energy_in_im[port][8:0]};

    // Piece products
    logic signed [19:0] re_hh;
    logic signed [19:0] re_hl;
    logic signed [19:0] re_ll;
    logic signed [19:0] im_hh;
    logic signed [19:0] im_hl;
    logic signed [19:0] im_ll;

    always_ff @(posedge unit_clk) begin
      re_hh <= high_re * high_re;
      re_hl <= high_re * low_re;
      re_ll <= low_re * low_re;
      im_hh <= high_im * high_im;
      im_hl <= high_im * low_im;
      im_ll <= low_im * low_im;
    end

    // Squares
    logic signed [ENERGY_WIDTH-1:0] square_re;
    logic signed [ENERGY_WIDTH-1:0] square_im;

    always_ff @(posedge unit_clk) begin
      square_re <= (ENERGY_WIDTH'(re_hh) <<< 18) + (ENERGY_WIDTH'(re_hl) <<< 10) + ENERGY_WIDTH'(re_ll);
      square_im <= (ENERGY_WIDTH'(im_hh) <<< 18) + (ENERGY_WIDTH'(im_hl) <<< 10) + ENERGY_WIDTH'(im_ll);
    end

    // Sum
    logic [ENERGY_WIDTH-1:0] energy_sum;

    always_ff @(posedge unit_clk) begin
      energy_sum <= square_re + square_im;
    end

    assign energy_out[port] = energy_sum;

  end

  // ==========================================================================
  // Noise sum
  // ==========================================================================

  // Tags of the write pipeline, aligned with the energy
  logic [2:0] energy_valid;
  logic [2:0] energy_first;
  logic [2:0] energy_last;
  logic [2:0] energy_member;
  logic [2:0] energy_bank;

  always_ff @(posedge unit_clk) begin
    if (rst || clear) begin
      energy_valid <= '0;
      energy_last <= '0;
    end else begin
      energy_valid <= {energy_valid[1:0], write_valid};
      energy_last <= {energy_last[1:0], write_last};
    end
  end

  always_ff @(posedge unit_clk) begin
    energy_first <= {energy_first[1:0], write_first};
    energy_member <= {energy_member[1:0], write_member};
    energy_bank <= {energy_bank[1:0], write_bank};
  end

  logic [NOISE_WIDTH-1:0] noise;
  logic [NOISE_WIDTH-1:0] noise_addend;
  logic                   noise_done;
  logic                   noise_bank;
  logic                   noise_clk;

  assign noise_addend = energy_member[2] ? NOISE_WIDTH'(energy_out[WRITE_PORT]) : '0;

  rsic_clock_gate u_noise_gate (
    .clk       (clk),
    .enable    (energy_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (energy_first[2]) begin
      noise <= noise_addend;
    end else begin
      noise <= noise + noise_addend;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || clear) begin
      noise_done <= 1'b0;
    end else begin
      noise_done <= energy_valid[2] && energy_last[2];
    end
  end

  always_ff @(posedge unit_clk) begin
    noise_bank <= energy_bank[2];
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  // Scaled noise, split in two pieces of at most 21 by 8 bits
  logic [NOISE_SPLIT+7:0]              scaled_low;
  logic [NOISE_WIDTH-NOISE_SPLIT+7:0]  scaled_high;
  logic [SCALED_WIDTH-1:0]             scaled;
  logic [SCALED_WIDTH-1:0]             shifted;
  logic [1:0]                          threshold_step;
  logic [1:0]                          threshold_bank;
  logic [THRESHOLD_WIDTH-1:0]          threshold_next;
  logic [THRESHOLD_WIDTH-1:0]          threshold_words [2];

  always_ff @(posedge unit_clk) begin
    scaled_low <= noise[NOISE_SPLIT-1:0] * cfg_threshold_scale;
    scaled_high <= noise[NOISE_WIDTH-1:NOISE_SPLIT] * cfg_threshold_scale;
    scaled <= (SCALED_WIDTH'(scaled_high) << NOISE_SPLIT) + SCALED_WIDTH'(scaled_low);
  end

  // A threshold beyond every tap energy is held as 2^36, which zeroes all taps
  assign shifted = scaled >> (4'(cfg_noise_log2) + 4'd4);

  assign threshold_next = (shifted >= SCALED_WIDTH'(1) << ENERGY_WIDTH) ? THRESHOLD_WIDTH'(1) << ENERGY_WIDTH
                                                                       : THRESHOLD_WIDTH'(shifted);

  for (genvar bank = 0; bank < 2; bank++) begin : g_threshold

    logic                       write;
    logic                       threshold_clk;
    logic [THRESHOLD_WIDTH-1:0] threshold;

    assign write = threshold_step[1] && (threshold_bank[1] == 1'(bank));

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .clk_gated (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold <= threshold_next;
    end

    assign threshold_words[bank] = threshold;

  end

  always_ff @(posedge unit_clk) begin
    if (rst || clear) begin
      threshold_step <= '0;
    end else begin
      threshold_step <= {threshold_step[0], noise_done};
    end
  end

  always_ff @(posedge unit_clk) begin
    threshold_bank <= {threshold_bank[0], noise_bank};
  end

  // A bank is ready once its threshold is written, until the next frame starts on it
  always_ff @(posedge unit_clk) begin
    if (rst || clear) begin
      threshold_ready <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_valid && write_first && write_bank == 1'(b)) begin
          threshold_ready[b] <= 1'b0;
        end else if (threshold_step[1] && threshold_bank[1] == 1'(b)) begin
          threshold_ready[b] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic                    read_pending;
  logic                    read_from;
  logic signed [WIDTH-1:0] read_re;
  logic signed [WIDTH-1:0] read_im;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    read_from <= read_bank;
    {read_re, read_im} <= bank_words[{read_bank, read_index}];
  end

  assign energy_in_re[READ_PORT] = read_re;
  assign energy_in_im[READ_PORT] = read_im;

  // Taps wait beside the energy pipeline
  logic [2:0]            hold_valid;
  logic [2:0]            hold_bank;
  logic [2:0][WIDTH-1:0] hold_re;
  logic [2:0][WIDTH-1:0] hold_im;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[1:0], read_pending};
    end
  end

  always_ff @(posedge unit_clk) begin
    hold_bank <= {hold_bank[1:0], read_from};
    hold_re <= {hold_re[1:0], read_re};
    hold_im <= {hold_im[1:0], read_im};
  end

  // Zeroing
  logic keep;

  assign keep = THRESHOLD_WIDTH'(energy_out[READ_PORT]) >= threshold_words[hold_bank[2]];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= hold_valid[2];
    end
  end

  always_ff @(posedge unit_clk) begin
    filtered_re <= keep ? hold_re[2] : '0;
    filtered_im <= keep ? hold_im[2] : '0;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // Open while a tap or a read is anywhere in the pipelines. The valid bits
  // of the last stages are part of the enable, so that the edge on which they
  // fall is clocked. clear opens it too, because it resets the bank pointer
  // and the frame count.
  logic unit_enable;

  assign unit_enable = rst || clear || tap_valid || write_valid || (|energy_valid) || noise_done
                       || (|threshold_step) || read_valid || read_pending || (|hold_valid) || filtered_valid;

  rsic_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .clk_gated (unit_clk)
  );

endmodule
