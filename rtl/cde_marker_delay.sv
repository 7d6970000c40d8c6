// First and live markers delayed to match a data path element

module cde_marker_delay #(
  parameter int LATENCY = 1
) (
  input  logic clk,
  input  logic run,
  input  logic in_first,
  input  logic in_live,
  output logic out_first,
  output logic out_live
);

  logic [LATENCY-1:0] first_line;
  logic [LATENCY-1:0] live_line;

  always_ff @(posedge clk) begin
    if (!run) begin
      first_line <= '0;
      live_line <= '0;
    end else begin
      first_line[0] <= in_first;
      live_line[0] <= in_live;
      for (int i = 1; i < LATENCY; i++) begin
        first_line[i] <= first_line[i-1];
        live_line[i] <= live_line[i-1];
      end
    end
  end

  assign out_first = first_line[LATENCY-1];
  assign out_live = live_line[LATENCY-1];

endmodule
