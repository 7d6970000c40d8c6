// Multiplier by -j (or +j when CONJUGATE) where position bits 5-STAGE and 4-STAGE are both set

module cde_j_multiplier #(
  parameter bit CONJUGATE = 0,
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        run,
  input  logic        in_first,
  input  logic        in_live,
  input  logic [35:0] in_data,
  output logic        out_first,
  output logic        out_live,
  output logic [35:0] out_data,
  output logic        sat
);

  localparam int SELECT_BIT = 5 - STAGE;

  // position in the row
  logic [SELECT_BIT:0] count;
  logic [SELECT_BIT:0] position;
  logic rotate;

  assign position = in_first ? '0 : count;
  assign rotate = position[SELECT_BIT] & position[SELECT_BIT-1];

  always_ff @(posedge clk) begin
    if (!run) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // quarter turn
  logic [17:0] real_part;
  logic [17:0] imaginary_part;
  logic [17:0] negated;
  logic [17:0] turned;
  logic clamped;

  assign real_part = in_data[17:0];
  assign imaginary_part = in_data[35:18];

  if (CONJUGATE) begin : g_plus_j
    assign turned = imaginary_part;
  end else begin : g_minus_j
    assign turned = real_part;
  end

  // only -2^17 changes when negated, and goes to 2^17 - 1
  assign clamped = (turned == 18'h20000);
  assign negated = clamped ? 18'h1FFFF : 18'(-turned);

  always_ff @(posedge clk) begin
    if (!rotate) begin
      out_data <= in_data;
    end else if (CONJUGATE) begin
      out_data <= {real_part, negated};
    end else begin
      out_data <= {negated, imaginary_part};
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      sat <= 1'b0;
    end else begin
      sat <= in_live & rotate & clamped;
    end
  end

  cde_marker_delay #(
    .LATENCY(1)
  ) u_markers (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .out_first(out_first),
    .out_live(out_live)
  );

endmodule
