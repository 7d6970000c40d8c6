// Core-domain status, counters, configuration copies and the core end of the
// register handshake. A request from the cfg domain acts once, when its toggle
// differs from our acknowledge toggle. A RESPONSE access runs only while the
// engine is idle, through the response memory's access port.

module cde_core_registers
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        idle,
  output logic        settings_stale,
  input  logic        accepted_event,
  input  logic        refused_event,
  input  logic        gap_event,
  input  logic        sat_event,

  input  logic [11:0] overlap_setting,
  input  logic [23:0] scale_setting,
  input  logic [4:0]  shift_setting,
  output logic [11:0] overlap,
  output logic [23:0] scale,
  output logic [4:0]  shift,

  output logic [2:0]  sticky,
  output logic [31:0] accepted_count,
  output logic [31:0] refused_count,

  input  logic        request_toggle,
  input  logic        request_clear,
  input  logic        request_write,
  input  logic [11:0] request_bin,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        reply_error,
  output logic [31:0] reply_data,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_bin,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // configuration copies, frozen while a block is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap <= OVERLAP_DEFAULT;
      scale <= SCALE_DEFAULT;
      shift <= SHIFT_DEFAULT;
    end else if (idle) begin
      overlap <= overlap_setting;
      scale <= scale_setting;
      shift <= shift_setting;
    end
  end

  // After a cfg reset the registers hold their reset values, while blocks in
  // flight keep the copies they were accepted with. Block-starts are refused
  // until the engine has been idle once, which loads the copies from the
  // registers again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_stale <= 1'b0;
    end else if (!cfg_rst_n) begin
      settings_stale <= 1'b1;
    end else if (idle) begin
      settings_stale <= 1'b0;
    end
  end

  // request decode
  logic access_busy;
  logic reading;
  logic pending;
  logic execute;
  logic [2:0] clear_mask;

  assign pending = (request_toggle != acknowledge_toggle) & cfg_rst_n;
  assign execute = pending & ~access_busy;
  assign clear_mask = execute & request_clear ? request_data[10:8] : 3'd0;

  // sticky bits: an event wins over a clear in the same cycle
  logic [2:0] events;

  assign events = {refused_event, gap_event, sat_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      accepted_count <= '0;
      refused_count <= '0;
    end else begin
      sticky <= (sticky & ~clear_mask) | events;
      accepted_count <= accepted_count + 32'(accepted_event);
      refused_count <= refused_count + 32'(refused_event);
    end
  end

  // handshake and response memory access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      reply_error <= 1'b0;
      access_busy <= 1'b0;
      reading <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_request <= 1'b0;

      if (access_busy) begin
        if (access_done) begin
          access_busy <= 1'b0;
          reading <= 1'b0;
        end
      end else if (execute) begin
        if (request_clear) begin
          reply_error <= 1'b0;
        end else if (!idle) begin
          reply_error <= 1'b1;
        end else begin
          reply_error <= 1'b0;
          access_request <= 1'b1;
          access_write <= request_write;
          access_busy <= 1'b1;
          reading <= ~request_write;
        end
      end

      // A write is committed when it is issued and a read when its data is
      // back. A core reset in the one cycle between a write's issue and the
      // cfg edge that sees its acknowledge still ends it with SLVERR.
      if (!cfg_rst_n) begin
        acknowledge_toggle <= 1'b0;
        reading <= 1'b0;
      end else if (execute & (request_clear | ~idle | request_write)) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end else if (access_busy & access_done & reading) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_bin <= request_bin;
      access_wdata <= request_data;
    end
    if (access_done) begin
      reply_data <= access_rdata;
    end
  end

endmodule
