// Fill path: port register with skid entry, way choice and entry read, entry write and bank write.
module uoc_fill_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [47:0]  fill_laddr,
  input  logic [39:0]  fill_ppage,
  input  logic [8:0]   fill_icidx,
  input  logic [2:0]   fill_count,
  input  logic [5:0]   fill_next,
  input  logic [255:0] fill_data,

  // KILL, FLUSH AND HOLD
  input  logic         kill_valid,
  input  logic         kill_page,
  input  logic [51:6]  kill_paddr,
  input  logic         flush_req,
  input  logic         snoop_hold,      // a line snoop at snoop_hold_icidx is open
  input  logic [8:0]   snoop_hold_icidx,
  input  logic         evict_hold,
  input  logic [8:0]   evict_hold_icidx,
  input  logic [1:0]   engine_busy,     // the engine needs this SRAM

  // INCLUSION SRAMS
  output logic         f3_write,
  output logic [8:0]   f3_icidx,
  output logic [15:0]  f3_entry,
  output logic         f2_read,
  output logic [8:0]   f2_icidx,
  input  logic [15:0]  rdata0,
  input  logic [15:0]  rdata1,

  // BANK WRITE PORT
  output logic [3:0]   bank_wr_valid,
  input  logic [3:0]   bank_wr_ready,
  output logic [5:0]   bank_wr_set,
  output logic [1:0]   bank_wr_way,
  output logic [34:0]  bank_wr_tag,
  output logic [4:0]   bank_wr_offset,
  output logic [2:0]   bank_wr_count,
  output logic [5:0]   bank_wr_next,
  output logic [39:0]  bank_wr_ppage,
  output logic [255:0] bank_wr_data
);

  // A fill is {laddr, ppage, icidx, count, next, data}.
  localparam int LADDR = 314;
  localparam int PPAGE = 274;
  localparam int ICIDX = 265;

  function automatic logic killed(input logic [39:0] ppage, input logic [5:0] line,
                                  input logic kill, input logic page, input logic [51:6] paddr);
    killed = kill & (ppage == paddr[51:12]) & (page | (line == paddr[11:6]));
  endfunction

  // REGISTERS
  logic         fill_ready_q;
  logic         port_held;        // the fill on the port was there at the last edge
  logic         port_killed;
  logic         skid_valid;
  logic         f1_valid;
  logic         f2_valid;
  logic         f3_valid;
  logic         f3_first;         // first cycle in F3, in which the entry is written
  logic         f3_forward;
  logic [15:0]  f3_forward_entry;
  logic [1:0]   f3_way;
  logic [361:0] port_fill;
  logic [361:0] skid_q;
  logic [361:0] f1_q;
  logic [361:0] f2_q;
  logic [361:0] f3_q;
  logic [361:0] f1_d;

  assign port_fill = {fill_laddr, fill_ppage, fill_icidx, fill_count, fill_next, fill_data};

  // The kill compare of a held fill reads the port's page and line as they stood at the last edge, which a
  // held fill keeps unchanged (valid/ready rule of the interface), so that the compare starts at registers
  // and not at the port: from the port, through the compare to f1_valid, the top missed setup by 108 ps.
  logic [45:0] port_line_q;       // {ppage, laddr[11:6]} of the fill on the port at the last edge

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      port_line_q <= {fill_ppage, fill_laddr[11:6]};
    end
  end

  // F3 ENTRY WRITE
  logic [15:0] f3_base;
  logic [3:0]  f3_bit;
  logic [1:0]  f3_bank;
  logic        f3_sram;

  assign f3_icidx = f3_q[ICIDX +: 9];
  assign f3_sram  = f3_icidx[0];
  assign f3_bank  = f3_q[LADDR + 5 +: 2];
  assign f3_bit   = {f3_q[LADDR + 5], f3_q[LADDR + 12], f3_way};
  assign f3_write = f3_valid & f3_first;

  always_comb begin
    if (f3_forward) begin
      f3_base = f3_forward_entry;
    end else if (f3_sram) begin
      f3_base = rdata1;
    end else begin
      f3_base = rdata0;
    end
    f3_entry = f3_base | (16'd1 << f3_bit);
  end

  // BANK WRITE
  // No write is offered in a kill cycle, so that a write never enters a
  // queue at the edge at which the queue is compared with the kill.
  logic f3_leave;
  logic f3_drop;
  logic f3_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wr_valid[b] = f3_valid & ~kill_valid & (f3_bank == 2'(b));
    end
  end

  assign f3_leave = |(bank_wr_valid & bank_wr_ready);
  assign f3_drop  = killed(f3_q[PPAGE +: 40], f3_q[LADDR + 6 +: 6], kill_valid, kill_page, kill_paddr) | flush_req;
  assign f3_free  = ~f3_valid | f3_leave | f3_drop;

  assign bank_wr_set    = f3_q[LADDR + 7 +: 6];
  assign bank_wr_way    = f3_way;
  assign bank_wr_tag    = f3_q[LADDR + 13 +: 35];
  assign bank_wr_offset = f3_q[LADDR +: 5];
  assign bank_wr_count  = f3_q[262 +: 3];
  assign bank_wr_next   = f3_q[256 +: 6];
  assign bank_wr_ppage  = f3_q[PPAGE +: 40];
  assign bank_wr_data   = f3_q[255:0];

  // F2 WAY CHOICE AND ENTRY READ
  logic       f2_drop;
  logic       f2_hold;
  logic       f2_sram;
  logic       f2_forward;
  logic       f2_advance;
  logic       f2_free;
  logic [1:0] f2_way;

  assign f2_icidx   = f2_q[ICIDX +: 9];
  assign f2_sram    = f2_icidx[0];
  assign f2_drop    = killed(f2_q[PPAGE +: 40], f2_q[LADDR + 6 +: 6], kill_valid, kill_page, kill_paddr) | flush_req;
  assign f2_hold    = (snoop_hold & snoop_hold_icidx == f2_icidx)
                    | (evict_hold & evict_hold_icidx == f2_icidx);
  assign f2_forward = f3_write & (f3_icidx == f2_icidx);

  // F2 waits for another index's F3 write to its SRAM and for the engine.
  assign f2_advance = f2_valid & ~f2_drop & f3_free & ~f2_hold & ~engine_busy[f2_sram]
                    & ~(f3_write & (f3_sram == f2_sram) & ~f2_forward);
  assign f2_read    = f2_advance & ~f2_forward;
  assign f2_free    = ~f2_valid | f2_advance | f2_drop;

  uoc_fill_rr u_rr (
    .clk     (clk),
    .reset   (reset),
    .index   ({f2_q[LADDR + 5 +: 2], f2_q[LADDR + 7 +: 6]}),
    .advance (f2_advance),
    .way     (f2_way)
  );

  // F1 AND SKID ENTRY
  logic f1_drop;
  logic f1_advance;
  logic f1_free;
  logic skid_drop;
  logic transfer;
  logic port_match;
  logic incoming;
  logic skid_load;
  logic f1_load;
  logic skid_valid_next;

  assign f1_drop    = killed(f1_q[PPAGE +: 40], f1_q[LADDR + 6 +: 6], kill_valid, kill_page, kill_paddr) | flush_req;
  assign f1_advance = f1_valid & ~f1_drop & f2_free;
  assign f1_free    = ~f1_valid | f1_advance | f1_drop;
  assign skid_drop  = killed(skid_q[PPAGE +: 40], skid_q[LADDR + 6 +: 6], kill_valid, kill_page, kill_paddr) | flush_req;

  // A fill that waited on the port through a kill of its line or page, or
  // through a flush, is taken and dropped.
  assign transfer   = fill_valid & fill_ready_q;
  assign port_match = port_held & killed(port_line_q[45:6], port_line_q[5:0], kill_valid, kill_page, kill_paddr);
  assign incoming   = transfer & ~port_killed & ~port_match & ~flush_req;

  // The data registers load on the handshake alone; only the valid bits see
  // the kill compare, which keeps it off the clock-gate enables.
  assign skid_load       = transfer & ~skid_valid & ~f1_free;
  assign f1_load         = f1_free & (skid_valid | transfer);
  assign f1_d            = skid_valid ? skid_q : port_fill;
  assign skid_valid_next = skid_valid ? (~f1_free & ~skid_drop) : (incoming & ~f1_free);

  uoc_fill_stage u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (skid_load),
    .d       (port_fill),
    .q       (skid_q)
  );

  uoc_fill_stage u_f1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (f1_load),
    .d       (f1_d),
    .q       (f1_q)
  );

  uoc_fill_stage u_f2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (f1_advance),
    .d       (f1_q),
    .q       (f2_q)
  );

  uoc_fill_stage u_f3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (f2_advance),
    .d       (f2_q),
    .q       (f3_q)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready_q <= 1'b0;
      port_held    <= 1'b0;
      port_killed  <= 1'b0;
      skid_valid   <= 1'b0;
      f1_valid     <= 1'b0;
      f2_valid     <= 1'b0;
      f3_valid     <= 1'b0;
      f3_first     <= 1'b0;
      f3_forward   <= 1'b0;
    end else begin
      fill_ready_q <= ~skid_valid_next;
      port_held    <= fill_valid & ~transfer;
      if (transfer) begin
        port_killed <= 1'b0;
      end else if (fill_valid & (port_match | flush_req)) begin
        port_killed <= 1'b1;
      end
      skid_valid <= skid_valid_next;
      if (f1_free) begin
        f1_valid <= skid_valid ? ~skid_drop : incoming;
      end
      if (f2_free) begin
        f2_valid <= f1_advance;
      end
      f3_valid   <= f2_advance | (f3_valid & ~f3_free);
      f3_first   <= f2_advance;
      f3_forward <= f2_advance & f2_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_advance) begin
      f3_way           <= f2_way;
      f3_forward_entry <= f3_entry;
    end
  end

  assign fill_ready = fill_ready_q;

endmodule
