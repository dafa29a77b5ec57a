// Inclusion array: two single-port 256x32 SRAMs, even icidx in u_incl0 and odd in u_incl1.
module uoc_fill_incl (
  input  logic        clk,
  input  logic        scan_en,

  // F3 entry write, first in priority
  input  logic        f3_write,
  input  logic [8:0]  f3_icidx,
  input  logic [15:0] f3_entry,

  // snoop and eviction engine
  input  logic        engine_read,
  input  logic        engine_clear,
  input  logic [8:0]  engine_icidx,

  // F2 entry read, last in priority
  input  logic        f2_read,
  input  logic [8:0]  f2_icidx,

  output logic [15:0] rdata0,
  output logic [15:0] rdata1
);

  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr  [2];
  logic [31:0] wdata [2];
  logic [31:0] rdata [2];

  // The fill path and the engine never use one SRAM on the same edge, so the
  // address mux only follows their priority.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic f3_here;
      logic engine_here;
      logic f2_here;

      f3_here     = f3_write & (f3_icidx[0] == 1'(s));
      engine_here = (engine_read | engine_clear) & (engine_icidx[0] == 1'(s));
      f2_here     = f2_read & (f2_icidx[0] == 1'(s));

      ce[s] = f3_here | engine_here | f2_here;
      we[s] = f3_here | (engine_clear & engine_here);
      if (f3_here) begin
        addr[s] = f3_icidx[8:1];
      end else if (engine_here) begin
        addr[s] = engine_icidx[8:1];
      end else begin
        addr[s] = f2_icidx[8:1];
      end
      wdata[s] = f3_here ? {16'd0, f3_entry} : 32'd0;
    end
  end

  uoc_sram_256x32 u_incl0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wdata[0]),
    .rdata   (rdata[0])
  );

  uoc_sram_256x32 u_incl1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wdata[1]),
    .rdata   (rdata[1])
  );

  assign rdata0 = rdata[0][15:0];
  assign rdata1 = rdata[1][15:0];

endmodule
