// AXI4-Lite slave and the configuration registers on cfg_clk.
// The slave serves one transaction at a time, a write before a read when both
// wait. STATUS clears and RESPONSE accesses go to the core domain through a
// request toggle, and the slave waits for the matching acknowledge toggle.

module cde_registers
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_rst_n,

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

  output logic        config_clock_enable,
  output logic        enable,
  output logic [11:0] overlap,
  output logic [23:0] scale,
  output logic [4:0]  shift,

  input  logic        idle,
  input  logic [2:0]  sticky,
  input  logic [31:0] accepted_count,
  input  logic [31:0] refused_count,

  output logic        request_toggle,
  output logic        request_clear,
  output logic        request_write,
  output logic [11:0] request_bin,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_CONFIG_WRITE,
    STATE_WAIT_CORE,
    STATE_WRITE_RESPOND,
    STATE_READ_RESPOND
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;

  // address decode
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_overlap;
  logic is_scale;
  logic is_shift;
  logic is_accepted;
  logic is_refused;
  logic is_response;
  logic is_mapped;
  logic is_config;

  assign aligned = address[1:0] == 2'b00;
  assign is_id = address == ADDR_ID;
  assign is_ctrl = address == ADDR_CTRL;
  assign is_status = address == ADDR_STATUS;
  assign is_overlap = address == ADDR_OVERLAP;
  assign is_scale = address == ADDR_SCALE;
  assign is_shift = address == ADDR_SHIFT;
  assign is_accepted = address == ADDR_ACCEPTED;
  assign is_refused = address == ADDR_REFUSED;
  assign is_response = aligned & (address[15:14] == 2'b01);
  assign is_mapped = is_id | is_ctrl | is_status | is_overlap | is_scale | is_shift | is_accepted | is_refused | is_response;
  assign is_config = is_ctrl | is_overlap | is_scale | is_shift;

  // access rules
  logic [11:0] merged_overlap;
  logic        overlap_legal;
  logic        write_error;
  logic        read_error;

  assign merged_overlap[7:0] = strobe[0] ? data[7:0] : overlap[7:0];
  assign merged_overlap[11:8] = strobe[1] ? data[11:8] : overlap[11:8];
  assign overlap_legal = (merged_overlap >= 12'd256) & (merged_overlap <= 12'd2048);

  assign write_error = ~is_mapped
                     | is_id
                     | is_accepted
                     | is_refused
                     | (is_response & (strobe != 4'hF))
                     | ((is_overlap | is_scale | is_shift) & ~idle)
                     | (is_overlap & ~overlap_legal)
                     | (is_response & (~idle | ~core_rst_n))
                     | (is_status & ~core_rst_n);

  assign read_error = ~is_mapped | (is_response & (~idle | ~core_rst_n));

  // register read
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {21'd0, sticky, 6'd0, ~core_rst_n, idle};

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[0] = enable;
    end
    if (is_status) begin
      read_value = status_value;
    end
    if (is_overlap) begin
      read_value[11:0] = overlap;
    end
    if (is_scale) begin
      read_value[23:0] = scale;
    end
    if (is_shift) begin
      read_value[4:0] = shift;
    end
    if (is_accepted) begin
      read_value = accepted_count;
    end
    if (is_refused) begin
      read_value = refused_count;
    end
  end

  // transaction sequence
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic        rvalid_reg;
  logic [31:0] rdata_reg;
  logic        serving_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      arready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      rdata_reg <= '0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      serving_write <= 1'b0;
      config_clock_enable <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            awready_reg <= 1'b1;
            wready_reg <= 1'b1;
            serving_write <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            arready_reg <= 1'b1;
            serving_write <= 1'b0;
            state <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          awready_reg <= 1'b0;
          wready_reg <= 1'b0;
          if (write_error) begin
            bvalid_reg <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            state <= STATE_WRITE_RESPOND;
          end else if (is_config) begin
            config_clock_enable <= 1'b1;
            state <= STATE_CONFIG_WRITE;
          end else begin
            state <= STATE_WAIT_CORE;
          end
        end

        STATE_READ_ACCEPT: begin
          arready_reg <= 1'b0;
          if (read_error) begin
            rvalid_reg <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            state <= STATE_READ_RESPOND;
          end else if (is_response) begin
            state <= STATE_WAIT_CORE;
          end else begin
            rvalid_reg <= 1'b1;
            rdata_reg <= read_value;
            s_axi_rresp <= RESP_OKAY;
            state <= STATE_READ_RESPOND;
          end
        end

        STATE_CONFIG_WRITE: begin
          config_clock_enable <= 1'b0;
          bvalid_reg <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
          state <= STATE_WRITE_RESPOND;
        end

        STATE_WAIT_CORE: begin
          if (!core_rst_n) begin
            bvalid_reg <= serving_write;
            s_axi_bresp <= RESP_SLVERR;
            rvalid_reg <= ~serving_write;
            s_axi_rresp <= RESP_SLVERR;
            state <= serving_write ? STATE_WRITE_RESPOND : STATE_READ_RESPOND;
          end else if (acknowledge_toggle == request_toggle) begin
            bvalid_reg <= serving_write;
            s_axi_bresp <= reply_error ? RESP_SLVERR : RESP_OKAY;
            rvalid_reg <= ~serving_write;
            rdata_reg <= reply_error | serving_write ? 32'd0 : reply_data;
            s_axi_rresp <= reply_error ? RESP_SLVERR : RESP_OKAY;
            state <= serving_write ? STATE_WRITE_RESPOND : STATE_READ_RESPOND;
          end
        end

        STATE_WRITE_RESPOND: begin
          if (s_axi_bready) begin
            bvalid_reg <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_RESPOND: begin
          if (s_axi_rready) begin
            rvalid_reg <= 1'b0;
            rdata_reg <= '0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // captured request, held until the next transaction
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      if (s_axi_awvalid & s_axi_wvalid) begin
        address <= s_axi_awaddr;
        data <= s_axi_wdata;
        strobe <= s_axi_wstrb;
      end else if (s_axi_arvalid) begin
        address <= s_axi_araddr;
      end
    end
  end

  // request to the core domain, cleared by either reset
  logic start_request;

  assign start_request = (state == STATE_WRITE_ACCEPT & ~write_error & ~is_config)
                       | (state == STATE_READ_ACCEPT & ~read_error & is_response);

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      request_toggle <= 1'b0;
      request_clear <= 1'b0;
      request_write <= 1'b0;
    end else if (start_request) begin
      request_toggle <= ~request_toggle;
      request_clear <= is_status;
      request_write <= serving_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_request) begin
      request_bin <= address[13:2];
      request_data <= data & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    end
  end

  // configuration registers, clocked only for a write or in reset
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      overlap <= OVERLAP_DEFAULT;
      scale <= SCALE_DEFAULT;
      shift <= SHIFT_DEFAULT;
    end else if (config_clock_enable) begin
      if (is_ctrl & strobe[0]) begin
        enable <= data[0];
      end
      if (is_overlap) begin
        overlap <= merged_overlap;
      end
      if (is_scale & strobe[0]) begin
        scale[7:0] <= data[7:0];
      end
      if (is_scale & strobe[1]) begin
        scale[15:8] <= data[15:8];
      end
      if (is_scale & strobe[2]) begin
        scale[23:16] <= data[23:16];
      end
      if (is_shift & strobe[0]) begin
        shift <= data[4:0];
      end
    end
  end

  // Ready, valid and read data drop with the early copy of the cfg reset,
  // which falls with the pin, so that the slave shows no valid or ready while
  // the reset is applied and no transfer completes on the edges before the
  // registers take it. These AND gates feed only the output pins.
  assign s_axi_awready = awready_reg & port_rst_n;
  assign s_axi_wready = wready_reg & port_rst_n;
  assign s_axi_arready = arready_reg & port_rst_n;
  assign s_axi_bvalid = bvalid_reg & port_rst_n;
  assign s_axi_rvalid = rvalid_reg & port_rst_n;
  assign s_axi_rdata = rdata_reg & {32{port_rst_n}};

endmodule
