// ============================================================================
// rules_check.sv
// Checker of three partition rules, bound into every rsic_antenna of the RTL
// ============================================================================
//
// Used by scripts/rules_check only, beside the RTL and the top's bench; the
// bench that signoff runs does not include it. It checks three rules of the
// Calamine-RSIC Specification that no port shows:
//
// - Clock structure (section 7.2): with scan_en low, the partition's clock
//   gate passes the clock edge that follows every cycle in which the
//   partition's rst or clk_enable register is high, and no other.
// - Engine (section 3.3): the engine's input valid is 0 in every rst cycle
//   and from the end of rst until the first frame of the next pass. The
//   first frame follows pass_start, so the check ends at the first cycle in
//   which pass_start is high.
// - Register clock gates (section 7.7): a register with a synchronous reset
//   is clocked during reset, so the enable of each of the 18 register gates
//   in front of such registers is high in every rst cycle. The list follows
//   the section's table.
//
// Both registers change only at the clock's rising edge, so they are sampled
// at the falling edge, and the gated clock a quarter of a period after the
// rising edge. Checking starts at the first rst cycle, before which the
// registers hold no defined value.

`timescale 1ns/1ps

module rsic_rules_check (
  input logic clk,
  input logic clk_gated,
  input logic scan_en,
  input logic rst_q,
  input logic clk_enable_q,
  input logic pass_start,
  input logic engine_valid,
  input logic [17:0] reset_gates
);

  int unsigned checked_cycles = 0;
  int unsigned passed_edges   = 0;
  int unsigned gate_errors    = 0;
  int unsigned quiet_cycles   = 0;
  int unsigned valid_errors   = 0;
  int unsigned reset_cycles   = 0;
  int unsigned reset_errors   = 0;
  bit          started        = 1'b0;
  bit          gate_open      = 1'b0;
  bit          quiet          = 1'b0;
  realtime     last_fall      = 0.0;
  realtime     half_period    = 0.0;

  always @(negedge clk) begin
    if (started) begin
      // Engine valid after a reset
      if (quiet) begin
        quiet_cycles++;
        if (engine_valid) begin
          valid_errors++;
          if (valid_errors <= 5)
            $display("RULE-ERROR %m %0.3f ns: engine valid high between a reset and the first pass start", $realtime);
        end
      end
    end
    if (started && rst_q) begin
      reset_cycles++;
      if (reset_gates != '1) begin
        reset_errors++;
        if (reset_errors <= 5)
          $display("RULE-ERROR %m %0.3f ns: register gates closed during reset: %b", $realtime, reset_gates);
      end
    end
    if (rst_q)
      started = 1'b1;
    if (started) begin
      gate_open = rst_q || clk_enable_q || scan_en;
      if (rst_q)
        quiet = 1'b1;
      else if (pass_start)
        quiet = 1'b0;
    end
    if (last_fall > 0.0)
      half_period = ($realtime - last_fall) / 2.0;
    last_fall = $realtime;
  end

  always @(posedge clk) begin
    if (started && half_period > 0.0) begin
      #(half_period / 2.0);
      checked_cycles++;
      if (clk_gated)
        passed_edges++;
      if (clk_gated !== gate_open) begin
        gate_errors++;
        if (gate_errors <= 5)
          $display("RULE-ERROR %m %0.3f ns: gated clock %0b after a cycle with rst or clk_enable %0b",
                   $realtime, clk_gated, gate_open);
      end
    end
  end

  final
    $display("RULE-SUMMARY %m cycles %0d passed %0d gate_errors %0d quiet_cycles %0d valid_errors %0d reset_cycles %0d reset_errors %0d",
             checked_cycles, passed_edges, gate_errors, quiet_cycles, valid_errors, reset_cycles, reset_errors);

endmodule

bind rsic_antenna rsic_rules_check u_rules_check (
  .clk          (clk),
  .clk_gated    (clk_gated),
  .scan_en      (scan_en),
  .rst_q        (rst_q),
  .clk_enable_q (clk_enable_q),
  .pass_start   (pass_start),
  .engine_valid (engine_valid),
  .reset_gates  ({u_pwr_gate.enable,
                  u_transform.u_unit_gate.enable,
                  u_tap_filter.u_unit_gate.enable,
                  u_beam_power.u_pipeline_gate.enable,
                  u_beam_power.u_previous_gate.enable,
                  u_beam_power.u_sum_gate.enable,
                  u_reconstruct.u_pipeline_gate.enable,
                  u_capture.g_word[0].u_gate.enable,
                  u_capture.g_word[1].u_gate.enable,
                  u_capture.g_word[2].u_gate.enable,
                  u_capture.g_word[3].u_gate.enable,
                  u_pass_control.u_prefetch_position_gate.enable,
                  u_pass_control.u_inverse_timer_gate.enable,
                  u_pass_control.u_forward_timer_gate.enable,
                  u_pass_control.u_pass_timer_gate.enable,
                  u_pass_control.u_handoff_timer_gate.enable,
                  u_pass_control.u_max_pass_gate.enable,
                  u_pass_control.u_max_handoff_gate.enable})
);

// Run-time model of the kit's clock gate, with the function of the kit's
// Verilog model (ENA or SE latched while CLK is low, the latch's output ANDed
// with CLK) and without its timing section.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic latched;
  always_latch
    if (!CLK)
      latched = ENA || SE;
  assign GCLK = CLK && latched;
endmodule
