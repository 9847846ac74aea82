// ============================================================================
// rsic_reorder.sv
// Forward transform output into natural-order words
// ============================================================================

module rsic_reorder
  import rsic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic                           res_valid,
  input  logic                           res_first,
  input  logic [LOG2_N-1:0]              res_index,
  input  logic signed [ENGINE_WIDTH-1:0] res_re,
  input  logic signed [ENGINE_WIDTH-1:0] res_im,
  output logic                           word_valid,
  output logic [LOG2_N-3:0]              word_index,
  output logic [4*2*ENGINE_WIDTH-1:0]    word_data,
  input  logic                           word_take
);

  localparam int WIDTH = ENGINE_WIDTH;
  localparam int WORDS = TRANSFORM_LENGTH / 4;
  localparam int WORD_BITS = LOG2_N - 2;

  // ==========================================================================
  // Lane store
  // ==========================================================================

  // Every lane is placed by its index, so res_first is not needed

  logic [2*WIDTH-1:0]     lanes [TRANSFORM_LENGTH];
  logic [TRANSFORM_LENGTH-1:0] lane_present;
  logic [WORD_BITS-1:0]   arriving_word;
  logic [3:0]             arriving_lanes;
  logic                   completes;
  logic                   taken;

  assign arriving_word = res_index[LOG2_N-1:2];
  assign arriving_lanes = lane_present[4*arriving_word +: 4];
  assign completes = res_valid && ((arriving_lanes | (4'b0001 << res_index[1:0])) == 4'b1111)
                     && !arriving_lanes[res_index[1:0]];
  assign taken = word_valid && word_take;

  for (genvar index = 0; index < TRANSFORM_LENGTH; index++) begin : g_word
    logic               word_clk;
    logic [2*WIDTH-1:0] lane_data;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (res_valid && (res_index == LOG2_N'(index))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      lane_data <= {res_re, res_im};
    end

    assign lanes[index] = lane_data;
  end

  // A taken word frees its lanes before an arriving lane is marked
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lane_present <= '0;
    end else begin
      for (int lane = 0; lane < TRANSFORM_LENGTH; lane++) begin
        if (taken && word_index == (LOG2_N-2)'(lane / 4)) begin
          lane_present[lane] <= 1'b0;
        end
        if (res_valid && res_index == LOG2_N'(lane)) begin
          lane_present[lane] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // Shift queue, so the word on show always sits in entry 0
  logic [WORD_BITS-1:0] queue [WORDS];
  logic [WORD_BITS:0]   queue_count;
  logic [WORD_BITS:0]   queue_slot;

  assign queue_slot = queue_count - (WORD_BITS+1)'(taken);

  always_ff @(posedge clk) begin
    if (taken) begin
      for (int i = 0; i < WORDS - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    if (completes) begin
      queue[WORD_BITS'(queue_slot)] <= arriving_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_slot + (WORD_BITS+1)'(completes);
    end
  end

  assign word_valid = queue_count != 0;
  assign word_index = queue[0];

  // ==========================================================================
  // Word on show
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : show
    assign word_data[2*WIDTH*lane +: 2*WIDTH] = lanes[4*word_index + lane];
  end

endmodule
