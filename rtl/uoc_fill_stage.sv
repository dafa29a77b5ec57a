// Clock-gated register for one fill: laddr, ppage, icidx, count, next and data.
module uoc_fill_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [361:0] d,
  output logic [361:0] q
);

  logic stage_clk;

  uoc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    q <= d;
  end

endmodule
