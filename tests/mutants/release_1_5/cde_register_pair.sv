// The two register units of release 1.5, their reset synchronizers and the
// register clock gate, wired as in its cde_engine, for the equivalence proofs
// of mutants 90 and 98. The overrun event and the units' saturation flags are
// inputs, and STATUS, SAT_UNITS and the metal revision field in ID are read
// back through the AXI port. The field's tie cells are the kit's models.
// The response memory takes the access bin, write flag and write data only in
// the cycles with access_request high, and the write data only with
// access_write high too, so they are seen only in those cycles.

module cde_register_pair
  import cde_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rready,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        idle,
  input  logic        accepted_event,
  input  logic        refused_event,
  input  logic        overrun_event,
  input  logic        gap_event,
  input  logic        sat_event,
  input  logic [7:0]  unit_sat,
  output logic        enable,
  output logic        settings_stale,
  output logic [11:0] overlap,
  output logic [23:0] scale,
  output logic [4:0]  shift,

  output logic        access_request,
  output logic        requested_write,
  output logic [11:0] requested_bin,
  output logic [31:0] written_data,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_port_reset_n;
  logic core_port_reset_n;

  cde_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n_in    (core_rst_n),
    .scan_mode     (scan_mode),
    .reset_n_early (core_port_reset_n),
    .reset_n_out   (core_reset_n)
  );

  cde_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .reset_n_in    (cfg_rst_n),
    .scan_mode     (scan_mode),
    .reset_n_early (cfg_port_reset_n),
    .reset_n_out   (cfg_reset_n)
  );

  // registers on cfg_clk
  logic        config_clock_enable;
  logic        config_clk;
  logic [11:0] overlap_setting;
  logic [23:0] scale_setting;
  logic [4:0]  shift_setting;
  logic [3:0]  sticky;
  logic [7:0]  sat_units;
  logic [31:0] accepted_count;
  logic [31:0] refused_count;
  logic        request_toggle;
  logic        request_clear;
  logic        request_write;
  logic [11:0] request_bin;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        access_write;
  logic [11:0] access_bin;
  logic [31:0] access_wdata;

  cde_clock_gate u_gate_regs (
    .clk         (cfg_clk),
    .enable      (config_clock_enable),
    .hold        (~cfg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  cde_registers u_regs (
    .clk                 (cfg_clk),
    .config_clk          (config_clk),
    .rst_n               (cfg_reset_n),
    .port_rst_n          (cfg_port_reset_n),
    .core_rst_n          (core_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bready        (s_axi_bready),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rready        (s_axi_rready),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .config_clock_enable (config_clock_enable),
    .enable              (enable),
    .overlap             (overlap_setting),
    .scale               (scale_setting),
    .shift               (shift_setting),
    .idle                (idle),
    .sticky              (sticky),
    .sat_units           (sat_units),
    .accepted_count      (accepted_count),
    .refused_count       (refused_count),
    .request_toggle      (request_toggle),
    .request_clear       (request_clear),
    .request_write       (request_write),
    .request_bin         (request_bin),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .reply_error         (reply_error),
    .reply_data          (reply_data)
  );

  // core-domain status and the core end of the handshake
  cde_core_registers u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg_rst_n          (cfg_reset_n),
    .idle               (idle),
    .settings_stale     (settings_stale),
    .accepted_event     (accepted_event),
    .refused_event      (refused_event),
    .overrun_event      (overrun_event),
    .gap_event          (gap_event),
    .sat_event          (sat_event),
    .unit_sat           (unit_sat),
    .overlap_setting    (overlap_setting),
    .scale_setting      (scale_setting),
    .shift_setting      (shift_setting),
    .overlap            (overlap),
    .scale              (scale),
    .shift              (shift),
    .sticky             (sticky),
    .sat_units          (sat_units),
    .accepted_count     (accepted_count),
    .refused_count      (refused_count),
    .request_toggle     (request_toggle),
    .request_clear      (request_clear),
    .request_write      (request_write),
    .request_bin        (request_bin),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_error        (reply_error),
    .reply_data         (reply_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_bin         (access_bin),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata)
  );

  // the access as the response memory takes it
  assign requested_write = access_request & access_write;
  assign requested_bin = access_request ? access_bin : 12'd0;
  assign written_data = requested_write ? access_wdata : 32'd0;

endmodule

// cfg_clk from core_clk, rising with every other core_clk edge as at the
// engine's pins, so that the proof sees only the timing that the chip has
module cde_register_pair_divided (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rready,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        idle,
  input  logic        accepted_event,
  input  logic        refused_event,
  input  logic        overrun_event,
  input  logic        gap_event,
  input  logic        sat_event,
  input  logic [7:0]  unit_sat,
  output logic        enable,
  output logic        settings_stale,
  output logic [11:0] overlap,
  output logic [23:0] scale,
  output logic [4:0]  shift,

  output logic        access_request,
  output logic        requested_write,
  output logic [11:0] requested_bin,
  output logic [31:0] written_data,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic cfg_phase;
  logic cfg_clk;

  always_ff @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  ICGx1_ASAP7_75t_R u_divider (
    .CLK  (core_clk),
    .ENA  (cfg_phase),
    .SE   (1'b0),
    .GCLK (cfg_clk)
  );

  cde_register_pair u_pair (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .*
  );

endmodule
