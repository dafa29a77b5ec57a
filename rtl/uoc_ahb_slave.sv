// AHB-Lite slave in the hclk domain and the hclk side of the register handshake.
module uoc_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [2:0]  write_data,     // CTRL holds the only writable bits
  input  logic        acknowledge,    // from clk, not synchronized
  input  logic [31:0] read_data,      // held while acknowledge is up
  input  logic        ready           // from clk, not synchronized
);

  // SYNCHRONIZERS
  // Neither takes ahb_hresetn, so an acknowledge left up by an access cut short is still seen afterwards.
  logic acknowledge_sync;
  logic ready_sync;

  uoc_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  uoc_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_sync)
  );

  // TRANSFER CONTROL
  logic       transfer;
  logic       pending;        // data phase waiting on the clk domain
  logic       error_first;    // first cycle of an ERROR response
  logic       complete;
  logic       abort;
  logic       raise;
  logic [2:0] settle;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign complete = pending & request & acknowledge_sync;
  assign abort    = pending & ~ready_sync & ~complete;
  assign raise    = pending & ~request & ~acknowledge_sync & ready_sync & (settle == 3'd0);

  // Address phase, hclk side only
  logic [9:0] phase_address;
  logic       phase_write;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_address <= ahb_haddr[11:2];
      phase_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      pending       <= 1'b0;
      error_first   <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (transfer) begin
      pending       <= ready_sync;
      error_first   <= ~ready_sync;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= ~ready_sync;
    end else if (error_first) begin
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (complete) begin
      pending       <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (abort) begin
      pending       <= 1'b0;
      error_first   <= 1'b1;
      request       <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (raise) begin
      // The clk side samples the address and write data as it serves, and a request cut short by ahb_hresetn
      // can still be served after the reset, so these copies change only here, as a request rises.
      request       <= 1'b1;
      address       <= phase_address;
      write         <= phase_write;
      write_data    <= ahb_hwdata[2:0];
    end else if (!pending) begin
      ahb_hresp     <= 1'b0;
    end
  end

  // A request cut short by a reset or an abort may still be served and acknowledged late.
  // Keep request low for seven cycles after either, so that a late serve is over and a late acknowledge is seen
  // and waited out before the next request.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || abort) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (complete && !write) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
