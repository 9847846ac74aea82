// ============================================================================
// rsic_ls_estimate.sv
// Prefetch FIFO and least-squares estimate y*conj(s)
// ============================================================================

module rsic_ls_estimate
  import rsic_pkg::*;
#(
  parameter int TAG_WIDTH = 13,
  parameter int DEPTH     = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           clear,

  // Words read from the SRAM; the tag carries the lane mask in [3:0]
  input  logic                           word_valid,
  input  logic [127:0]                   word_data,
  input  logic [TAG_WIDTH-1:0]           word_tag,

  // FIFO head
  output logic                           head_valid,
  output logic [TAG_WIDTH-1:0]           head_tag,
  input  logic                           pop,
  input  logic [7:0]                     sequence_bits,

  // Popped word, lanes past the band zero, with its sequence bits
  output logic                           popped_valid,
  output logic [TAG_WIDTH-1:0]           popped_tag,
  output logic [127:0]                   popped_data,
  output logic [7:0]                     popped_bits,

  // Estimate of one lane of the popped word
  input  logic [1:0]                     lane,
  output logic signed [ENGINE_WIDTH-1:0] estimate_re,
  output logic signed [ENGINE_WIDTH-1:0] estimate_im
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [127:0]             fifo_data [0:DEPTH-1];
  logic [TAG_WIDTH-1:0]     fifo_tag  [0:DEPTH-1];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic [127:0]             head_data;
  logic [127:0]             head_masked;

  logic                     popped_valid_q;
  logic                     popped_clk;
  logic [TAG_WIDTH-1:0]     popped_tag_q;
  logic [127:0]             popped_data_q;
  logic [7:0]               popped_bits_q;

  logic signed [17:0]       y_re;
  logic signed [17:0]       y_im;
  logic                     a_negative;
  logic                     b_negative;

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (word_valid) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_WIDTH+1)'(word_valid) - (POINTER_WIDTH+1)'(pop);
    end
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic                 word_clk;
    logic [127:0]         fifo_data_q;
    logic [TAG_WIDTH-1:0] fifo_tag_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_valid && (write_pointer_q == POINTER_WIDTH'(word))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      fifo_data_q <= word_data;
      fifo_tag_q  <= word_tag;
    end

    assign fifo_data[word] = fifo_data_q;
    assign fifo_tag[word]  = fifo_tag_q;
  end

  assign head_valid = (count_q != '0);
  assign head_tag   = fifo_tag[read_pointer_q];
  assign head_data  = fifo_data[read_pointer_q];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_masked[32*l +: 32] = head_tag[l] ? head_data[32*l +: 32] : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Popped word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      popped_valid_q <= 1'b0;
    end else begin
      popped_valid_q <= pop;
    end
  end

  rsic_clock_gate u_popped_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .clk_gated (popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    popped_tag_q  <= head_tag;
    popped_data_q <= head_masked;
    popped_bits_q <= sequence_bits;
  end

  assign popped_valid = popped_valid_q;
  assign popped_tag   = popped_tag_q;
  assign popped_data  = popped_data_q;
  assign popped_bits  = popped_bits_q;

  // --------------------------------------------------------------------------
  // Estimate
  // --------------------------------------------------------------------------

  // e = (a*yI + b*yQ, a*yQ - b*yI) with a, b = +-1, each negation taken as
  // inversion plus carry-in. The sums are kept at 18 bits because
  // (-32768, -32768) with a = b = -1 gives 65536.
  assign y_re       = 18'(signed'(popped_data_q[32*lane+16 +: 16]));
  assign y_im       = 18'(signed'(popped_data_q[32*lane +: 16]));
  assign a_negative = popped_bits_q[2*lane];
  assign b_negative = popped_bits_q[2*lane+1];

  assign estimate_re = (y_re ^ {18{a_negative}}) + (y_im ^ {18{b_negative}})
                     + 18'(a_negative) + 18'(b_negative);
  assign estimate_im = (y_im ^ {18{a_negative}}) + (y_re ^ {18{!b_negative}})
                     + 18'(a_negative) + 18'(!b_negative);

endmodule
