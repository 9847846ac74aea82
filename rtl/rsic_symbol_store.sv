// ============================================================================
// rsic_symbol_store.sv
// Four symbol SRAMs and their port arbitration
// ============================================================================

module rsic_symbol_store #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Capture writes
  input  logic                 capture_write,
  input  logic [1:0]           capture_slot,
  input  logic [7:0]           capture_address,
  input  logic [127:0]         capture_data,

  // Pass accesses, all on the SRAM of pass_slot
  input  logic [1:0]           pass_slot,
  input  logic                 write_request,
  input  logic [7:0]           write_address,
  input  logic [127:0]         write_data,
  input  logic                 reread_request,
  input  logic [7:0]           reread_address,
  input  logic                 prefetch_request,
  input  logic [7:0]           prefetch_address,
  input  logic [TAG_WIDTH-1:0] prefetch_tag,
  output logic                 prefetch_grant,

  // Read data, four cycles after the request
  output logic                 prefetch_valid,
  output logic [TAG_WIDTH-1:0] prefetch_tag_out,
  output logic [127:0]         read_data
);

  logic                 access;
  logic                 access_write;
  logic                 access_prefetch;
  logic [1:0]           access_slot;
  logic [7:0]           access_address;
  logic [127:0]         access_data;

  logic [3:0]           chip_enable_q;
  logic                 write_enable_q;
  logic [7:0]           address_q;
  logic [127:0]         write_data_q;
  logic [127:0]         macro_data [0:3];

  logic [3:0]           read_return_q;
  logic [127:0]         read_hold [0:3];
  logic [127:0]         read_data_q;

  logic [2:0]           prefetch_pipe_q;
  logic [TAG_WIDTH-1:0] tag_pipe_q [0:2];
  logic                 prefetch_valid_q;
  logic [TAG_WIDTH-1:0] prefetch_tag_q;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Capture and passes never overlap. In a pass the reconstruct write wins,
  // then its re-read, then the estimate prefetch.
  assign prefetch_grant = prefetch_request && !write_request && !reread_request && !capture_write;

  always_comb begin
    access          = 1'b0;
    access_write    = 1'b0;
    access_prefetch = 1'b0;
    access_slot     = pass_slot;
    access_address  = prefetch_address;
    access_data     = write_data;

    if (capture_write) begin
      access         = 1'b1;
      access_write   = 1'b1;
      access_slot    = capture_slot;
      access_address = capture_address;
      access_data    = capture_data;
    end else if (write_request) begin
      access         = 1'b1;
      access_write   = 1'b1;
      access_address = write_address;
    end else if (reread_request) begin
      access         = 1'b1;
      access_address = reread_address;
    end else if (prefetch_request) begin
      access          = 1'b1;
      access_prefetch = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable_q  <= '0;
      write_enable_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        chip_enable_q[k] <= access && (access_slot == k[1:0]);
      end
      write_enable_q <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= access_address;
    write_data_q <= access_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_macro
    rsic_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable_q[k]),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   (write_data_q),
      .read_data    (macro_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // The macro output is unknown after a cycle without chip enable, so each
  // read register loads only in the cycle after a read of its own macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_return_q <= '0;
    end else begin
      read_return_q <= chip_enable_q & {4{!write_enable_q}};
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic         word_clk;
    logic [127:0] read_hold_q;

    rsic_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_return_q[word]),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      read_hold_q <= macro_data[word];
    end

    assign read_hold[word] = read_hold_q;
  end

  always_ff @(posedge clk) begin
    read_data_q <= read_hold[pass_slot];
  end

  assign read_data = read_data_q;

  // --------------------------------------------------------------------------
  // Prefetch tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_pipe_q  <= '0;
      prefetch_valid_q <= 1'b0;
    end else begin
      prefetch_pipe_q  <= {prefetch_pipe_q[1:0], access_prefetch};
      prefetch_valid_q <= prefetch_pipe_q[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe_q[0]  <= prefetch_tag;
    tag_pipe_q[1]  <= tag_pipe_q[0];
    tag_pipe_q[2]  <= tag_pipe_q[1];
    prefetch_tag_q <= tag_pipe_q[2];
  end

  assign prefetch_valid   = prefetch_valid_q;
  assign prefetch_tag_out = prefetch_tag_q;

endmodule
