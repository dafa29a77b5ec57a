// Fill-and-coherence partition: fill path, inclusion array and snoop and eviction engine.
module uoc_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [47:0]  fill_laddr,
  input  logic [39:0]  fill_ppage,
  input  logic [8:0]   fill_icidx,
  input  logic [2:0]   fill_count,
  input  logic [5:0]   fill_next,
  input  logic [255:0] fill_data,

  // SNOOP AND EVICTION
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic         snoop_page,
  input  logic [51:6]  snoop_paddr,
  input  logic [8:0]   snoop_icidx,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [51:6]  evict_paddr,
  input  logic [8:0]   evict_icidx,

  // CONTROL REGISTER
  input  logic         flush_req,

  // BANKS
  output logic [3:0]   bank_wr_valid,
  input  logic [3:0]   bank_wr_ready,
  output logic [5:0]   bank_wr_set,
  output logic [1:0]   bank_wr_way,
  output logic [34:0]  bank_wr_tag,
  output logic [4:0]   bank_wr_offset,
  output logic [2:0]   bank_wr_count,
  output logic [5:0]   bank_wr_next,
  output logic [39:0]  bank_wr_ppage,
  output logic [255:0] bank_wr_data,
  output logic [3:0]   bank_kill_valid,
  output logic         bank_kill_page,
  output logic [44:0]  bank_kill_paddr,   // paddr[51:7]
  output logic         bank_flush,
  output logic [3:0]   bank_inv_valid,
  output logic [4:0]   bank_inv_index,
  output logic [15:0]  bank_inv_mask,
  input  logic [3:0]   bank_walk_done,
  output logic         walk_busy
);

  // RESET
  logic rst_local_n;
  logic reset;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  assign reset = ~rst_local_n;

  // FLUSH
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_flush <= 1'b0;
    end else begin
      bank_flush <= flush_req;
    end
  end

  // FILL PATH
  logic        kill_valid;
  logic        kill_page;
  logic [51:6] kill_paddr;
  logic        snoop_hold;
  logic [8:0]  snoop_hold_icidx;
  logic        evict_hold;
  logic [8:0]  evict_hold_icidx;
  logic [1:0]  engine_busy;
  logic        f3_write;
  logic [8:0]  f3_icidx;
  logic [15:0] f3_entry;
  logic        f2_read;
  logic [8:0]  f2_icidx;
  logic [15:0] rdata0;
  logic [15:0] rdata1;

  uoc_fill_path u_path (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_laddr       (fill_laddr),
    .fill_ppage       (fill_ppage),
    .fill_icidx       (fill_icidx),
    .fill_count       (fill_count),
    .fill_next        (fill_next),
    .fill_data        (fill_data),
    .kill_valid       (kill_valid),
    .kill_page        (kill_page),
    .kill_paddr       (kill_paddr),
    .flush_req        (flush_req & ~reset),
    .snoop_hold       (snoop_hold),
    .snoop_hold_icidx (snoop_hold_icidx),
    .evict_hold       (evict_hold),
    .evict_hold_icidx (evict_hold_icidx),
    .engine_busy      (engine_busy),
    .f3_write         (f3_write),
    .f3_icidx         (f3_icidx),
    .f3_entry         (f3_entry),
    .f2_read          (f2_read),
    .f2_icidx         (f2_icidx),
    .rdata0           (rdata0),
    .rdata1           (rdata1),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_ready    (bank_wr_ready),
    .bank_wr_set      (bank_wr_set),
    .bank_wr_way      (bank_wr_way),
    .bank_wr_tag      (bank_wr_tag),
    .bank_wr_offset   (bank_wr_offset),
    .bank_wr_count    (bank_wr_count),
    .bank_wr_next     (bank_wr_next),
    .bank_wr_ppage    (bank_wr_ppage),
    .bank_wr_data     (bank_wr_data)
  );

  // SNOOP AND EVICTION ENGINE
  logic       engine_read;
  logic       engine_clear;
  logic [8:0] engine_icidx;

  uoc_fill_engine u_engine (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready),
    .snoop_page       (snoop_page),
    .snoop_paddr      (snoop_paddr),
    .snoop_icidx      (snoop_icidx),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_paddr      (evict_paddr),
    .evict_icidx      (evict_icidx),
    .kill_valid       (kill_valid),
    .kill_page        (kill_page),
    .kill_paddr       (kill_paddr),
    .snoop_hold       (snoop_hold),
    .snoop_hold_icidx (snoop_hold_icidx),
    .evict_hold       (evict_hold),
    .evict_hold_icidx (evict_hold_icidx),
    .engine_busy      (engine_busy),
    .f3_write         (f3_write),
    .f3_sram          (f3_icidx[0]),
    .engine_read      (engine_read),
    .engine_clear     (engine_clear),
    .engine_icidx     (engine_icidx),
    .rdata0           (rdata0),
    .rdata1           (rdata1),
    .bank_kill_valid  (bank_kill_valid),
    .bank_kill_page   (bank_kill_page),
    .bank_kill_paddr  (bank_kill_paddr),
    .bank_inv_valid   (bank_inv_valid),
    .bank_inv_index   (bank_inv_index),
    .bank_inv_mask    (bank_inv_mask),
    .bank_walk_done   (bank_walk_done),
    .walk_busy        (walk_busy)
  );

  // INCLUSION ARRAY
  uoc_fill_incl u_incl (
    .clk          (clk),
    .scan_en      (scan_en),
    .f3_write     (f3_write),
    .f3_icidx     (f3_icidx),
    .f3_entry     (f3_entry),
    .engine_read  (engine_read),
    .engine_clear (engine_clear),
    .engine_icidx (engine_icidx),
    .f2_read      (f2_read),
    .f2_icidx     (f2_icidx),
    .rdata0       (rdata0),
    .rdata1       (rdata1)
  );

  // SCAN
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
