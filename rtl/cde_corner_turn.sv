// Transposes each 64 x 64 frame in two single-port banks, one frame per 4,096
// cycles. Sample (r, c) is kept in bank (r + c) mod 2 at word (64r + c) >> 1.
// Every cycle one bank reads the frame being played out while the other takes
// the incoming sample at the address that was read 64 cycles earlier, so a frame
// is written in the order the previous one was read and the order alternates
// between rows and columns from frame to frame.

module cde_corner_turn (
  input logic clk,
  input logic run,
  input logic in_first,
  input logic in_live,
  input logic [35:0] in_data,
  output logic out_first,
  output logic out_live,
  output logic [35:0] out_data
);

  localparam int LEAD = 64;
  localparam logic [11:0] LEAD_INDEX = 12'(LEAD);
  localparam logic [11:0] LAST_WRAP = 12'(4096 - LEAD);

  // stream capture
  logic capture_first;
  logic capture_live;
  logic [35:0] capture_data;

  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      capture_first <= 1'b0;
      capture_live <= 1'b0;
    end
    else begin
      capture_first <= in_first;
      capture_live <= in_live;
    end
  end

  // frame position and order
  logic started;
  logic [11:0] next_index;
  logic column_order;
  logic previous_written;

  logic active;
  logic [11:0] write_index;
  logic write_column;
  logic previous_valid;

  always_comb begin
    active = started || capture_first;
    write_index = capture_first ? 12'd0 : next_index;
    write_column = capture_first ? (started && !column_order) : column_order;
    previous_valid = capture_first ? started : previous_written;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      started <= 1'b0;
      next_index <= 12'd0;
      column_order <= 1'b0;
      previous_written <= 1'b0;
    end
    else begin
      started <= active;
      next_index <= write_index + 12'd1;
      column_order <= write_column;
      previous_written <= previous_valid;
    end
  end

  // frames follow each other every 4,096 cycles (checked while run is known
  // to be high: in four-state simulation it is unknown until the reset
  // synchronizer has flushed after power-up)
  frame_period: assert property (@(posedge clk) !(run === 1'b1 && capture_first && started && next_index != 12'd0));

  // read position, LEAD samples ahead of the write
  logic [11:0] read_index;
  logic read_wraps;
  logic read_column;
  logic read_valid;

  always_comb begin
    read_index = write_index + LEAD_INDEX;
    read_wraps = write_index >= LAST_WRAP;
    read_column = write_column ^ read_wraps;
    read_valid = active && (previous_valid || read_wraps);
  end

  // bank and word of both accesses
  logic [5:0] write_row;
  logic [5:0] write_col;
  logic [5:0] read_row;
  logic [5:0] read_col;
  logic write_bank;
  logic read_bank;
  logic [10:0] write_word;
  logic [10:0] read_word;

  always_comb begin
    write_row = write_column ? write_index[5:0] : write_index[11:6];
    write_col = write_column ? write_index[11:6] : write_index[5:0];
    read_row = read_column ? read_index[5:0] : read_index[11:6];
    read_col = read_column ? read_index[11:6] : read_index[5:0];
    write_bank = write_row[0] ^ write_col[0];
    read_bank = read_row[0] ^ read_col[0];
    write_word = {write_row, write_col[5:1]};
    read_word = {read_row, read_col[5:1]};
  end

  // one access per bank and cycle, while run is known to be high
  one_access_per_bank: assert property (@(posedge clk) !(run === 1'b1 && active && read_valid && read_bank == write_bank));

  // bank control flops
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [10:0] bank0_address;
  logic [10:0] bank1_address;
  logic [36:0] bank0_write_data;
  logic [36:0] bank1_write_data;

  always_ff @(posedge clk) begin
    if (!run) begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
    end
    else begin
      bank_enable[0] <= active && (!write_bank || read_valid);
      bank_enable[1] <= active && (write_bank || read_valid);
      bank_write[0] <= active && !write_bank;
      bank_write[1] <= active && write_bank;
    end
  end

  always_ff @(posedge clk) begin
    bank0_address <= write_bank ? read_word : write_word;
    bank1_address <= write_bank ? write_word : read_word;
    bank0_write_data <= {capture_live, capture_data};
    bank1_write_data <= {capture_live, capture_data};
  end

  // banks
  // Bits [37:36] are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] bank0_read_data;
  logic [38:0] bank1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cde_sram_2048x39 u_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank0_address),
    .write_data({bank0_write_data[36], 2'b00, bank0_write_data[35:0]}),
    .read_data(bank0_read_data)
  );

  cde_sram_2048x39 u_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank1_address),
    .write_data({bank1_write_data[36], 2'b00, bank1_write_data[35:0]}),
    .read_data(bank1_read_data)
  );

  // read markers, aligned with the read registers
  logic [2:0] read_first_pipe;
  logic [2:0] read_valid_pipe;
  logic [2:0] read_bank_pipe;

  always_ff @(posedge clk) begin
    if (!run) begin
      read_first_pipe <= 3'b000;
      read_valid_pipe <= 3'b000;
      read_bank_pipe <= 3'b000;
    end
    else begin
      read_first_pipe <= {read_first_pipe[1:0], read_valid && read_index == 12'd0};
      read_valid_pipe <= {read_valid_pipe[1:0], read_valid};
      read_bank_pipe <= {read_bank_pipe[1:0], read_bank};
    end
  end

  // read registers beside the macros
  logic [36:0] bank0_read_register;
  logic [36:0] bank1_read_register;

  always_ff @(posedge clk) begin
    bank0_read_register <= {bank0_read_data[38], bank0_read_data[35:0]};
    bank1_read_register <= {bank1_read_data[38], bank1_read_data[35:0]};
  end

  // bank select and output
  logic [36:0] selected;

  always_comb begin
    selected = read_bank_pipe[2] ? bank1_read_register : bank0_read_register;
  end

  always_ff @(posedge clk) begin
    out_data <= selected[35:0];
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      out_first <= 1'b0;
      out_live <= 1'b0;
    end
    else begin
      out_first <= read_first_pipe[2];
      out_live <= read_valid_pipe[2] && selected[36];
    end
  end

endmodule
