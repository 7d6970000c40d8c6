// AXI4-Lite master and response checker for the engine testbench
module cde_axi_master (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        checking,
  input  logic        quiet,
  output logic        awvalid,
  output logic [15:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [15:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  // status of a transfer beyond the two response bits
  localparam int TIMED_OUT = -1;
  localparam int DROPPED = -2;
  localparam int TIMEOUT_TICKS = 2000;

  int errors;
  string first_error;
  int writes_open;
  int reads_open;
  int ticks;
  realtime last_tick;
  int bready_delay;
  int rready_delay;
  bit ready_held;
  bit b_taken;
  bit r_taken;

  initial begin
    errors = 0;
    first_error = "";
    writes_open = 0;
    reads_open = 0;
    ticks = 0;
    last_tick = -1.0;
    bready_delay = 0;
    rready_delay = 0;
    ready_held = 0;
    b_taken = 0;
    r_taken = 0;
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR axi tick %0d: %s", ticks, message);
  endfunction

  // One tick is the falling core_clk edge just after a rising cfg_clk edge,
  // so every value read here is the one the next cfg_clk edge will see.
  task automatic tick();
    do
      @(negedge core_clk);
    while (!cfg_clk);
    last_tick = $realtime;
  endtask

  // Address, data and strobes carry random values on every channel whose
  // valid is low, from the tick after each handshake on, so that a slave that
  // takes them without valid, or after the handshake, writes the wrong word.
  function automatic void idle_payload();
    if (!awvalid)
      awaddr = 16'($urandom);
    if (!wvalid) begin
      wdata = $urandom;
      wstrb = 4'($urandom);
    end
    if (!arvalid)
      araddr = 16'($urandom);
  endfunction

  always @(negedge core_clk)
    if (cfg_clk)
      idle_payload();

  // Ready held high on both response channels between transfers too, or not
  task automatic hold_ready(input bit value);
    ready_held = value;
    bready = value;
    rready = value;
  endtask

  // Requests start in the current tick when the caller is at one.
  task automatic align();
    if (last_tick != $realtime)
      tick();
  endtask

  always @(negedge core_clk) begin
    if (cfg_clk) begin
      ticks++;
      if (checking && quiet) begin
        if (awready || wready || arready || bvalid || rvalid)
          fail("a channel is ready or valid while the cfg reset is applied");
        writes_open = 0;
        reads_open = 0;
      end
      if (checking && !rvalid && rdata != 0)
        fail($sformatf("rdata %h while rvalid is low", rdata));
      if (checking && bvalid && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (checking && rvalid && reads_open == 0)
        fail("rvalid with no read outstanding");
      // a response is taken once: valid is low after the edge that took it,
      // which shows when the master holds ready high
      if (checking && !quiet && b_taken && bvalid)
        fail("bvalid still high after the edge that took the write response");
      if (checking && !quiet && r_taken && rvalid)
        fail("rvalid still high after the edge that took the read response");
      b_taken = bvalid && bready;
      r_taken = rvalid && rready;
    end
  end

  // Address and data handshakes of one write; aw_delay and w_delay hold each
  // channel back by that many ticks.
  task automatic do_write_request(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int aw_delay, input int w_delay,
                               output int status);
    bit address_open;
    bit data_open;
    int waited;

    address_open = 1;
    data_open = 1;
    waited = 0;
    status = 0;
    align();
    while (address_open || data_open) begin
      awvalid = address_open && waited >= aw_delay;
      awaddr = awvalid ? address : 16'($urandom);
      wvalid = data_open && waited >= w_delay;
      wdata = wvalid ? data : $urandom;
      wstrb = wvalid ? strobe : 4'($urandom);
      if (awvalid && awready)
        address_open = 0;
      if (wvalid && wready)
        data_open = 0;
      if (!address_open && !data_open)
        writes_open++;
      tick();
      waited++;
      if (quiet) begin
        status = DROPPED;
        break;
      end
      if (waited > TIMEOUT_TICKS) begin
        fail($sformatf("write to %h not taken", address));
        status = TIMED_OUT;
        break;
      end
    end
    awvalid = 0;
    wvalid = 0;
    idle_payload();
  endtask

  task automatic do_write_response(output int status);
    int waited;
    bit seen;
    logic [1:0] first_response;

    waited = 0;
    seen = 0;
    first_response = 0;
    forever begin
      bready = ready_held || waited >= bready_delay;
      if (bvalid) begin
        if (!seen)
          first_response = bresp;
        else if (bresp != first_response)
          fail("bresp changed while bvalid waited for bready");
        seen = 1;
      end else if (seen) begin
        fail("bvalid fell before bready");
        seen = 0;
      end
      if (bvalid && bready) begin
        status = int'(bresp);
        tick();
        writes_open--;
        break;
      end
      tick();
      waited++;
      if (quiet) begin
        status = DROPPED;
        break;
      end
      if (waited > TIMEOUT_TICKS) begin
        fail("write response missing");
        status = TIMED_OUT;
        break;
      end
    end
    bready = ready_held;
  endtask

  task automatic do_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output int status);
    do_write_request(address, data, strobe, 0, 0, status);
    if (status == 0)
      do_write_response(status);
  endtask

  task automatic do_read_request(input logic [15:0] address, output int status);
    int waited;

    waited = 0;
    status = 0;
    align();
    forever begin
      arvalid = 1;
      araddr = address;
      if (arready) begin
        reads_open++;
        tick();
        break;
      end
      tick();
      waited++;
      if (quiet) begin
        status = DROPPED;
        break;
      end
      if (waited > TIMEOUT_TICKS) begin
        fail($sformatf("read of %h not taken", address));
        status = TIMED_OUT;
        break;
      end
    end
    arvalid = 0;
    idle_payload();
  endtask

  task automatic do_read_response(output logic [31:0] data, output int status);
    int waited;
    bit seen;
    logic [33:0] first_response;

    waited = 0;
    seen = 0;
    first_response = 0;
    data = 0;
    forever begin
      rready = ready_held || waited >= rready_delay;
      if (rvalid) begin
        if (!seen)
          first_response = {rresp, rdata};
        else if ({rresp, rdata} != first_response)
          fail("rdata or rresp changed while rvalid waited for rready");
        seen = 1;
      end else if (seen) begin
        fail("rvalid fell before rready");
        seen = 0;
      end
      if (rvalid && rready) begin
        data = rdata;
        status = int'(rresp);
        tick();
        reads_open--;
        break;
      end
      tick();
      waited++;
      if (quiet) begin
        status = DROPPED;
        break;
      end
      if (waited > TIMEOUT_TICKS) begin
        fail("read response missing");
        status = TIMED_OUT;
        break;
      end
    end
    rready = ready_held;
  endtask

  task automatic do_read(input logic [15:0] address, output logic [31:0] data, output int status);
    do_read_request(address, status);
    data = 0;
    if (status == 0)
      do_read_response(data, status);
  endtask

  // A write and a read presented in the same tick. The write must be served
  // first: its response may not come after the read's, and the read returns
  // the value after the write.
  task automatic do_write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [15:0] read_address,
                                output int write_status, output logic [31:0] read_data,
                                output int read_status);
    bit address_open;
    bit data_open;
    bit read_open;
    bit write_pending;
    bit write_closing;
    bit read_closing;
    bit write_done;
    bit read_done;
    int write_tick;
    int read_tick;
    int waited;

    address_open = 1;
    data_open = 1;
    read_open = 1;
    write_pending = 1;
    write_closing = 0;
    read_closing = 0;
    write_done = 0;
    read_done = 0;
    write_tick = 0;
    read_tick = 0;
    write_status = TIMED_OUT;
    read_status = TIMED_OUT;
    read_data = 0;
    waited = 0;
    align();
    while (!(write_done && read_done)) begin
      awvalid = address_open;
      awaddr = address_open ? write_address : 16'($urandom);
      wvalid = data_open;
      wdata = data_open ? data : $urandom;
      wstrb = data_open ? strobe : 4'($urandom);
      arvalid = read_open;
      araddr = read_open ? read_address : 16'($urandom);
      bready = ready_held || !address_open && !data_open && !write_done;
      rready = ready_held || !read_open && !read_done;
      if (bready && bvalid) begin
        write_status = int'(bresp);
        write_tick = waited;
        write_done = 1;
        write_closing = 1;
      end
      if (rready && rvalid) begin
        read_status = int'(rresp);
        read_data = rdata;
        read_tick = waited;
        read_done = 1;
        read_closing = 1;
      end
      if (awvalid && awready)
        address_open = 0;
      if (wvalid && wready)
        data_open = 0;
      if (!address_open && !data_open && write_pending)
        writes_open++;
      write_pending = address_open || data_open;
      if (arvalid && arready) begin
        read_open = 0;
        reads_open++;
      end
      tick();
      if (write_closing)
        writes_open--;
      if (read_closing)
        reads_open--;
      write_closing = 0;
      read_closing = 0;
      waited++;
      if (quiet || waited > TIMEOUT_TICKS) begin
        fail("write and read together did not complete");
        break;
      end
    end
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    idle_payload();
    bready = ready_held;
    rready = ready_held;
    if (write_done && read_done && write_tick > read_tick)
      fail("the read was answered before the write presented with it");
  endtask

  // A read, and a write presented once the read's address is taken
  task automatic do_read_then_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                    input logic [31:0] data, output int read_status,
                                    output logic [31:0] read_data, output int write_status);
    int status;

    read_data = 0;
    write_status = TIMED_OUT;
    do_read_request(read_address, read_status);
    if (read_status == 0) begin
      fork
        do_read_response(read_data, read_status);
        begin
          do_write_request(write_address, data, 4'hF, 0, 0, status);
          if (status == 0)
            do_write_response(status);
          write_status = status;
        end
      join
    end
  endtask

  // Transfers run one at a time in a single process, so that the tasks above
  // are expanded once and callers only queue a command and wait for it.
  typedef enum int {WRITE, READ, WRITE_REQUEST, WRITE_RESPONSE, WRITE_AND_READ, READ_THEN_WRITE}
    command_kind_t;

  typedef struct {
    command_kind_t kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    logic [15:0] read_address;
  } command_t;

  command_t commands[$];
  int issued;
  int completed;
  event issued_event;
  event completed_event;
  int result_status;
  int result_read_status;
  logic [31:0] result_data;

  initial begin
    command_t command;

    commands.delete();
    issued = 0;
    completed = 0;
    result_status = 0;
    result_read_status = 0;
    result_data = 0;
    forever begin
      while (commands.size() == 0)
        @(issued_event);
      command = commands.pop_front();
      case (command.kind)
        WRITE: do_write(command.address, command.data, command.strobe, result_status);
        READ: do_read(command.address, result_data, result_status);
        WRITE_REQUEST: do_write_request(command.address, command.data, command.strobe,
                                        command.aw_delay, command.w_delay, result_status);
        WRITE_RESPONSE: do_write_response(result_status);
        READ_THEN_WRITE: do_read_then_write(command.read_address, command.address, command.data,
                                            result_read_status, result_data, result_status);
        default: do_write_and_read(command.address, command.data, command.strobe,
                                   command.read_address, result_status, result_data,
                                   result_read_status);
      endcase
      completed++;
      ->completed_event;
    end
  end

  task automatic run(input command_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                     input logic [3:0] strobe, input int aw_delay, input int w_delay,
                     input logic [15:0] read_address);
    int ticket;

    ticket = issued;
    issued++;
    commands.push_back('{kind: kind, address: address, data: data, strobe: strobe, aw_delay: aw_delay,
                         w_delay: w_delay, read_address: read_address});
    ->issued_event;
    while (completed <= ticket)
      @(completed_event);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output int status);
    run(WRITE, address, data, strobe, 0, 0, 16'h0);
    status = result_status;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int status);
    run(READ, address, 32'h0, 4'h0, 0, 0, 16'h0);
    data = result_data;
    status = result_status;
  endtask

  // address and data handshakes alone, each channel held back by its delay
  task automatic write_request(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int aw_delay, input int w_delay,
                               output int status);
    run(WRITE_REQUEST, address, data, strobe, aw_delay, w_delay, 16'h0);
    status = result_status;
  endtask

  task automatic write_response(output int status);
    run(WRITE_RESPONSE, 16'h0, 32'h0, 4'h0, 0, 0, 16'h0);
    status = result_status;
  endtask

  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [15:0] read_address,
                                output int write_status, output logic [31:0] read_data,
                                output int read_status);
    run(WRITE_AND_READ, write_address, data, strobe, 0, 0, read_address);
    write_status = result_status;
    read_data = result_data;
    read_status = result_read_status;
  endtask

  task automatic read_then_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                 input logic [31:0] data, output int read_status,
                                 output logic [31:0] read_data, output int write_status);
    run(READ_THEN_WRITE, write_address, data, 4'hF, 0, 0, read_address);
    read_status = result_read_status;
    read_data = result_data;
    write_status = result_status;
  endtask

endmodule
