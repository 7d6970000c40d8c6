// CDE engine top level

module cde_engine
  import cde_pkg::*;
#(
  parameter int ROTATORS = 1
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        in_valid,
  input  logic        in_start,
  input  logic [19:0] in_sample,
  output logic        in_accept,

  output logic        out_valid,
  output logic        out_start,
  output logic [19:0] out_sample,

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

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chain inputs, connected when the chains are stitched in layout
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_port_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_port_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */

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

  logic core_in_reset;
  logic cfg_in_reset;

  assign core_in_reset = ~core_reset_n;
  assign cfg_in_reset = ~cfg_reset_n;

  // frame control
  logic            run;
  logic            clock_enable;
  logic            idle;
  logic            enable;
  logic            start_enable;
  logic            settings_stale;
  logic            accepted_event;
  logic            refused_event;
  logic            gap_event;
  logic            frame_first;
  logic            frame_live;
  logic [WORD-1:0] frame_data;

  cde_frame_control u_frame (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .enable         (start_enable),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_sample      (in_sample),
    .in_accept      (in_accept),
    .out_first      (frame_first),
    .out_live       (frame_live),
    .out_data       (frame_data),
    .run            (run),
    .clock_enable   (clock_enable),
    .idle           (idle),
    .accepted_event (accepted_event),
    .refused_event  (refused_event),
    .gap_event      (gap_event)
  );

  // starts wait after a cfg reset until the copies follow the registers again
  assign start_enable = enable & ~settings_stale;

  // data path clock gates
  logic ct0_clk;
  logic fft_col_clk;
  logic twiddle_clk;
  logic ct1_clk;
  logic fft_row_clk;
  logic response_clk;
  logic ifft_row_clk;
  logic twiddle_conj_clk;
  logic ct2_clk;
  logic ifft_col_clk;
  logic ct3_clk;
  logic output_clk;

  cde_clock_gate u_gate_ct0 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ct0_clk)
  );

  cde_clock_gate u_gate_fft_col (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (fft_col_clk)
  );

  cde_clock_gate u_gate_twiddle (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  cde_clock_gate u_gate_ct1 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ct1_clk)
  );

  cde_clock_gate u_gate_fft_row (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (fft_row_clk)
  );

  cde_clock_gate u_gate_response (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  cde_clock_gate u_gate_ifft_row (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ifft_row_clk)
  );

  cde_clock_gate u_gate_twiddle_conj (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (twiddle_conj_clk)
  );

  cde_clock_gate u_gate_ct2 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ct2_clk)
  );

  cde_clock_gate u_gate_ifft_col (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ifft_col_clk)
  );

  cde_clock_gate u_gate_ct3 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ct3_clk)
  );

  cde_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (clock_enable),
    .hold        (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // stream between stages
  logic            ct0_first;
  logic            ct0_live;
  logic [WORD-1:0] ct0_data;
  logic            fft_col_first;
  logic            fft_col_live;
  logic [WORD-1:0] fft_col_data;
  logic            twiddle_first;
  logic            twiddle_live;
  logic [WORD-1:0] twiddle_data;
  logic            ct1_first;
  logic            ct1_live;
  logic [WORD-1:0] ct1_data;
  logic            fft_row_first;
  logic            fft_row_live;
  logic [WORD-1:0] fft_row_data;
  logic            response_first;
  logic            response_live;
  logic [WORD-1:0] response_data;
  logic            ifft_row_first;
  logic            ifft_row_live;
  logic [WORD-1:0] ifft_row_data;
  logic            twiddle_conj_first;
  logic            twiddle_conj_live;
  logic [WORD-1:0] twiddle_conj_data;
  logic            ct2_first;
  logic            ct2_live;
  logic [WORD-1:0] ct2_data;
  logic            ifft_col_first;
  logic            ifft_col_live;
  logic [WORD-1:0] ifft_col_data;
  logic            ct3_first;
  logic            ct3_live;
  logic [WORD-1:0] ct3_data;

  // configuration copies and saturation flags
  logic [11:0] overlap;
  logic [23:0] scale;
  logic [4:0]  shift;

  logic fft_col_sat;
  logic twiddle_sat;
  logic fft_row_sat;
  logic response_sat;
  logic ifft_row_sat;
  logic twiddle_conj_sat;
  logic ifft_col_sat;
  logic output_sat;

  // input corner turn
  cde_corner_turn u_ct0 (
    .clk       (ct0_clk),
    .run       (run),
    .in_first  (frame_first),
    .in_live   (frame_live),
    .in_data   (frame_data),
    .out_first (ct0_first),
    .out_live  (ct0_live),
    .out_data  (ct0_data)
  );

  // column FFT
  cde_fft64 #(
    .INVERSE  (0),
    .ROTATORS (ROTATORS)
  ) u_fft_col (
    .clk       (fft_col_clk),
    .run       (run),
    .scale     (scale[5:0]),
    .in_first  (ct0_first),
    .in_live   (ct0_live),
    .in_data   (ct0_data),
    .out_first (fft_col_first),
    .out_live  (fft_col_live),
    .out_data  (fft_col_data),
    .sat       (fft_col_sat)
  );

  // four-step twiddle
  cde_twiddle #(
    .CONJUGATE (0)
  ) u_twiddle (
    .clk       (twiddle_clk),
    .run       (run),
    .in_first  (fft_col_first),
    .in_live   (fft_col_live),
    .in_data   (fft_col_data),
    .out_first (twiddle_first),
    .out_live  (twiddle_live),
    .out_data  (twiddle_data),
    .sat       (twiddle_sat)
  );

  // transpose before the row FFT
  cde_corner_turn u_ct1 (
    .clk       (ct1_clk),
    .run       (run),
    .in_first  (twiddle_first),
    .in_live   (twiddle_live),
    .in_data   (twiddle_data),
    .out_first (ct1_first),
    .out_live  (ct1_live),
    .out_data  (ct1_data)
  );

  // row FFT
  cde_fft64 #(
    .INVERSE  (0),
    .ROTATORS (ROTATORS)
  ) u_fft_row (
    .clk       (fft_row_clk),
    .run       (run),
    .scale     (scale[11:6]),
    .in_first  (ct1_first),
    .in_live   (ct1_live),
    .in_data   (ct1_data),
    .out_first (fft_row_first),
    .out_live  (fft_row_live),
    .out_data  (fft_row_data),
    .sat       (fft_row_sat)
  );

  // dispersion response
  logic        access_request;
  logic        access_write;
  logic [11:0] access_bin;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  cde_response u_response (
    .clk            (response_clk),
    .bank_clk       (core_clk),
    .run            (run),
    .shift          (shift),
    .in_first       (fft_row_first),
    .in_live        (fft_row_live),
    .in_data        (fft_row_data),
    .out_first      (response_first),
    .out_live       (response_live),
    .out_data       (response_data),
    .sat            (response_sat),
    .access_request (access_request),
    .access_write   (access_write),
    .access_bin     (access_bin),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // row inverse FFT
  cde_fft64 #(
    .INVERSE  (1),
    .ROTATORS (ROTATORS)
  ) u_ifft_row (
    .clk       (ifft_row_clk),
    .run       (run),
    .scale     (scale[17:12]),
    .in_first  (response_first),
    .in_live   (response_live),
    .in_data   (response_data),
    .out_first (ifft_row_first),
    .out_live  (ifft_row_live),
    .out_data  (ifft_row_data),
    .sat       (ifft_row_sat)
  );

  // conjugate twiddle
  cde_twiddle #(
    .CONJUGATE (1)
  ) u_twiddle_conj (
    .clk       (twiddle_conj_clk),
    .run       (run),
    .in_first  (ifft_row_first),
    .in_live   (ifft_row_live),
    .in_data   (ifft_row_data),
    .out_first (twiddle_conj_first),
    .out_live  (twiddle_conj_live),
    .out_data  (twiddle_conj_data),
    .sat       (twiddle_conj_sat)
  );

  // transpose before the column inverse FFT
  cde_corner_turn u_ct2 (
    .clk       (ct2_clk),
    .run       (run),
    .in_first  (twiddle_conj_first),
    .in_live   (twiddle_conj_live),
    .in_data   (twiddle_conj_data),
    .out_first (ct2_first),
    .out_live  (ct2_live),
    .out_data  (ct2_data)
  );

  // column inverse FFT
  cde_fft64 #(
    .INVERSE  (1),
    .ROTATORS (ROTATORS)
  ) u_ifft_col (
    .clk       (ifft_col_clk),
    .run       (run),
    .scale     (scale[23:18]),
    .in_first  (ct2_first),
    .in_live   (ct2_live),
    .in_data   (ct2_data),
    .out_first (ifft_col_first),
    .out_live  (ifft_col_live),
    .out_data  (ifft_col_data),
    .sat       (ifft_col_sat)
  );

  // output corner turn
  cde_corner_turn u_ct3 (
    .clk       (ct3_clk),
    .run       (run),
    .in_first  (ifft_col_first),
    .in_live   (ifft_col_live),
    .in_data   (ifft_col_data),
    .out_first (ct3_first),
    .out_live  (ct3_live),
    .out_data  (ct3_data)
  );

  // output stage
  cde_output_stage u_output (
    .clk        (output_clk),
    .run        (run),
    .overlap    (overlap),
    .in_first   (ct3_first),
    .in_live    (ct3_live),
    .in_data    (ct3_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_sample (out_sample),
    .sat        (output_sat)
  );

  // configuration registers on cfg_clk
  logic        config_clock_enable;
  logic        config_clk;
  logic [11:0] overlap_setting;
  logic [23:0] scale_setting;
  logic [4:0]  shift_setting;
  logic [2:0]  sticky;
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

  cde_clock_gate u_gate_regs (
    .clk         (cfg_clk),
    .enable      (config_clock_enable),
    .hold        (cfg_in_reset),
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
  logic sat_event;

  assign sat_event = fft_col_sat | twiddle_sat | fft_row_sat | response_sat | ifft_row_sat | twiddle_conj_sat | ifft_col_sat | output_sat;

  cde_core_registers u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg_rst_n          (cfg_reset_n),
    .idle               (idle),
    .settings_stale     (settings_stale),
    .accepted_event     (accepted_event),
    .refused_event      (refused_event),
    .gap_event          (gap_event),
    .sat_event          (sat_event),
    .overlap_setting    (overlap_setting),
    .scale_setting      (scale_setting),
    .shift_setting      (shift_setting),
    .overlap            (overlap),
    .scale              (scale),
    .shift              (shift),
    .sticky             (sticky),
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

endmodule
