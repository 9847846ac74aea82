// ============================================================================
// rsic_writeback_queue.sv
// Write-back word FIFO, one RE per cycle out
// ============================================================================

module rsic_writeback_queue
  import rsic_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Corrected words of a write-back pass
  input  logic                       push,
  input  logic [127:0]               push_data,
  input  logic [7:0]                 push_word,
  input  logic [3:0]                 push_lanes,
  input  logic [3:0]                 push_symbol,
  input  logic [11:0]                push_base,

  // Fill level
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       pop,

  // Partition write-back port, sent only after wb_ready was seen high
  input  logic                       ready,
  output logic                       busy,
  output logic                       wb_valid,
  output logic [15:0]                wb_addr,
  output logic [31:0]                wb_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [127:0]             word_data    [0:DEPTH-1];
  logic [15:0]              word_address [0:DEPTH-1];
  logic [1:0]               word_last    [0:DEPTH-1];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [1:0]               lane_q;

  logic                     send;
  logic [127:0]             head_data;
  logic [15:0]              head_address;
  logic [1:0]               last_lane;
  logic [15:0]              push_address;
  logic [COUNT_WIDTH-1:0]   count_next;

  logic                     busy_q;
  logic                     wb_valid_q;
  logic                     wb_clk;
  logic [15:0]              wb_addr_q;
  logic [31:0]              wb_data_q;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Lanes past the band sit at the top of the last word only
  always_comb begin
    if (push_lanes[3]) begin
      last_lane = 2'd3;
    end else if (push_lanes[2]) begin
      last_lane = 2'd2;
    end else if (push_lanes[1]) begin
      last_lane = 2'd1;
    end else begin
      last_lane = 2'd0;
    end
  end

  assign push_address = {push_symbol, push_base + {push_word, 4'd0}};

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic         word_clk;
    logic [127:0] data_q;
    logic [15:0]  address_q;
    logic [1:0]   last_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer_q == POINTER_WIDTH'(word))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q    <= push_data;
      address_q <= push_address;
      last_q    <= last_lane;
    end

    assign word_data[word]    = data_q;
    assign word_address[word] = address_q;
    assign word_last[word]    = last_q;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign send         = ready && (count_q != '0);
  assign head_data    = word_data[read_pointer_q];
  assign head_address = word_address[read_pointer_q];
  assign pop          = send && (lane_q == word_last[read_pointer_q]);
  assign count_next   = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      lane_q          <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
        lane_q         <= '0;
      end else if (send) begin
        lane_q <= lane_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  assign count = count_q;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q <= 1'b0;
      busy_q     <= 1'b0;
    end else begin
      wb_valid_q <= send;
      busy_q     <= send || (count_next != '0);
    end
  end

  // Beat address and data
  rsic_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .clk_gated (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_addr_q <= {head_address[15:12], head_address[11:0] + {8'd0, lane_q, 2'd0}};
    wb_data_q <= head_data[32*lane_q +: 32];
  end

  assign busy     = busy_q;
  assign wb_valid = wb_valid_q;
  assign wb_addr  = wb_addr_q;
  assign wb_data  = wb_data_q;

endmodule
