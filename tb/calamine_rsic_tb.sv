// ============================================================================
// calamine_rsic_tb.sv
// Self-checking top-level testbench of Calamine-RSIC
// ============================================================================

`timescale 1ns/1ps

module calamine_rsic_tb;

  import rsic_pkg::TRANSFORM_LENGTH;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_COMMIT        = 8'h01;
  localparam logic [7:0] ADDR_BAND          = 8'h04;
  localparam logic [7:0] ADDR_SYMBOLS       = 8'h05;
  localparam logic [7:0] ADDR_SEQUENCE      = 8'h06;
  localparam logic [7:0] ADDR_FILTER        = 8'h07;
  localparam logic [7:0] ADDR_BEAMS         = 8'h08;
  localparam logic [7:0] ADDR_BEAM_ID       = 8'h10;
  localparam logic [7:0] ADDR_STATUS        = 8'h20;
  localparam logic [7:0] ADDR_LOAD_COUNT    = 8'h21;
  localparam logic [7:0] ADDR_SLOT_COUNT    = 8'h22;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h23;
  localparam logic [7:0] ADDR_ABANDON_COUNT = 8'h24;
  localparam logic [7:0] ADDR_MAX_PASS      = 8'h25;
  localparam logic [7:0] ADDR_MAX_HANDOFF   = 8'h26;
  localparam logic [7:0] ADDR_SLOT_CYCLES   = 8'h27;
  localparam logic [7:0] ADDR_DAMAGE        = 8'h28;
  localparam logic [7:0] ADDR_RANK          = 8'h29;
  localparam logic [7:0] ADDR_SLOT_NUMBER   = 8'h2A;

  localparam logic [31:0] ID_VALUE = {16'h5253, 16'(TRANSFORM_LENGTH)};

  // Limits of the specification
  localparam int SLOT_WINDOW_LIMIT = 71000;
  localparam int PASS_LIMIT        = 2000;
  localparam int HANDOFF_LIMIT     = 8;

  // Stimulus timing
  localparam int  INGRESS_START_CYCLES = 20;
  localparam int  STROBE_HIGH_CYCLES   = 2;
  localparam int  STROBE_PAST_RESET    = 16;
  localparam int  GAP_INDEX            = 5;
  localparam real REG_PERIOD_NS        = 4.994;
  localparam real REG_PHASE_NS         = 1.237;
  localparam real MIN_RESET_NS         = 40.0;

  // Checking margins
  localparam int CORE_RESET_GRACE   = 4;
  localparam int REG_RESET_GRACE    = 4;
  localparam int EMPTY_SLOT_CYCLES  = 64;
  localparam int REG_TIMEOUT_CYCLES = 200;
  localparam int DRAIN_ALLOWANCE    = 128;
  localparam int QUIET_CYCLES       = 300;

  // Write-back checking modes
  localparam int WB_NONE    = 0;
  localparam int WB_EXACT   = 1;
  localparam int WB_ADDRESS = 2;
  localparam int WB_IGNORE  = 3;

  // Strobe kinds, as the register model sees them
  localparam int STROBE_IDLE     = 0;
  localparam int STROBE_ABANDON  = 1;
  localparam int STROBE_OVERRUN  = 2;
  localparam int STROBE_IN_RESET = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_reg_n     = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         slot_strobe   = 1'b0;
  logic         slot_done;
  logic [3:0]   re_valid      = '0;
  logic [127:0] re_data       = '0;
  logic [15:0]  re_symbol     = '0;
  logic [47:0]  re_subcarrier = '0;
  logic [3:0]   wb_valid;
  logic [63:0]  wb_addr;
  logic [127:0] wb_data;
  logic [3:0]   wb_ready      = 4'hF;
  logic         scan_en       = 1'b0;
  logic [36:0]  scan_in       = '0;
  logic [36:0]  scan_out;

  calamine_rsic dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .slot_strobe   (slot_strobe),
    .slot_done     (slot_done),
    .re_valid      (re_valid),
    .re_data       (re_data),
    .re_symbol     (re_symbol),
    .re_subcarrier (re_subcarrier),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks, cycle counts and verdict
  // ==========================================================================

  real core_period_ns = 1.0;
  int  cycle          = 0;
  int  watchdog_cycles = 100000;
  int  error_count    = 0;
  string test_name    = "";

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      period = 1.0;
    return period;
  endfunction

  initial begin
    core_period_ns = period_from_plusargs();
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg runs slightly fast with its own phase, so it drifts against clk_core
  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
    // The time step still completes after $finish, so the caller stops here
    forever #(core_period_ns);
  endtask

  // Watchdog
  initial begin
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Reset state seen by the checks
  // ==========================================================================

  int  core_reset_edges = 0;
  int  reg_reset_edges  = 0;
  bit  checks_armed     = 1'b0;
  real core_reset_ns    = MIN_RESET_NS;
  real reg_reset_ns     = MIN_RESET_NS;

  always @(posedge clk_core)
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

  always @(posedge clk_reg)
    reg_reset_edges <= rst_reg_n ? 0 : reg_reset_edges + 1;

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string        case_name = "";
  logic [39:0]  config_lines    [0:255];
  logic [195:0] ingress_lines   [0:16383];
  logic [51:0]  expected_lines  [0:16383];
  logic [31:0]  expected_values [0:7];
  int           config_count   = 0;
  int           ingress_count  = 0;
  int           expected_count = 0;

  // Band and symbols of the loaded case
  int case_res_count        = 0;
  int case_first_subcarrier = 0;
  int case_symbol_count     = 0;
  int case_symbols          [0:3];
  int case_comb_offset      [0:3];
  int case_last_comb_line   = -1;
  int case_close_line       = -1;
  logic [31:0] case_symbols_word = '0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int slot_of_symbol(input int symbol);
    for (int k = 0; k < case_symbol_count; k++)
      if (case_symbols[k] == symbol)
        return k;
    return -1;
  endfunction

  function automatic int last_comb_subcarrier(input int k);
    return case_first_subcarrier + case_comb_offset[k] + 4 * (case_res_count - 1);
  endfunction

  // Last forwarded comb RE, and the line that closes the last symbol at every antenna
  function automatic void analyze_ingress();
    bit [3:0] closed [0:3];
    int       previous_symbol [0:3];
    bit       previous_valid [0:3];
    bit [3:0] wanted;
    logic [195:0] line;
    int symbol;
    int subcarrier;
    int k;
    int offset;

    wanted = 4'((1 << case_symbol_count) - 1);
    for (int a = 0; a < 4; a++) begin
      closed[a]          = '0;
      previous_symbol[a] = -1;
      previous_valid[a]  = 1'b0;
    end
    case_last_comb_line = -1;
    case_close_line     = -1;
    if (case_symbol_count == 0)
      return;

    for (int j = 0; j < ingress_count; j++) begin
      line = ingress_lines[j];
      for (int a = 0; a < 4; a++) begin
        if (line[192 + a]) begin
          symbol     = int'(line[176 + 4 * a +: 4]);
          subcarrier = int'(line[128 + 12 * a +: 12]);
          if (previous_valid[a] && previous_symbol[a] != symbol) begin
            k = slot_of_symbol(previous_symbol[a]);
            if (k >= 0)
              closed[a][k] = 1'b1;
          end
          previous_symbol[a] = symbol;
          previous_valid[a]  = 1'b1;
          k = slot_of_symbol(symbol);
          if (k >= 0) begin
            offset = subcarrier - case_first_subcarrier - case_comb_offset[k];
            if (offset >= 0 && offset % 4 == 0)
              case_last_comb_line = j;
            if (subcarrier >= last_comb_subcarrier(k))
              closed[a][k] = 1'b1;
          end
        end
      end
      if ((closed[0] & closed[1] & closed[2] & closed[3] & wanted) == wanted) begin
        case_close_line = j;
        return;
      end
    end
  endfunction

  task automatic load_case_files(input string name);
    string folder;
    logic [31:0] value [0:255];

    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (value[i])
      value[i] = '0;
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "ingress.hex"}) ||
        !file_exists({folder, "expect_wb.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s: a file of %s is missing", name, folder));
      finish_bench();
    end

    foreach (config_lines[i])
      config_lines[i] = '1;
    foreach (expected_values[i])
      expected_values[i] = '1;
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "expect.hex"}, expected_values);
    config_count = 0;
    while (config_count < 256 && config_lines[config_count] !== '1)
      config_count++;
    foreach (expected_values[i])
      if (expected_values[i] === '1) begin
        fail($sformatf("case %s: expect.hex has fewer than 8 values", name));
        finish_bench();
      end

    ingress_count  = int'(expected_values[5]);
    expected_count = int'(expected_values[0]);
    if (ingress_count < 1 || ingress_count > 16384 || expected_count > 16384) begin
      fail($sformatf("case %s: %0d ingress lines and %0d write-backs are out of range", name, ingress_count, expected_count));
      finish_bench();
    end

    foreach (ingress_lines[i])
      ingress_lines[i] = '1;
    foreach (expected_lines[i])
      expected_lines[i] = '1;
    $readmemh({folder, "ingress.hex"}, ingress_lines);
    $readmemh({folder, "expect_wb.hex"}, expected_lines);
    if (ingress_lines[ingress_count - 1] === '1 || (ingress_count < 16384 && ingress_lines[ingress_count] !== '1))
      fail($sformatf("case %s: ingress.hex does not hold %0d lines", name, ingress_count));
    if ((expected_count > 0 && expected_lines[expected_count - 1] === '1) ||
        (expected_count < 16384 && expected_lines[expected_count] !== '1))
      fail($sformatf("case %s: expect_wb.hex does not hold %0d lines", name, expected_count));

    // Configuration of the case, last write wins
    for (int i = 0; i < config_count; i++)
      value[config_lines[i][39:32]] = config_lines[i][31:0];
    case_res_count        = int'(value[ADDR_BAND][9:0]);
    case_first_subcarrier = int'(value[ADDR_BAND][27:16]);
    case_symbols_word     = value[ADDR_SYMBOLS];
    case_symbol_count     = int'(value[ADDR_SYMBOLS][2:0]);
    if (case_symbol_count > 4)
      case_symbol_count = 4;
    for (int k = 0; k < 4; k++) begin
      case_symbols[k]     = int'(value[ADDR_SYMBOLS][4 + 4 * k +: 4]);
      case_comb_offset[k] = int'(value[ADDR_SYMBOLS][24 + 2 * k +: 2]);
    end
    analyze_ingress();
    $display("case %s: %0d config writes, %0d ingress lines, %0d write-backs, last comb RE on line %0d, capture closed on line %0d",
             name, config_count, ingress_count, expected_count, case_last_comb_line, case_close_line);
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model_shadow [0:255];
  bit model_config_pending = 1'b0;
  bit model_number_pending = 1'b0;
  int model_loads          = 0;
  int model_slots          = 0;
  int model_overruns       = 0;
  int model_abandons       = 0;
  int model_slot_number    = 0;
  int model_slot_used      = 0;

  function automatic bit is_config_address(input logic [7:0] address);
    return (address >= ADDR_BAND && address <= ADDR_BEAMS) || (address >= ADDR_BEAM_ID && address <= ADDR_BEAM_ID + 7);
  endfunction

  function automatic bit is_status_address(input logic [7:0] address);
    return address >= ADDR_STATUS && address <= ADDR_SLOT_NUMBER;
  endfunction

  function automatic bit is_listed_address(input logic [7:0] address);
    return address == ADDR_ID || address == ADDR_COMMIT || is_config_address(address) || is_status_address(address);
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDR_BAND:     return 32'h0FFF_03FF;
      ADDR_SYMBOLS:  return 32'hFF0F_FFF7;
      ADDR_SEQUENCE: return 32'h001F_1FFF;
      ADDR_FILTER:   return 32'h00FF_073F;
      ADDR_BEAMS:    return 32'h0000_00FF;
      default:       return (address >= ADDR_BEAM_ID && address <= ADDR_BEAM_ID + 7) ? 32'h0000_03FF : 32'h0;
    endcase
  endfunction

  function automatic void model_core_reset();
    foreach (model_shadow[i])
      model_shadow[i] = '0;
    model_config_pending = 1'b0;
    model_number_pending = 1'b0;
    model_loads          = 0;
    model_slots          = 0;
    model_overruns       = 0;
    model_abandons       = 0;
    model_slot_number    = 0;
    model_slot_used      = 0;
  endfunction

  function automatic void model_register_write(input logic [7:0] address, input logic [31:0] data);
    if (is_config_address(address)) begin
      model_shadow[address] = data & field_mask(address);
      model_config_pending  = 1'b0;
      model_number_pending  = 1'b0;
    end else if (address == ADDR_COMMIT && data[0]) begin
      model_config_pending = 1'b1;
      model_number_pending = 1'b1;
    end
  endfunction

  function automatic void model_strobe(input int kind);
    if (kind == STROBE_IN_RESET)
      return;
    if (model_number_pending) begin
      model_slot_number    = int'(model_shadow[ADDR_SEQUENCE][20:16]) % 20;
      model_number_pending = 1'b0;
    end else begin
      model_slot_number = (model_slot_number + 1) % 20;
    end
    if (kind == STROBE_OVERRUN) begin
      model_overruns++;
      return;
    end
    if (kind == STROBE_ABANDON)
      model_abandons++;
    if (model_config_pending) begin
      model_loads++;
      model_config_pending = 1'b0;
    end
    model_slot_used = model_slot_number;
  endfunction

  function automatic logic [31:0] model_status_pending();
    return {29'd0, model_number_pending, model_config_pending, 1'b0};
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================

  bit  reg_busy         = 1'b0;
  bit  reg_master_reset = 1'b0;
  real reg_ack_time     = 0.0;
  real reg_request_time = 0.0;

  // Four-phase access. The master drops the access when its own reset (reg_master_reset) comes.
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, output bit ack_seen);
    int waited;

    completed = 1'b0;
    ack_seen  = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    waited = 0;
    while (reg_ack !== 1'b0 && !reg_master_reset) begin
      @(negedge clk_reg);
      if (++waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high before an access to 0x%02h", address));
        return;
      end
    end
    while (reg_master_reset)
      @(negedge clk_reg);

    reg_write        = write;
    reg_addr         = address;
    reg_wdata        = data;
    reg_req          = 1'b1;
    reg_busy         = 1'b1;
    reg_request_time = $realtime;
    waited           = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        read_data    = reg_rdata;
        ack_seen     = 1'b1;
        reg_ack_time = $realtime;
        if (!reg_master_reset)
          completed = 1'b1;
        reg_req = 1'b0;
        break;
      end
      if (reg_master_reset) begin
        reg_req = 1'b0;
        break;
      end
      if (++waited > REG_TIMEOUT_CYCLES + int'((core_reset_ns + reg_reset_ns) / REG_PERIOD_NS)) begin
        fail($sformatf("register access to 0x%02h (%s) got no reg_ack", address, write ? "write" : "read"));
        reg_req = 1'b0;
        break;
      end
    end

    // An abandoned access may still be acknowledged until the port's reset takes hold
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b0 && !reg_master_reset)
        break;
      if (reg_ack === 1'b0)
        continue;
      if (!write && ack_seen && reg_rdata !== read_data)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h under reg_ack", read_data, reg_rdata));
      if (!ack_seen) begin
        read_data    = reg_rdata;
        ack_seen     = 1'b1;
        reg_ack_time = $realtime;
      end
      if (++waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after reg_req fell (address 0x%02h)", address));
        break;
      end
    end
    reg_busy = 1'b0;
  endtask

  // One process runs every transfer, because Verilator copies a task into each place that calls it
  bit          reg_call_write       = 1'b0;
  logic [7:0]  reg_call_address     = '0;
  logic [31:0] reg_call_data        = '0;
  int          reg_call_serial      = 0;
  int          reg_done_serial      = 0;
  logic [31:0] reg_result_data      = '0;
  bit          reg_result_completed = 1'b0;
  bit          reg_result_ack_seen  = 1'b0;

  initial begin
    forever begin
      wait (reg_call_serial != reg_done_serial);
      reg_transfer(reg_call_write, reg_call_address, reg_call_data, reg_result_data, reg_result_completed, reg_result_ack_seen);
      reg_done_serial = reg_call_serial;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, output bit ack_seen);
    reg_call_write   = write;
    reg_call_address = address;
    reg_call_data    = data;
    reg_call_serial++;
    wait (reg_done_serial == reg_call_serial);
    read_data = reg_result_data;
    completed = reg_result_completed;
    ack_seen  = reg_result_ack_seen;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    bit ack_seen;
    reg_access(1'b1, address, data, unused, completed, ack_seen);
    if (!completed)
      fail($sformatf("write of 0x%08h to 0x%02h did not complete", data, address));
    else
      model_register_write(address, data);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    bit ack_seen;
    reg_access(1'b0, address, 32'h0, data, completed, ack_seen);
    if (!completed)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, data, expected));
  endtask

  // Registers that the case leaves out are expected at their reset value
  task automatic write_config_lines(input bit commit);
    bit listed [0:255];
    foreach (listed[i])
      listed[i] = 1'b0;
    for (int i = 0; i < config_count; i++)
      listed[config_lines[i][39:32]] = 1'b1;
    for (int address = 0; address < 256; address++)
      if (is_config_address(8'(address)) && !listed[address] && model_shadow[address] != 32'h0)
        reg_write_word(8'(address), 32'h0);
    for (int i = 0; i < config_count; i++)
      reg_write_word(config_lines[i][39:32], config_lines[i][31:0]);
    if (commit)
      reg_write_word(ADDR_COMMIT, 32'h1);
  endtask

  // Spurious acknowledge
  always @(negedge clk_reg) begin
    if (checks_armed && !reg_busy && reg_ack === 1'b1)
      fail("reg_ack is high with no access in progress");
    if (reg_reset_edges >= REG_RESET_GRACE && reg_ack !== 1'b0)
      fail("reg_ack is high while rst_reg_n holds the register port in reset");
  end

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  bit ingress_active       = 1'b0;
  int ingress_start_cycle  = 0;
  int ingress_lines_driven = 0;
  bit ingress_cut          = 1'b0;
  bit [3:0] ingress_cut_done = '0;
  bit [3:0] gap_antennas [0:3] = '{default: '0};
  int strobe_cycle         = 0;
  bit replay_active        = 1'b0;
  int replay_index         = 0;

  always @(negedge clk_core) begin
    logic [195:0] line;
    int index;
    int symbol;
    int subcarrier;
    int cut_slot;
    int gap_slot;

    re_valid = '0;
    if (ingress_active && cycle >= ingress_start_cycle) begin
      index = cycle - ingress_start_cycle;
      if (index >= ingress_count) begin
        ingress_active = 1'b0;
      end else begin
        line          = ingress_lines[index];
        re_symbol     = line[191:176];
        re_subcarrier = line[175:128];
        re_data       = line[127:0];
        for (int a = 0; a < 4; a++) begin
          re_valid[a] = line[192 + a];
          symbol      = int'(line[176 + 4 * a +: 4]);
          subcarrier  = int'(line[128 + 12 * a +: 12]);
          // Short symbol: every RE of the antenna from the last comb RE of the last slot on is withheld
          if (ingress_cut && line[192 + a]) begin
            cut_slot = case_symbol_count - 1;
            if (symbol == case_symbols[cut_slot] && subcarrier >= last_comb_subcarrier(cut_slot))
              ingress_cut_done[a] = 1'b1;
            if (ingress_cut_done[a])
              re_valid[a] = 1'b0;
          end
          // Gap: comb RE GAP_INDEX of symbol slot k is withheld at the antennas of gap_antennas[k]
          gap_slot = slot_of_symbol(symbol);
          if (gap_slot >= 0 && gap_antennas[gap_slot][a] &&
              subcarrier == case_first_subcarrier + case_comb_offset[gap_slot] + 4 * GAP_INDEX)
            re_valid[a] = 1'b0;
        end
        ingress_lines_driven = index + 1;
      end
    end else if (replay_active) begin
      // The case's lines again, outside capture
      line          = ingress_lines[replay_index];
      re_valid      = line[195:192];
      re_symbol     = line[191:176];
      re_subcarrier = line[175:128];
      re_data       = line[127:0];
      replay_index  = (replay_index + 1) % ingress_count;
    end
  end

  task automatic send_strobe(input int kind);
    @(negedge clk_core);
    slot_strobe  = 1'b1;
    strobe_cycle = cycle;
    model_strobe(kind);
    repeat (STROBE_HIGH_CYCLES) @(negedge clk_core);
    slot_strobe = 1'b0;
  endtask

  // Strobe, then the case's ingress from the 20th cycle after the strobe
  task automatic begin_slot(input int kind, input bit cut);
    ingress_active = 1'b0;
    fork
      send_strobe(kind);
      begin
        @(negedge clk_core);
        ingress_start_cycle  = cycle + INGRESS_START_CYCLES;
        ingress_lines_driven = 0;
        ingress_cut          = cut;
        ingress_cut_done     = '0;
        ingress_active       = 1'b1;
      end
    join
  endtask

  task automatic stop_ingress();
    ingress_active = 1'b0;
    @(negedge clk_core);
  endtask

  task automatic wait_ingress_line(input int line);
    while (ingress_active && ingress_lines_driven <= line)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Write-back and slot monitor
  // ==========================================================================

  logic [31:0] wb_expected [int];
  bit          wb_seen     [int];
  int          wb_mode      = WB_NONE;
  int          wb_transfers = 0;
  int          burst_first [0:15];
  int          burst_last  [0:15];
  int          done_count   = 0;
  int          done_cycle   = 0;
  bit          done_previous = 1'b0;
  bit [3:0]    hold_pending = '0;
  logic [47:0] hold_beat   [0:3];
  bit          core_reset_seen = 1'b0;

  // Backpressure. An antenna in bp_random gets a random wb_ready. One in
  // bp_hold gets wb_ready low until it shows a beat (bp_shown), and then for
  // bp_hold_extra more cycles. The first beat of symbol bp_late_symbol lowers
  // wb_ready once more, for bp_late_cycles.
  bit [3:0] bp_random               = '0;
  bit [3:0] bp_hold                 = '0;
  bit [3:0] bp_shown                = '0;
  bit [3:0] bp_late                 = '0;
  int       bp_hold_extra   [0:3]   = '{default: 0};
  int       bp_release      [0:3]   = '{default: 0};
  int       bp_late_symbol  [0:3]   = '{default: -1};
  int       bp_late_cycles  [0:3]   = '{default: 0};
  int       bp_late_release [0:3]   = '{default: 0};
  int       bp_mode         [0:3]   = '{default: 0};
  int       bp_left         [0:3]   = '{default: 0};
  int       bp_blocked      [0:3]   = '{default: 0};

  task automatic arm_expectations(input int mode);
    logic [51:0] line;
    int key;
    wb_expected.delete();
    wb_seen.delete();
    for (int i = 0; i < expected_count; i++) begin
      line = expected_lines[i];
      key  = int'(line[49:48]) * 65536 + int'(line[47:32]);
      if (wb_expected.exists(key))
        fail($sformatf("case %s: expect_wb.hex lists antenna %0d address 0x%04h twice", case_name, line[49:48], line[47:32]));
      wb_expected[key] = line[31:0];
    end
    for (int s = 0; s < 16; s++) begin
      burst_first[s] = -1;
      burst_last[s]  = -1;
    end
    wb_transfers = 0;
    wb_mode      = mode;
  endtask

  function automatic bit symbol_damaged(input int symbol);
    for (int k = 0; k < case_symbol_count; k++)
      if (case_symbols[k] == symbol && expected_values[3][k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void record_beat(input int antenna, input logic [15:0] address, input logic [31:0] data);
    int key;
    int symbol;
    key    = antenna * 65536 + int'(address);
    symbol = int'(address[15:12]);
    wb_transfers++;
    if (burst_first[symbol] < 0)
      burst_first[symbol] = cycle;
    burst_last[symbol] = cycle;
    case (wb_mode)
      WB_NONE:
        fail($sformatf("write-back at antenna %0d address 0x%04h data 0x%08h with no slot producing write-backs", antenna, address, data));
      WB_EXACT, WB_ADDRESS: begin
        if (!wb_expected.exists(key)) begin
          if (symbol_damaged(symbol))
            fail($sformatf("write-back of damaged symbol %0d at antenna %0d address 0x%04h", symbol, antenna, address));
          else
            fail($sformatf("unexpected write-back at antenna %0d address 0x%04h data 0x%08h", antenna, address, data));
        end else if (wb_seen.exists(key)) begin
          fail($sformatf("repeated write-back at antenna %0d address 0x%04h", antenna, address));
        end else begin
          wb_seen[key] = 1'b1;
          if (wb_mode == WB_EXACT && data !== wb_expected[key])
            fail($sformatf("write-back at antenna %0d address 0x%04h: data 0x%08h, expected 0x%08h",
                           antenna, address, data, wb_expected[key]));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic next_ready(input int antenna);
    if (bp_left[antenna] == 0) begin
      bp_mode[antenna] = int'($urandom_range(3, 0));
      bp_left[antenna] = int'($urandom_range(96, 4));
    end
    bp_left[antenna]--;
    case (bp_mode[antenna])
      0:       return 1'b1;
      1:       return 1'($urandom_range(1, 0));
      2:       return $urandom_range(7, 0) == 0;
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk_core) begin
    logic [3:0] ready;

    ready = 4'hF;
    for (int a = 0; a < 4; a++) begin
      if (bp_hold[a]) begin
        if (!bp_shown[a] && wb_valid[a] === 1'b1) begin
          bp_shown[a]   = 1'b1;
          bp_release[a] = cycle + bp_hold_extra[a];
        end
        if (bp_shown[a] && cycle >= bp_release[a])
          bp_hold[a] = 1'b0;
      end
      if (bp_late_symbol[a] >= 0 && wb_valid[a] === 1'b1 && int'(wb_addr[16 * a + 12 +: 4]) == bp_late_symbol[a]) begin
        bp_late_symbol[a]  = -1;
        bp_late[a]         = 1'b1;
        bp_late_release[a] = cycle + bp_late_cycles[a];
      end
      if (bp_late[a] && cycle >= bp_late_release[a])
        bp_late[a] = 1'b0;
      if (bp_hold[a] || bp_late[a])
        ready[a] = 1'b0;
      else if (bp_random[a])
        ready[a] = next_ready(a);
      if (wb_valid[a] === 1'b1 && !ready[a])
        bp_blocked[a]++;
    end
    wb_ready = ready;

    if (!rst_core_n)
      core_reset_seen = 1'b1;

    if (checks_armed) begin
      for (int a = 0; a < 4; a++) begin
        if (hold_pending[a] && !core_reset_seen &&
            (wb_valid[a] !== 1'b1 || {wb_addr[16 * a +: 16], wb_data[32 * a +: 32]} !== hold_beat[a]))
          fail($sformatf("antenna %0d: beat 0x%012h was not held while wb_ready was low", a, hold_beat[a]));
        if (wb_valid[a] === 1'b1 && ready[a])
          record_beat(a, wb_addr[16 * a +: 16], wb_data[32 * a +: 32]);
        hold_pending[a] = wb_valid[a] === 1'b1 && !ready[a];
        hold_beat[a]    = {wb_addr[16 * a +: 16], wb_data[32 * a +: 32]};
      end
      if (wb_mode == WB_NONE && wb_valid !== 4'h0)
        fail($sformatf("wb_valid 0x%h with no slot producing write-backs", wb_valid));
      if (slot_done === 1'b1) begin
        if (done_previous)
          fail("slot_done is high for more than one cycle");
        done_count++;
        model_slots++;
        done_cycle = cycle;
      end
    end
    done_previous = slot_done === 1'b1;
    if (rst_core_n)
      core_reset_seen = 1'b0;

    if (core_reset_edges >= CORE_RESET_GRACE) begin
      if (wb_valid !== 4'h0)
        fail($sformatf("wb_valid 0x%h while rst_core_n holds the core in reset", wb_valid));
      if (slot_done !== 1'b0)
        fail("slot_done while rst_core_n holds the core in reset");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    model_core_reset();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // The register master is reset together with its port when abandon is set
  task automatic reg_reset(input real length_ns, input bit abandon);
    if (abandon) begin
      reg_master_reset = 1'b1;
      reg_req          = 1'b0;
    end
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n        = 1'b1;
    reg_master_reset = 1'b0;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    model_core_reset();
    #(3.0 * core_reset_ns);
    rst_reg_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    wait_cycles(10);
    checks_armed = 1'b1;
    wait_cycles(10);
  endtask

  // Core reset in mid-traffic. A strobe inside it must be ignored.
  task automatic core_reset_in_traffic(input bit strobe_inside);
    wb_mode = WB_IGNORE;
    fork
      core_reset(core_reset_ns);
      if (strobe_inside) begin
        wait_cycles(10);
        send_strobe(STROBE_IN_RESET);
      end
    join
    wb_mode = WB_NONE;
  endtask

  // No slot_done and, with wb_mode none, no write-back
  task automatic expect_quiet(input int count, input string label);
    int done_before;
    done_before = done_count;
    wait_cycles(count);
    if (done_count != done_before)
      fail($sformatf("%s: %0d unexpected slot_done pulses", label, done_count - done_before));
  endtask

  task automatic expect_after_core_reset(input string label);
    expect_quiet(QUIET_CYCLES, label);
    expect_register(ADDR_STATUS, 32'h0, {label, ", STATUS"});
    expect_register(ADDR_SLOT_COUNT, 32'h0, {label, ", SLOT_COUNT"});
    expect_register(ADDR_LOAD_COUNT, 32'h0, {label, ", LOAD_COUNT"});
    expect_register(ADDR_COMMIT, 32'h0, {label, ", COMMIT"});
    expect_register(ADDR_BAND, 32'h0, {label, ", BAND"});
    expect_register(ADDR_BEAMS, 32'h0, {label, ", BEAMS"});
    expect_register(ADDR_SLOT_NUMBER, 32'h0, {label, ", SLOT_NUMBER"});
  endtask

  // Clock cycles of clk_reg from reg_req high to reg_ack low, for a read of ID
  task automatic measure_transfer(output int reg_cycles);
    logic [31:0] data;
    bit completed;
    bit ack_seen;
    real start;
    start = $realtime;
    reg_access(1'b0, ADDR_ID, 32'h0, data, completed, ack_seen);
    reg_cycles = int'(($realtime - reg_request_time) / REG_PERIOD_NS) + 1;
    if (!completed || data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    $display("register transfer: %0d clk_reg cycles from reg_req to reg_ack low", reg_cycles);
  endtask

  // ==========================================================================
  // Slot runs and result checks
  // ==========================================================================

  int last_slot_cycles   = 0;
  int last_max_pass      = 0;
  int last_max_handoff   = 0;
  int last_window        = -1;

  function automatic int slot_timeout();
    int beams;
    beams = int'(expected_values[7]);
    return ingress_count + INGRESS_START_CYCLES + 4000 + 2500 * beams * (case_symbol_count + 1) * (bp_random != '0 ? 8 : 1)
           + bp_hold_extra[0] + bp_hold_extra[1] + bp_hold_extra[2] + bp_hold_extra[3]
           + bp_late_cycles[0] + bp_late_cycles[1] + bp_late_cycles[2] + bp_late_cycles[3];
  endfunction

  task automatic wait_slot_done(input int done_before, input string label);
    int deadline;
    deadline = cycle + slot_timeout();
    while (done_count == done_before && cycle < deadline)
      @(posedge clk_core);
    if (done_count == done_before) begin
      fail($sformatf("%s: no slot_done within %0d cycles of the strobe", label, slot_timeout()));
      finish_bench();
    end
    if (done_count > done_before + 1)
      fail($sformatf("%s: %0d slot_done pulses for one slot", label, done_count - done_before));
    @(posedge clk_core);
  endtask

  task automatic wait_first_writeback(input int done_before);
    int deadline;
    deadline = cycle + slot_timeout();
    while (wb_transfers == 0 && done_count == done_before && cycle < deadline)
      @(posedge clk_core);
    if (wb_transfers == 0) begin
      fail($sformatf("no write-back within %0d cycles", slot_timeout()));
      finish_bench();
    end
  endtask

  function automatic void section(input string text);
    $display("%s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  // Results of a slot from the case files and the register model
  task automatic check_slot_results(input string label, input bit exact, input bit window, input bit limits, input bit abandon_flag_free);
    logic [31:0] status;
    logic [31:0] data;
    bit no_work;
    int missing;
    int window_cycles;
    int first_missing;

    no_work = expected_values[6] == 0 || expected_values[7] == 0;

    // Write-backs
    if (wb_transfers != expected_count)
      fail($sformatf("%s: %0d write-backs, expected %0d", label, wb_transfers, expected_count));
    missing       = 0;
    first_missing = -1;
    foreach (wb_expected[key])
      if (!wb_seen.exists(key)) begin
        missing++;
        if (first_missing < 0)
          first_missing = key;
      end
    if (missing > 0)
      fail($sformatf("%s: %0d expected write-backs never came, first antenna %0d address 0x%04h",
                     label, missing, first_missing / 65536, first_missing % 65536));
    wb_mode = WB_NONE;

    // Status
    reg_read_word(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[6:4] !== 3'd0)
      fail($sformatf("%s: STATUS 0x%08h is not idle after slot_done", label, status));
    if (status[2:1] !== model_status_pending()[2:1])
      fail($sformatf("%s: STATUS pending flags %b, expected %b", label, status[2:1], model_status_pending()[2:1]));
    if (status[11:8] !== expected_values[3][3:0])
      fail($sformatf("%s: STATUS damaged slots %b, expected %b", label, status[11:8], expected_values[3][3:0]));
    if (!abandon_flag_free && status[12] !== 1'b0)
      fail($sformatf("%s: STATUS reports the slot abandoned", label));
    if (status[13] !== no_work)
      fail($sformatf("%s: STATUS no-work flag %b, expected %b", label, status[13], no_work));

    // Identity and counters
    if (exact)
      expect_register(ADDR_RANK, expected_values[1], {label, ", RANK"});
    expect_register(ADDR_DAMAGE, expected_values[2], {label, ", DAMAGE"});
    if (exact && int'(expected_values[4]) != model_slot_used)
      fail($sformatf("%s: the case expects slot number %0d, the strobe sequence gives %0d", label, expected_values[4], model_slot_used));
    expect_register(ADDR_SLOT_NUMBER, 32'(model_slot_used), {label, ", SLOT_NUMBER"});
    expect_register(ADDR_SLOT_COUNT, 32'(model_slots), {label, ", SLOT_COUNT"});
    expect_register(ADDR_LOAD_COUNT, 32'(model_loads), {label, ", LOAD_COUNT"});
    expect_register(ADDR_OVERRUN_COUNT, 32'(model_overruns), {label, ", OVERRUN_COUNT"});
    expect_register(ADDR_ABANDON_COUNT, 32'(model_abandons), {label, ", ABANDON_COUNT"});
    expect_register(ADDR_COMMIT, model_status_pending() >> 1, {label, ", COMMIT"});

    // Pass figures
    reg_read_word(ADDR_MAX_PASS, data);
    last_max_pass = int'(data[11:0]);
    if (data[31:12] !== '0)
      fail($sformatf("%s: MAX_PASS 0x%08h has bits above its field", label, data));
    reg_read_word(ADDR_MAX_HANDOFF, data);
    last_max_handoff = int'(data[7:0]);
    if (data[31:8] !== '0)
      fail($sformatf("%s: MAX_HANDOFF 0x%08h has bits above its field", label, data));
    reg_read_word(ADDR_SLOT_CYCLES, data);
    last_slot_cycles = int'(data[16:0]);
    if (data[31:17] !== '0)
      fail($sformatf("%s: SLOT_CYCLES 0x%08h has bits above its field", label, data));

    // Slot window, counted at the ports
    last_window = -1;
    if (!no_work && case_last_comb_line >= 0) begin
      window_cycles = done_cycle - (ingress_start_cycle + case_last_comb_line);
      last_window   = window_cycles;
      if (window && last_slot_cycles != (window_cycles > 131071 ? 131071 : window_cycles))
        fail($sformatf("%s: SLOT_CYCLES %0d, but the ports show %0d cycles from the last comb RE to slot_done",
                       label, last_slot_cycles, window_cycles));
    end
    if (limits && !no_work) begin
      if (last_max_pass > PASS_LIMIT || last_max_pass == 0)
        fail($sformatf("%s: MAX_PASS %0d is outside 1..%0d", label, last_max_pass, PASS_LIMIT));
      if (last_max_handoff > HANDOFF_LIMIT)
        fail($sformatf("%s: MAX_HANDOFF %0d is over %0d", label, last_max_handoff, HANDOFF_LIMIT));
      if (last_window > SLOT_WINDOW_LIMIT)
        fail($sformatf("%s: slot window %0d is over %0d", label, last_window, SLOT_WINDOW_LIMIT));
    end
    $display("%s: %0d write-backs, RANK 0x%08h, DAMAGE 0x%08h, slot %0d, window %0d, SLOT_CYCLES %0d, MAX_PASS %0d, MAX_HANDOFF %0d",
             label, wb_transfers, expected_values[1], expected_values[2], model_slot_used, last_window,
             last_slot_cycles, last_max_pass, last_max_handoff);
  endtask

  // Case loading and slot checks run in one process of their own, as the register transfers do
  localparam int SERVICE_LOAD  = 0;
  localparam int SERVICE_CHECK = 1;
  localparam int SERVICE_WRITE = 2;

  int       service_command     = SERVICE_LOAD;
  string    service_text        = "";
  bit [3:0] service_flags       = '0;
  int       service_serial      = 0;
  int       service_done_serial = 0;

  initial begin
    forever begin
      wait (service_serial != service_done_serial);
      if (service_command == SERVICE_LOAD)
        load_case_files(service_text);
      else if (service_command == SERVICE_WRITE)
        write_config_lines(service_flags[0]);
      else
        check_slot_results(service_text, service_flags[0], service_flags[1], service_flags[2], service_flags[3]);
      service_done_serial = service_serial;
    end
  end

  task automatic load_case(input string name);
    service_command = SERVICE_LOAD;
    service_text    = name;
    service_serial++;
    wait (service_done_serial == service_serial);
  endtask

  task automatic write_config(input bit commit);
    service_command = SERVICE_WRITE;
    service_flags   = {3'b000, commit};
    service_serial++;
    wait (service_done_serial == service_serial);
  endtask

  task automatic check_slot(input string label, input bit exact, input bit window, input bit limits, input bit abandon_flag_free);
    service_command = SERVICE_CHECK;
    service_text    = label;
    service_flags   = {abandon_flag_free, limits, window, exact};
    service_serial++;
    wait (service_done_serial == service_serial);
  endtask

  // A committed or uncommitted case, run from the strobe to its checks
  task automatic run_case(input string name, input bit write, input bit commit, input string label);
    int done_before;
    load_case(name);
    if (write)
      write_config(commit);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_slot_done(done_before, label);
    check_slot(label, 1'b1, bp_random == '0, bp_random == '0, 1'b0);
  endtask

  // A slot with no beam or no symbol ends at once, and later REs are ignored
  task automatic run_empty_slot(input string label);
    int done_before;
    int deadline;
    arm_expectations(WB_NONE);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    deadline = strobe_cycle + EMPTY_SLOT_CYCLES;
    while (done_count == done_before && cycle < deadline)
      @(posedge clk_core);
    if (done_count == done_before)
      fail($sformatf("%s: no slot_done within %0d cycles of the strobe", label, EMPTY_SLOT_CYCLES));
    wait_ingress_line(ingress_count);
    expect_quiet(QUIET_CYCLES, label);
    expect_register(ADDR_STATUS, {18'd0, 1'b1, 13'd0} | model_status_pending(), {label, ", STATUS"});
    expect_register(ADDR_SLOT_COUNT, 32'(model_slots), {label, ", SLOT_COUNT"});
    expect_register(ADDR_LOAD_COUNT, 32'(model_loads), {label, ", LOAD_COUNT"});
    expect_register(ADDR_OVERRUN_COUNT, 32'(model_overruns), {label, ", OVERRUN_COUNT"});
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] status;
    int done_before;
    int beams;
    int symbols;
    int passes;
    int previous;
    int span;
    int interval;
    int status_cycle;

    watchdog_cycles = 250000;
    power_on_reset();
    load_case("workload");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);

    // Status during the cancel phase
    wait_first_writeback(done_before);
    reg_read_word(ADDR_STATUS, status);
    status_cycle = cycle;
    if (done_count == done_before && (status[0] !== 1'b1 || status[6:4] !== 3'd4))
      fail($sformatf("workload: STATUS 0x%08h during write-backs, expected slot active in the cancel phase", status));

    wait_slot_done(done_before, "workload");
    check_slot("workload", 1'b1, 1'b1, 1'b1, 1'b0);

    $display("FIGURE slot_cycles %0d", last_slot_cycles);
    $display("FIGURE pass_cycles %0d", last_max_pass);
    $display("FIGURE handoff_cycles %0d", last_max_handoff);

    // Figures against the write-back bursts at the ports
    beams   = int'(expected_values[7]);
    symbols = int'(expected_values[6]);
    passes  = beams * symbols;
    if (passes * last_max_pass > last_slot_cycles)
      fail($sformatf("workload: %0d cancel passes of MAX_PASS %0d exceed the slot window %0d", passes, last_max_pass, last_slot_cycles));
    if (last_max_handoff == 0)
      fail("workload: MAX_HANDOFF is 0, but every handoff takes cycles");
    previous = -1;
    for (int s = 0; s < 16; s++) begin
      if (burst_first[s] < 0)
        continue;
      span = burst_last[s] - burst_first[s];
      if (span > last_max_pass + DRAIN_ALLOWANCE || span < case_res_count - 1)
        fail($sformatf("workload: write-backs of symbol %0d span %0d cycles, MAX_PASS is %0d", s, span, last_max_pass));
      if (previous >= 0) begin
        interval = burst_first[s] - burst_first[previous];
        if (interval > beams * (last_max_pass + last_max_handoff) || interval < last_max_pass)
          fail($sformatf("workload: symbols %0d and %0d start write-back %0d cycles apart, %0d passes of at most %0d + %0d",
                         previous, s, interval, beams, last_max_pass, last_max_handoff));
        $display("workload: symbol %0d write-backs span %0d cycles, %0d cycles after symbol %0d", s, span, interval, previous);
      end
      previous = s;
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // wb_ready is held low at every antenna from the strobe, so each one must
  // show its first beat without it. Then the other antennas stall the first
  // symbol's write-back pass, so that only the chosen antenna waits past the
  // 8-bit handoff counter, and the chosen antenna alone stalls the second
  // symbol's write-back pass past the 12-bit pass counter.
  task automatic stalled_slot(input int chosen, input int short_stall, input int long_stall);
    string label;
    int done_before;
    int deadline;

    label = $sformatf("write-back stalls around antenna %0d", chosen);
    load_case("whole_words");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    for (int a = 0; a < 4; a++) begin
      bp_hold_extra[a]  = a == chosen ? 0 : short_stall;
      bp_late_symbol[a] = a == chosen ? case_symbols[1] : -1;
      bp_late_cycles[a] = a == chosen ? long_stall : 0;
    end
    bp_shown    = '0;
    bp_hold     = 4'hF;
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);

    deadline = cycle + slot_timeout();
    while (bp_shown != 4'hF && done_count == done_before && cycle < deadline)
      @(posedge clk_core);
    if (bp_shown != 4'hF) begin
      fail($sformatf("%s: wb_valid rose with wb_ready low only at antennas %b, but wb_valid never waits for wb_ready",
                     label, bp_shown));
      finish_bench();
    end
    wait_slot_done(done_before, label);
    if (bp_late_symbol[chosen] >= 0)
      fail($sformatf("%s: no write-back of symbol %0d at antenna %0d", label, bp_late_symbol[chosen], chosen));
    check_slot(label, 1'b1, 1'b0, 1'b0, 1'b0);
    if (last_max_pass != 4095)
      fail($sformatf("%s: MAX_PASS %0d after a pass stalled for %0d cycles, expected the saturated 4095",
                     label, last_max_pass, long_stall));
    if (last_max_handoff != 255)
      fail($sformatf("%s: MAX_HANDOFF %0d after a wait of about %0d cycles, expected the saturated 255",
                     label, last_max_handoff, short_stall));
    for (int a = 0; a < 4; a++) begin
      bp_hold_extra[a]  = 0;
      bp_late_symbol[a] = -1;
      bp_late_cycles[a] = 0;
    end
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 300000;
    power_on_reset();

    // Random wb_ready at every antenna
    section("Random wb_ready at every antenna");
    bp_random = 4'hF;
    run_case("whole_words", 1'b1, 1'b1, "backpressure whole_words");
    bp_random = '0;
    for (int a = 0; a < 4; a++) begin
      $display("backpressure: antenna %0d held a beat against wb_ready low for %0d cycles", a, bp_blocked[a]);
      if (bp_blocked[a] < 500)
        fail($sformatf("backpressure: antenna %0d held a beat against wb_ready low for only %0d cycles", a, bp_blocked[a]));
    end

    // wb_ready low from the strobe, then stalls that saturate the counters of each antenna
    section("wb_ready low from the strobe, then stalls that saturate the counters of each antenna");
    for (int a = 0; a < 4; a++)
      stalled_slot(a, 600, 4200);

    // wb_ready high again
    section("wb_ready high again");
    run_case("beam_order", 1'b1, 1'b1, "after backpressure beam_order");
  endtask

  // ==========================================================================
  // Run: register
  // ==========================================================================

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    return address == ADDR_ID ? ID_VALUE : 32'h0;
  endfunction

  // SEQUENCE may return slot numbers above 19 as written or reduced modulo 20
  function automatic bit read_matches(input logic [7:0] address, input logic [31:0] written, input logic [31:0] data);
    logic [31:0] expected;
    expected = written & field_mask(address);
    if (data === expected)
      return 1'b1;
    if (address == ADDR_SEQUENCE && data[15:0] === expected[15:0] && data[31:21] === '0 &&
        int'(data[20:16]) == int'(expected[20:16]) % 20)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_rw(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_write_word(address, value);
    reg_read_word(address, data);
    if (!read_matches(address, value, data))
      fail($sformatf("register 0x%02h written 0x%08h reads 0x%08h, expected 0x%08h",
                     address, value, data, value & field_mask(address)));
    model_shadow[address] = data;
  endtask

  task automatic check_all_config(input string label);
    logic [31:0] data;
    for (int address = 0; address < 256; address++) begin
      if (!is_config_address(8'(address)))
        continue;
      reg_read_word(8'(address), data);
      if (data !== model_shadow[address])
        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, data, model_shadow[address]));
    end
  endtask

  task automatic test_register();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] before_value [0:255];
    logic [39:0] update_lines [0:255];
    int update_count;
    int update_index;
    int done_before;
    logic [31:0] patterns [0:5];

    watchdog_cycles = 200000;
    power_on_reset();

    // Reset values of every address
    section("Reset values of every address");
    for (int address = 0; address < 256; address++)
      expect_register(8'(address), reset_value(8'(address)), "reset value");

    // Every RW field
    section("Every RW field");
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hAAAA_AAAA;
    patterns[3] = 32'h5555_5555;
    patterns[4] = $urandom();
    patterns[5] = $urandom();
    for (int p = 0; p < 6; p++)
      for (int address = 0; address < 256; address++)
        if (is_config_address(8'(address)))
          check_rw(8'(address), patterns[p]);

    // Distinct values, then every one read back
    section("Distinct values, then every one read back");
    for (int address = 0; address < 256; address++)
      if (is_config_address(8'(address)))
        reg_write_word(8'(address), $urandom());
    check_all_config("distinct values");
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT after configuration writes");

    // Unlisted addresses read 0 and keep the pending flags
    section("Unlisted addresses read 0 and keep the pending flags");
    reg_write_word(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_COMMIT, 32'h3, "COMMIT after a commit");
    for (int address = 0; address < 256; address++)
      if (!is_listed_address(8'(address))) begin
        reg_write_word(8'(address), $urandom() | 32'h1);
        expect_register(8'(address), 32'h0, "unlisted address");
      end
    check_all_config("after writes to unlisted addresses");
    expect_register(ADDR_COMMIT, 32'h3, "COMMIT after writes to unlisted addresses");
    expect_register(ADDR_STATUS, 32'h6, "STATUS with both loads pending");
    reg_write_word(ADDR_COMMIT, 32'hFFFF_FFFE);
    expect_register(ADDR_COMMIT, 32'h3, "COMMIT after a write with bit 0 clear");

    // A configuration write after a commit cancels the load
    section("A configuration write after a commit cancels the load");
    load_case("short_band");
    write_config(1'b1);
    expect_register(ADDR_COMMIT, 32'h3, "COMMIT after the short_band commit");
    reg_write_word(config_lines[0][39:32], config_lines[0][31:0]);
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT after a configuration write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a configuration write");
    run_empty_slot("strobe with the cancelled commit");
    expect_register(ADDR_SLOT_NUMBER, 32'(model_slot_used), "slot number after an uncommitted strobe");

    // The next commit loads
    section("The next commit loads");
    reg_write_word(ADDR_COMMIT, 32'h1);
    run_case("short_band", 1'b0, 1'b0, "short_band after commit");

    // review R8: a strobe during a configuration update uses the old configuration
    section("review R8: a strobe during a configuration update uses the old configuration");
    load_case("beam_order");
    update_count = config_count;
    for (int i = 0; i < config_count; i++)
      update_lines[i] = config_lines[i];
    load_case("next_slot");
    arm_expectations(WB_EXACT);
    done_before       = done_count;
    update_index = 0;
    fork
      for (int i = 0; i < update_count / 2 + 1; i++) begin
        update_index = i;
        reg_write_word(update_lines[i][39:32], update_lines[i][31:0]);
      end
      begin
        while (!(update_index == update_count / 2 && reg_req === 1'b1))
          @(negedge clk_core);
        begin_slot(STROBE_IDLE, 1'b0);
      end
    join
    wait_slot_done(done_before, "strobe during an update");
    check_slot("strobe during an update", 1'b1, 1'b1, 1'b1, 1'b0);

    // The whole update, committed
    section("The whole update, committed");
    run_case("beam_order", 1'b1, 1'b1, "beam_order after the update");

    // RO registers ignore writes
    section("RO registers ignore writes");
    for (int address = 0; address < 256; address++)
      if (address == ADDR_ID || is_status_address(8'(address)))
        reg_read_word(8'(address), before_value[address]);
    for (int address = 0; address < 256; address++)
      if (address == ADDR_ID || is_status_address(8'(address))) begin
        reg_write_word(8'(address), ~before_value[address]);
        expect_register(8'(address), before_value[address], "RO register after a write");
      end
    check_all_config("after writes to RO registers");

    // Slot number wrap and modulo, on slots without work
    section("Slot number wrap and modulo");
    reg_write_word(ADDR_BEAMS, 32'h0);
    reg_write_word(ADDR_SEQUENCE, 32'd19 << 16);
    reg_write_word(ADDR_COMMIT, 32'h1);
    run_empty_slot("slot 19");
    expect_register(ADDR_SLOT_NUMBER, 32'd19, "committed slot number 19");
    run_empty_slot("slot after 19");
    expect_register(ADDR_SLOT_NUMBER, 32'd0, "slot number after 19");
    reg_write_word(ADDR_SEQUENCE, 32'd25 << 16);
    reg_write_word(ADDR_COMMIT, 32'h1);
    run_empty_slot("slot 25");
    expect_register(ADDR_SLOT_NUMBER, 32'd5, "committed slot number 25");

    // No read side effects
    section("No read side effects");
    reg_write_word(ADDR_COMMIT, 32'h1);
    for (int address = 0; address < 256; address++) begin
      reg_read_word(8'(address), data);
      reg_read_word(8'(address), again);
      if (data !== again)
        fail($sformatf("register 0x%02h reads 0x%08h, then 0x%08h", address, data, again));
    end
    expect_register(ADDR_COMMIT, 32'h3, "COMMIT after reads");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // Core reset in transfer cycle step of a read of ID or a write of BAND
  task automatic core_reset_in_transfer(input bit write, input int step, input logic [31:0] value);
    logic [31:0] data;
    bit completed;
    bit ack_seen;
    fork
      reg_access(write, write ? ADDR_BAND : ADDR_ID, value, data, completed, ack_seen);
      begin
        wait (reg_req === 1'b1);
        #(step * core_period_ns + core_period_ns * $urandom_range(99, 1) / 100.0);
        core_reset(core_reset_ns);
      end
    join
    if (!completed)
      fail($sformatf("core reset at step %0d: the %s did not complete", step, write ? "write" : "read"));
    else if (!write && data !== ID_VALUE)
      fail($sformatf("review R7: core reset at step %0d, ID read as 0x%08h under reg_ack", step, data));
    wait_cycles(8);
    if (write) begin
      reg_read_word(ADDR_BAND, data);
      if (data !== 32'h0 && data !== (value & field_mask(ADDR_BAND)))
        fail($sformatf("core reset at step %0d: BAND reads 0x%08h after writing 0x%08h", step, data, value));
      model_shadow[ADDR_BAND] = data;
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit completed;
    bit ack_seen;
    int transfer;
    int done_before;
    int steps;
    real release_time;

    watchdog_cycles = 250000;
    power_on_reset();

    // During capture, with a strobe inside the reset
    section("During capture, with a strobe inside the reset");
    load_case("beam_order");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    begin_slot(STROBE_IDLE, 1'b0);
    wait_ingress_line(case_last_comb_line / 2);
    core_reset_in_traffic(1'b1);
    expect_after_core_reset("core reset during capture");

    // During a cancel pass with write-backs
    section("During a cancel pass with write-backs");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_first_writeback(done_before);
    wait_cycles(40);
    if (done_count != done_before)
      fail("core reset during write-backs: the slot ended before the reset");
    core_reset_in_traffic(1'b0);
    stop_ingress();
    expect_after_core_reset("core reset during write-backs");

    // review R7: core reset in every cycle of a register read and write
    section("review R7: core reset in every cycle of a register read and write");
    measure_transfer(transfer);
    steps = int'(transfer * REG_PERIOD_NS / core_period_ns) + 10;
    for (int step = 0; step < steps; step++)
      core_reset_in_transfer(1'b0, step, 32'h0);
    for (int step = 0; step < steps; step++)
      core_reset_in_transfer(1'b1, step, {4'h0, 12'(12'h100 + step), 6'h0, 10'(64 + step)});

    // An access started in reset waits for its end
    section("An access started in reset waits for its end");
    reg_write_word(ADDR_BAND, 32'h0123_0321);
    fork
      begin
        core_reset(core_reset_ns);
        release_time = $realtime;
      end
      begin
        #(10.0 * core_period_ns);
        reg_access(1'b0, ADDR_BAND, 32'h0, data, completed, ack_seen);
        if (!completed)
          fail("read during core reset did not complete");
        else if (reg_ack_time < release_time || release_time == 0.0)
          fail("read started during core reset was acknowledged while the core was in reset");
        else if (data !== 32'h0)
          fail($sformatf("read during core reset returned 0x%08h, expected the reset value 0", data));
      end
    join
    release_time = 0.0;
    fork
      core_reset(core_reset_ns);
      begin
        #(10.0 * core_period_ns);
        reg_write_word(ADDR_BEAM_ID, 32'h0000_02A5);
      end
    join
    expect_register(ADDR_BEAM_ID, 32'h0000_02A5, "write started during core reset");

    // First accesses in the cycle after reset ends
    section("First accesses in the cycle after reset ends");
    done_before = done_count;
    rst_core_n = 1'b0;
    model_core_reset();
    #(core_reset_ns);
    rst_core_n = 1'b1;
    fork
      send_strobe(STROBE_IN_RESET);
      begin
        expect_register(ADDR_ID, ID_VALUE, "first read after core reset");
        check_rw(ADDR_BAND, 32'h0456_0123);
      end
    join
    // The strobe rises before the synchronized reset can end, so it is never a strobe
    wait_cycles(EMPTY_SLOT_CYCLES);
    if (done_count != done_before)
      fail($sformatf("reset_core: %0d slot_done pulses after a strobe raised in the first cycle after rst_core_n rose", done_count - done_before));
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the first strobe");
    expect_register(ADDR_SLOT_COUNT, 32'(model_slots), "SLOT_COUNT after the first strobe");
    expect_register(ADDR_SLOT_NUMBER, 32'(model_slot_used), "SLOT_NUMBER after the first strobe");

    // A strobe raised in reset and held past its end
    section("A strobe raised in reset and held past its end");
    done_before = done_count;
    fork
      core_reset(core_reset_ns);
      begin
        wait_cycles(10);
        slot_strobe = 1'b1;
        model_strobe(STROBE_IN_RESET);
      end
    join
    wait_cycles(STROBE_PAST_RESET);
    slot_strobe = 1'b0;
    wait_cycles(EMPTY_SLOT_CYCLES);
    if (done_count != done_before)
      fail($sformatf("reset_core: %0d slot_done pulses after a strobe held high across the end of the reset", done_count - done_before));
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a strobe held across the end of the reset");
    expect_register(ADDR_SLOT_COUNT, 32'(model_slots), "SLOT_COUNT after a strobe held across the end of the reset");
    expect_register(ADDR_SLOT_NUMBER, 32'(model_slot_used), "SLOT_NUMBER after a strobe held across the end of the reset");

    // The next rising edge follows a low sample, so it is taken
    run_empty_slot("first strobe after a low sample");
    expect_register(ADDR_SLOT_NUMBER, 32'(model_slot_used), "SLOT_NUMBER of the first strobe after a low sample");

    // A good slot
    section("A good slot");
    run_case("beam_order", 1'b1, 1'b1, "beam_order after core resets");
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  // rst_reg_n in clk_reg cycle step of an access to a BEAM_ID register
  task automatic reg_reset_in_transfer(input bit write, input bit abandon, input int step);
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    bit completed;
    bit ack_seen;

    address   = ADDR_BEAM_ID + 8'(step % 8);
    old_value = model_shadow[address];
    value     = write ? (32'($urandom_range(1023, 0)) ^ old_value) | 32'h1 : 32'h0;
    value     = value & 32'h3FF;
    fork
      reg_access(write, address, value, data, completed, ack_seen);
      begin
        wait (reg_req === 1'b1);
        #(step * REG_PERIOD_NS + REG_PERIOD_NS * $urandom_range(99, 1) / 100.0);
        reg_reset(reg_reset_ns, abandon);
      end
    join

    // The first access right after the reset
    if (!write && ack_seen && data !== old_value)
      fail($sformatf("review R7: register reset at step %0d, BEAM_ID read as 0x%08h under reg_ack, expected 0x%08h",
                     step, data, old_value));
    if (!abandon && !completed)
      fail($sformatf("register reset at step %0d: the held %s did not complete", step, write ? "write" : "read"));
    expect_register(ADDR_ID, ID_VALUE, "first read after register reset");
    reg_read_word(address, data);
    if (write) begin
      if (data !== value && (abandon ? data !== old_value : 1'b1))
        fail($sformatf("register reset at step %0d: BEAM_ID reads 0x%08h after writing 0x%08h over 0x%08h",
                       step, data, value, old_value));
    end else if (data !== old_value) begin
      fail($sformatf("register reset at step %0d: BEAM_ID changed to 0x%08h by a read", step, data));
    end
    model_shadow[address] = data;
  endtask

  // The master raises a read of ID, its own reset comes after the clk_reg
  // edge that first samples reg_req, and before the next edge it withdraws
  // the request and drives a write of SEQUENCE. The read may be performed or
  // dropped (Calamine-RSIC Interface, section 3.3), and nothing is written.
  task automatic reg_reset_withdrawn_read(input int step);
    logic [31:0] kept;

    kept = 32'h0000_0040 + 32'(step);
    reg_write_word(ADDR_SEQUENCE, kept);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    reg_wdata = 32'h0;
    reg_req   = 1'b1;
    reg_busy  = 1'b1;
    @(posedge clk_reg);
    #(REG_PERIOD_NS * (step + 1) / 10.0);
    reg_master_reset = 1'b1;
    rst_reg_n        = 1'b0;
    reg_req          = 1'b0;
    reg_write        = 1'b1;
    reg_addr         = ADDR_SEQUENCE;
    reg_wdata        = 32'h0005_1234;
    reg_busy         = 1'b0;
    #(reg_reset_ns);
    rst_reg_n        = 1'b1;
    reg_master_reset = 1'b0;
    expect_register(ADDR_SEQUENCE, kept, $sformatf("withdrawn read, register reset %0d tenths of a clk_reg cycle after the edge", step + 1));
  endtask

  task automatic test_reset_reg();
    int transfer;
    int done_before;

    watchdog_cycles = 250000;
    power_on_reset();
    measure_transfer(transfer);

    // A slot runs while only the register port is reset
    section("A slot runs while only the register port is reset");
    load_case("beam_order");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);

    // review R7: register reset in every cycle of a read and of a write
    section("review R7: register reset in every cycle of a read and of a write");
    for (int step = 0; step < transfer + 4; step++) begin
      reg_reset_in_transfer(1'b0, 1'b1, step);
      reg_reset_in_transfer(1'b1, 1'b1, step);
      reg_reset_in_transfer(1'b0, 1'b0, step);
      reg_reset_in_transfer(1'b1, 1'b0, step);
    end
    check_all_config("after register resets");

    section("a read withdrawn in a register reset, with other values on the bus");
    for (int step = 0; step < 9; step++)
      reg_reset_withdrawn_read(step);
    check_all_config("after withdrawn reads");

    wait_slot_done(done_before, "slot during register resets");
    check_slot("slot during register resets", 1'b1, 1'b1, 1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  // Both resets together in clk_reg cycle step of a read of ID or a write of BAND
  task automatic both_resets_in_transfer(input bit write, input int step);
    logic [31:0] data;
    bit completed;
    bit ack_seen;
    fork
      reg_access(write, write ? ADDR_BAND : ADDR_ID, 32'h0BAD_0155, data, completed, ack_seen);
      begin
        wait (reg_req === 1'b1);
        #(step * REG_PERIOD_NS + REG_PERIOD_NS * $urandom_range(99, 1) / 100.0);
        fork
          core_reset(core_reset_ns);
          reg_reset(reg_reset_ns, 1'b1);
        join
      end
    join
    if (!write && ack_seen && data !== ID_VALUE)
      fail($sformatf("review R7: both resets at step %0d, ID read as 0x%08h under reg_ack", step, data));
    expect_register(ADDR_ID, ID_VALUE, "first read after both resets");
    expect_register(ADDR_BAND, 32'h0, "BAND after both resets");
    check_rw(ADDR_BEAMS, 32'(step + 1));
  endtask

  task automatic test_reset_both();
    int transfer;
    int done_before;
    int length;
    int start;
    int kind;
    int shift;
    real offset;

    watchdog_cycles = 300000;
    power_on_reset();

    // A good slot gives the length of a slot
    section("A good slot gives the length of a slot");
    run_case("short_band", 1'b1, 1'b1, "short_band before resets");
    length = done_cycle - strobe_cycle;

    // Resets from a random point of a slot: core, register, both
    section("Resets from a random point of a slot: core, register, both");
    for (int i = 0; i < 6; i++) begin
      kind = i % 3;
      load_case("short_band");
      write_config(1'b1);
      arm_expectations(WB_EXACT);
      done_before = done_count;
      begin_slot(STROBE_IDLE, 1'b0);
      start = int'($urandom_range(length - 1, 0));
      while (cycle < strobe_cycle + start && done_count == done_before)
        @(posedge clk_core);
      #(core_period_ns * $urandom_range(99, 1) / 100.0);
      $display("reset_both: %s reset %0d cycles into the slot",
               kind == 0 ? "core" : (kind == 1 ? "register" : "core and register"), cycle - strobe_cycle);
      if (kind == 1) begin
        reg_reset(reg_reset_ns, 1'b1);
        if (done_count == done_before)
          wait_slot_done(done_before, "slot during a register reset");
        check_slot("slot during a register reset", 1'b1, 1'b1, 1'b1, 1'b0);
      end else begin
        wb_mode = WB_IGNORE;
        shift   = int'($urandom_range(20, 0)) - 10;
        offset  = shift * core_period_ns / 2.0;
        fork
          core_reset(core_reset_ns);
          if (kind == 2) begin
            #(offset + 5.0 * core_period_ns);
            reg_reset(reg_reset_ns, 1'b1);
          end
        join
        wb_mode = WB_NONE;
        stop_ingress();
        expect_quiet(QUIET_CYCLES, "after a reset in a slot");
      end
      expect_register(ADDR_ID, ID_VALUE, "register access after a reset in a slot");
      check_rw(ADDR_BEAM_ID + 8'(i), 32'(i * 37 + 5));
    end

    // Both resets in every cycle of a register transfer
    section("Both resets in every cycle of a register transfer");
    measure_transfer(transfer);
    for (int step = 0; step < transfer + 4; step++) begin
      both_resets_in_transfer(1'b0, step);
      both_resets_in_transfer(1'b1, step);
    end

    // A good slot
    section("A good slot");
    run_case("short_band", 1'b1, 1'b1, "short_band after resets");
  endtask

  // ==========================================================================
  // Run: beam_order
  // ==========================================================================

  task automatic test_beam_order();
    int done_before;
    int rank_count;
    int position;
    int beam;
    logic [31:0] case_rank;
    logic [31:0] twin_rank;
    logic [31:0] identity;

    watchdog_cycles = 150000;
    power_on_reset();
    // review R1: beams ranked by lag-one power at delays of 0, 1, 1.5 and 2 us
    section("review R1: beams ranked by lag-one power at delays of 0, 1, 1.5 and 2 us");
    load_case("beam_order");
    write_config(1'b1);

    // The case's REs are also presented before the strobe and again in the
    // cancel phase. Neither copy is used, and SLOT_CYCLES still counts from
    // the last comb RE of the capture.
    replay_index  = 0;
    replay_active = 1'b1;
    wait_cycles(ingress_count);
    replay_active = 1'b0;
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_first_writeback(done_before);
    replay_index  = 0;
    replay_active = 1'b1;
    wait_slot_done(done_before, "beam_order");
    replay_active = 1'b0;
    check_slot("beam_order", 1'b1, 1'b1, 1'b1, 1'b0);

    // Beam k takes the identity of a lower beam j, so both measure exactly
    // the same power and k ranks right after j (Calamine-RSIC Specification,
    // section 2.6). Every pair of the case's beams in turn.
    section("two beams with one identity rank by beam index");
    case_rank  = expected_values[1];
    rank_count = int'(case_rank[27:24]);
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < k; j++) begin
        if (!model_shadow[ADDR_BEAMS][j] || !model_shadow[ADDR_BEAMS][k])
          continue;
        twin_rank = 32'h0;
        position  = 0;
        for (int r = 0; r < rank_count; r++) begin
          beam = int'(case_rank[3 * r +: 3]);
          if (beam == k)
            continue;
          twin_rank[3 * position +: 3] = 3'(beam);
          position++;
          if (beam == j) begin
            twin_rank[3 * position +: 3] = 3'(k);
            position++;
          end
        end
        twin_rank[27:24] = 4'(rank_count);
        identity = model_shadow[ADDR_BEAM_ID + 8'(k)];
        reg_write_word(ADDR_BEAM_ID + 8'(k), model_shadow[ADDR_BEAM_ID + 8'(j)]);
        reg_write_word(ADDR_COMMIT, 32'h1);
        arm_expectations(WB_ADDRESS);
        done_before = done_count;
        begin_slot(STROBE_IDLE, 1'b0);
        wait_slot_done(done_before, "twin beams");
        expected_values[1] = twin_rank;
        check_slot($sformatf("beam %0d with the identity of beam %0d", k, j), 1'b1, 1'b1, 1'b1, 1'b0);
        expected_values[1] = case_rank;
        reg_write_word(ADDR_BEAM_ID + 8'(k), identity);
      end
    end
  endtask

  // ==========================================================================
  // Run: damage
  // ==========================================================================

  // The case's own damage plus a gap in every symbol slot that it leaves whole,
  // each at another antenna, so that no symbol is processed
  task automatic run_all_damaged(input string name, input string label);
    logic [31:0] damage_map;
    bit [3:0] configured;
    int done_before;
    int antenna;
    int window_cycles;

    load_case(name);
    write_config(1'b1);
    configured = 4'((1 << case_symbol_count) - 1);
    damage_map = expected_values[2];
    for (int k = 0; k < case_symbol_count; k++) begin
      gap_antennas[k] = '0;
      if (expected_values[3][k])
        continue;
      antenna                     = (k + 2) % 4;
      gap_antennas[k][antenna]    = 1'b1;
      damage_map[4 * antenna + k] = 1'b1;
    end

    // No write-back, no rank and no processed symbol
    expected_count     = 0;
    expected_values[0] = 32'h0;
    expected_values[1] = 32'h0;
    expected_values[2] = damage_map;
    expected_values[3] = 32'(configured);
    expected_values[6] = 32'h0;
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_slot_done(done_before, label);
    foreach (gap_antennas[k])
      gap_antennas[k] = '0;
    check_slot(label, 1'b1, 1'b0, 1'b0, 1'b0);

    if (last_max_pass != 0 || last_max_handoff != 0)
      fail($sformatf("%s: MAX_PASS %0d and MAX_HANDOFF %0d, expected 0 with no symbol processed", label, last_max_pass, last_max_handoff));
    window_cycles = done_cycle - (ingress_start_cycle + case_last_comb_line);
    if (last_slot_cycles != window_cycles)
      fail($sformatf("%s: SLOT_CYCLES %0d, but the ports show %0d cycles from the last comb RE to slot_done",
                     label, last_slot_cycles, window_cycles));
    $display("%s: window %0d cycles at the ports", label, window_cycles);
  endtask

  task automatic test_damage();
    watchdog_cycles = 200000;
    power_on_reset();
    // review R9: missing RE and duplicate, then reversal, excess index and a missing last RE
    section("review R9: missing RE and duplicate, then reversal, excess index and a missing last RE");
    run_case("damage_a", 1'b1, 1'b1, "damage_a");

    // Every configured symbol damaged, so the slot has no work by damage alone
    section("Every configured symbol damaged");
    run_all_damaged("damage_a", "damage_a with every symbol damaged");

    run_case("damage_b", 1'b1, 1'b1, "damage_b");
  endtask

  // ==========================================================================
  // Run: short
  // ==========================================================================

  task automatic test_short();
    int loads;
    watchdog_cycles = 150000;
    power_on_reset();
    // review R5: start states at the largest m_start and the smallest band
    section("review R5: start states at the largest m_start and the smallest band");
    run_case("short_band", 1'b1, 1'b1, "short_band");
    $display("FIGURE pass_cycles %0d", last_max_pass);
    $display("FIGURE handoff_cycles %0d", last_max_handoff);
    loads = model_loads;
    run_case("next_slot", 1'b1, 1'b0, "next_slot");
    if (model_loads != loads)
      fail("next_slot: the uncommitted configuration was counted as loaded");
  endtask

  // ==========================================================================
  // Run: empty
  // ==========================================================================

  task automatic test_empty();
    logic [31:0] status;
    int done_before;

    watchdog_cycles = 200000;
    power_on_reset();

    // review R6: a slot with no beam, then a good slot
    section("review R6: a slot with no beam, then a good slot");
    load_case("short_band");
    write_config(1'b0);
    reg_write_word(ADDR_BEAMS, 32'h0);
    reg_write_word(ADDR_COMMIT, 32'h1);
    run_empty_slot("no beam");
    run_case("short_band", 1'b1, 1'b1, "short_band after no beam");

    // review R6: a slot with no symbol, then a good slot
    section("review R6: a slot with no symbol, then a good slot");
    write_config(1'b0);
    reg_write_word(ADDR_SYMBOLS, case_symbols_word & ~32'h7);
    reg_write_word(ADDR_COMMIT, 32'h1);
    run_empty_slot("no symbol");
    run_case("short_band", 1'b1, 1'b1, "short_band after no symbol");

    // review R6: a symbol one RE short holds capture until the next strobe abandons it
    section("review R6: a symbol one RE short holds capture until the next strobe abandons it");
    write_config(1'b1);
    arm_expectations(WB_NONE);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b1);
    wait_ingress_line(ingress_count);
    expect_quiet(3000, "symbol one RE short");
    reg_read_word(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[6:4] !== 3'd1)
      fail($sformatf("symbol one RE short: STATUS 0x%08h, expected the slot held in capture", status));
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    begin_slot(STROBE_ABANDON, 1'b0);
    reg_read_word(ADDR_STATUS, status);
    if (done_count == done_before && status[12] !== 1'b1)
      fail($sformatf("symbol one RE short: STATUS 0x%08h after the abandoning strobe, expected the abandon flag", status));
    wait_slot_done(done_before, "slot after the abandoned one");
    check_slot("slot after the abandoned one", 1'b1, 1'b1, 1'b1, 1'b1);

    // review R2: two slots with the partition clocks gated between them
    section("review R2: two slots with the partition clocks gated between them");
    wait_cycles(500);
    run_case("short_band", 1'b1, 1'b1, "first of two gated slots");
    wait_cycles(500);
    run_case("next_slot", 1'b0, 1'b0, "second of two gated slots");

    // review R2: core reset while the partitions are gated, then a good slot
    section("review R2: core reset while the partitions are gated, then a good slot");
    wait_cycles(500);
    core_reset(core_reset_ns);
    wait_cycles(20);
    run_case("short_band", 1'b1, 1'b1, "short_band after a core reset while gated");
  endtask

  // ==========================================================================
  // Run: windows
  // ==========================================================================

  task automatic test_windows();
    watchdog_cycles = 200000;
    power_on_reset();
    // review R3: taps of consecutive windows differ in every position
    section("review R3: taps of consecutive windows differ in every position");
    run_case("taps_change", 1'b1, 1'b1, "taps_change");
    // review R4: whole words, against the overlapping last window at 819 REs
    section("review R4: whole words, against the overlapping last window at 819 REs");
    run_case("whole_words", 1'b1, 1'b1, "whole_words");
  endtask

  // ==========================================================================
  // Run: strobe
  // ==========================================================================

  task automatic test_strobe();
    logic [31:0] status;
    logic [31:0] data;
    int done_before;
    int stopped;

    watchdog_cycles = 200000;
    power_on_reset();

    // Strobe during capture abandons the slot and starts the next one
    section("Strobe during capture abandons the slot and starts the next one");
    load_case("short_band");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_ingress_line(case_last_comb_line / 2);
    stopped = ingress_lines_driven;
    stop_ingress();
    load_case("next_slot");
    arm_expectations(WB_EXACT);
    begin_slot(STROBE_ABANDON, 1'b0);
    $display("strobe: capture abandoned after %0d ingress lines", stopped);
    reg_read_word(ADDR_STATUS, status);
    if (done_count == done_before && (status[12] !== 1'b1 || status[0] !== 1'b1))
      fail($sformatf("abandon: STATUS 0x%08h in the new slot, expected active and abandoned", status));
    expect_register(ADDR_ABANDON_COUNT, 32'h1, "ABANDON_COUNT in the new slot");
    wait_slot_done(done_before, "slot after abandon");
    check_slot("slot after abandon", 1'b1, 1'b1, 1'b1, 1'b1);

    // Strobe during the cancel phase is counted and ignored
    section("Strobe during the cancel phase is counted and ignored");
    load_case("short_band");
    write_config(1'b1);
    arm_expectations(WB_EXACT);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_first_writeback(done_before);
    if (done_count != done_before)
      fail("overrun: the slot ended before the second strobe");
    send_strobe(STROBE_OVERRUN);
    reg_read_word(ADDR_SLOT_NUMBER, data);
    if (done_count == done_before && data !== 32'(model_slot_used))
      fail($sformatf("overrun: SLOT_NUMBER 0x%08h during the slot, expected %0d", data, model_slot_used));
    wait_slot_done(done_before, "slot with an overrun");
    check_slot("slot with an overrun", 1'b1, 1'b1, 1'b1, 1'b0);
    expect_quiet(QUIET_CYCLES, "after the overrun slot");

    // The ignored strobe still advanced the slot number
    section("The ignored strobe still advanced the slot number");
    arm_expectations(WB_ADDRESS);
    done_before = done_count;
    begin_slot(STROBE_IDLE, 1'b0);
    wait_slot_done(done_before, "slot after an overrun");
    check_slot("slot after an overrun", 1'b0, 1'b1, 1'b1, 1'b0);

    // A good slot
    section("A good slot");
    run_case("short_band", 1'b1, 1'b1, "short_band after strobes");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed;
    core_period_ns = period_from_plusargs();
    core_reset_ns  = MIN_RESET_NS;
    if (40.0 * core_period_ns > core_reset_ns)
      core_reset_ns = 40.0 * core_period_ns;
    if (8.0 * REG_PERIOD_NS > core_reset_ns)
      core_reset_ns = 8.0 * REG_PERIOD_NS;
    reg_reset_ns = MIN_RESET_NS;
    if (8.0 * REG_PERIOD_NS > reg_reset_ns)
      reg_reset_ns = 8.0 * REG_PERIOD_NS;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_core %0.3f ns, clk_reg %0.3f ns, seed %0d", test_name, core_period_ns, REG_PERIOD_NS, seed);

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "register":     test_register();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "beam_order":   test_beam_order();
      "damage":       test_damage();
      "short":        test_short();
      "empty":        test_empty();
      "windows":      test_windows();
      "strobe":       test_strobe();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
