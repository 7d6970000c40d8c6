// The logic that the SAT_UNITS patch adds to release 1.0, as a block of its
// own, for the size of the patch (make eco-patch-size). Each output is one
// term that the patch adds to a 1.0 expression.

module cde_sat_units_alone
  import cde_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  unit_sat,
  input  logic        execute,
  input  logic        request_clear,
  input  logic [11:0] request_bin,
  input  logic [7:0]  access_wdata,
  input  logic [15:0] address,
  input  logic        is_status,
  output logic [7:0]  sat_units,
  output logic        status_clear_enable,
  output logic        is_sat_units,
  output logic        sat_units_write_error,
  output logic        clear_request,
  output logic [7:0]  read_term
);

  // core domain
  logic       units_clear;
  logic [7:0] units_clear_mask;

  assign status_clear_enable = execute & request_clear & ~request_bin[3];
  assign units_clear_mask = units_clear ? access_wdata : 8'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sat_units <= '0;
      units_clear <= 1'b0;
    end else begin
      sat_units <= (sat_units & ~units_clear_mask) | unit_sat;
      units_clear <= execute & request_clear & request_bin[3];
    end
  end

  // cfg domain
  assign is_sat_units = address == ADDR_SAT_UNITS;
  assign sat_units_write_error = is_sat_units & ~core_rst_n;
  assign clear_request = is_status | is_sat_units;
  assign read_term = is_sat_units ? sat_units : 8'd0;

endmodule
