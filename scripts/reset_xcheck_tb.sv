// ============================================================================
// reset_xcheck_tb.sv
// Unknown control outputs after reset from unknown starts
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // Timing
  // Both resets are held for the minimum length of Calamine-RSIC
  // Specification, section 8.5. A synchronized reset acts within 3 cycles of
  // its pin falling (section 8.1), which is when the outputs that are 0 during
  // a reset must be known.
  localparam realtime CORE_PERIOD           = 1.0;
  localparam realtime REGISTER_PERIOD       = 5.0;
  localparam realtime REGISTER_PHASE        = 1.3;
  localparam realtime CORE_RESET_LENGTH     = 40.0;
  localparam realtime REGISTER_RESET_LENGTH = 40.0;
  localparam realtime CORE_RESET_ACTS       = 3 * CORE_PERIOD;
  localparam realtime REGISTER_RESET_ACTS   = 3 * REGISTER_PERIOD;
  localparam realtime RESET_END             = CORE_RESET_LENGTH > REGISTER_RESET_LENGTH ?
                                              CORE_RESET_LENGTH : REGISTER_RESET_LENGTH;
  localparam realtime WATCH_END             = RESET_END + 500.0;
  localparam int      ITEMS                 = `WATCH_ITEMS;

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         slot_strobe;
  wire          slot_done;
  logic [3:0]   re_valid;
  logic [127:0] re_data;
  logic [15:0]  re_symbol;
  logic [47:0]  re_subcarrier;
  wire  [3:0]   wb_valid;
  wire  [63:0]  wb_addr;
  wire  [127:0] wb_data;
  logic [3:0]   wb_ready;
  logic         scan_en;
  logic [36:0]  scan_in;
  wire  [36:0]  scan_out;

  calamine_rsic dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(REGISTER_PHASE);
    forever #(REGISTER_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Stimulus
  // Data inputs stay unknown throughout, because no control output may
  // depend on data while its valid or request is low. wb_ready is held low,
  // so that a write-back port register without reset keeps its unknown value
  // instead of being cleared by the first ready cycle.
  initial begin
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'bx;
    reg_addr      = 'x;
    reg_wdata     = 'x;
    slot_strobe   = 1'b0;
    re_valid      = '0;
    re_data       = 'x;
    re_symbol     = 'x;
    re_subcarrier = 'x;
    wb_ready      = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  initial begin
    #(CORE_RESET_LENGTH);
    rst_core_n = 1'b1;
  end

  initial begin
    #(REGISTER_RESET_LENGTH);
    rst_reg_n = 1'b1;
  end

  // Reset synchronizers asserted from the start
  // With +reset_start each synchronizer output is held at 1 until its reset
  // has acted, and then it must read 1 by itself.
  `define RESET_START(name, signal, until) \
    initial begin \
      if ($test$plusargs("reset_start")) begin \
        force signal = 1'b1; \
        #(until); \
        release signal; \
        #0; \
        $display("START %s %0.3f %b", name, $realtime, signal); \
      end \
    end

`ifdef RESET_STARTS
  // Written by reset_xcheck from the synchronizers of calamine_rsic
  `include "reset_xcheck_starts.svh"
`endif

  // Watched outputs
  // Every signal starts unknown. An output passes when it is known from its
  // required time to the end, and known_since gives when it last became known.
  string   label [ITEMS];
  realtime required [ITEMS];
  logic    watching [ITEMS];
  realtime first_unknown [ITEMS];
  realtime known_since [ITEMS];
  logic    unknown_now [ITEMS];
  string   first_value [ITEMS];

  initial begin
    for (int index = 0; index < ITEMS; index++) begin
      first_unknown[index] = -1.0;
      known_since[index]   = -1.0;
      unknown_now[index]   = 1'b1;
    end
  end

  task automatic note(input int index, input logic unknown, input string value);
    if (!unknown && unknown_now[index]) begin
      known_since[index] = $realtime;
    end
    unknown_now[index] = unknown;
    if (unknown && watching[index] === 1'b1 && first_unknown[index] < 0) begin
      first_unknown[index] = $realtime;
      first_value[index]   = value;
    end
  endtask

  `define WATCH(index, name, signal, from) \
    initial begin \
      label[index]    = name; \
      required[index] = from; \
      #(from); \
      watching[index] = 1'b1; \
      note(index, $isunknown(signal), $sformatf("%0d'b%b", $bits(signal), signal)); \
    end \
    always @(signal) note(index, $isunknown(signal), $sformatf("%0d'b%b", $bits(signal), signal));

  // Written by reset_xcheck from its list of checked outputs
  `include "reset_xcheck_watch.svh"

  // Report
  initial begin
    #(WATCH_END);
    for (int index = 0; index < ITEMS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("ITEM %s known %0.3f %0.3f %0.3f", label[index], required[index], WATCH_END,
                 known_since[index]);
      end else if (unknown_now[index]) begin
        $display("ITEM %s unknown %0.3f %0.3f %s end", label[index], required[index],
                 first_unknown[index], first_value[index]);
      end else begin
        $display("ITEM %s unknown %0.3f %0.3f %s %0.3f", label[index], required[index],
                 first_unknown[index], first_value[index], known_since[index]);
      end
    end
    $display("END");
    $finish;
  end

endmodule
