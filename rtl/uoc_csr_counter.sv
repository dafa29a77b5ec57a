// Wrapping 32-bit event counter behind its own clock gate.
module uoc_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic load;
  logic gclk;

  assign load = (|increment) | clear | ~rst_n;

  uoc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + {30'd0, increment};
    end
  end

endmodule
