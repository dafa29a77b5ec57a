// Klamath-UOC micro-op cache top: lookup pipeline, crossbar, registers and the bank and fill partitions.
module klamath_uoc (
  // LOOKUP
  input  logic         lookup0_valid,
  input  logic [47:0]  lookup0_laddr,
  input  logic [39:0]  lookup0_ppage,
  input  logic         lookup1_valid,
  input  logic [47:0]  lookup1_laddr,
  input  logic [39:0]  lookup1_ppage,

  // RETURN
  output logic         uop0_valid,
  output logic         uop0_hit,
  output logic         uop0_conflict,
  output logic [2:0]   uop0_count,
  output logic [5:0]   uop0_next,
  output logic [255:0] uop0_data,
  output logic         uop1_valid,
  output logic         uop1_hit,
  output logic         uop1_conflict,
  output logic [2:0]   uop1_count,
  output logic [5:0]   uop1_next,
  output logic [255:0] uop1_data,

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

  // AHB-LITE
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET TREE
  logic [3:0] bank_rst_n;
  logic       fill_rst_n;
  logic       top_rst_n;

  uoc_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bank_rst_n (bank_rst_n),
    .fill_rst_n (fill_rst_n),
    .top_rst_n  (top_rst_n)
  );

  // LOOKUP STAGE
  logic         enable;
  logic [3:0]   req_valid;
  logic [23:0]  req_set;
  logic [139:0] req_tag;
  logic [19:0]  req_offset;
  logic [159:0] req_ppage;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_sent;
  logic         slot1_conflict;
  logic [3:0]   slot_bank;

  uoc_top_lookup u_lookup (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .lookup0_valid  (lookup0_valid),
    .lookup0_laddr  (lookup0_laddr),
    .lookup0_ppage  (lookup0_ppage),
    .lookup1_valid  (lookup1_valid),
    .lookup1_laddr  (lookup1_laddr),
    .lookup1_ppage  (lookup1_ppage),
    .req_valid      (req_valid),
    .req_set        (req_set),
    .req_tag        (req_tag),
    .req_offset     (req_offset),
    .req_ppage      (req_ppage),
    .slot_valid     (slot_valid),
    .slot_sent      (slot_sent),
    .slot1_conflict (slot1_conflict),
    .slot_bank      (slot_bank)
  );

  // FILL PARTITION
  logic [3:0]   bank_wr_valid;
  logic [3:0]   bank_wr_ready;
  logic [5:0]   bank_wr_set;
  logic [1:0]   bank_wr_way;
  logic [34:0]  bank_wr_tag;
  logic [4:0]   bank_wr_offset;
  logic [2:0]   bank_wr_count;
  logic [5:0]   bank_wr_next;
  logic [39:0]  bank_wr_ppage;
  logic [255:0] bank_wr_data;
  logic [3:0]   bank_kill_valid;
  logic         bank_kill_page;
  logic [44:0]  bank_kill_paddr;
  logic         bank_flush;
  logic [3:0]   bank_inv_valid;
  logic [4:0]   bank_inv_index;
  logic [15:0]  bank_inv_mask;
  logic [3:0]   bank_walk_done;
  logic         walk_busy;
  logic         flush_req;

  uoc_fill u_fill (
    .clk             (clk),
    .rst_n           (fill_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_laddr      (fill_laddr),
    .fill_ppage      (fill_ppage),
    .fill_icidx      (fill_icidx),
    .fill_count      (fill_count),
    .fill_next       (fill_next),
    .fill_data       (fill_data),
    .snoop_valid     (snoop_valid),
    .snoop_ready     (snoop_ready),
    .snoop_page      (snoop_page),
    .snoop_paddr     (snoop_paddr),
    .snoop_icidx     (snoop_icidx),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_paddr     (evict_paddr),
    .evict_icidx     (evict_icidx),
    .flush_req       (flush_req),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_ready   (bank_wr_ready),
    .bank_wr_set     (bank_wr_set),
    .bank_wr_way     (bank_wr_way),
    .bank_wr_tag     (bank_wr_tag),
    .bank_wr_offset  (bank_wr_offset),
    .bank_wr_count   (bank_wr_count),
    .bank_wr_next    (bank_wr_next),
    .bank_wr_ppage   (bank_wr_ppage),
    .bank_wr_data    (bank_wr_data),
    .bank_kill_valid (bank_kill_valid),
    .bank_kill_page  (bank_kill_page),
    .bank_kill_paddr (bank_kill_paddr),
    .bank_flush      (bank_flush),
    .bank_inv_valid  (bank_inv_valid),
    .bank_inv_index  (bank_inv_index),
    .bank_inv_mask   (bank_inv_mask),
    .bank_walk_done  (bank_walk_done),
    .walk_busy       (walk_busy)
  );

  // BANK PARTITIONS
  logic [3:0]    res_valid;
  logic [3:0]    res_hit;
  logic [3:0]    res_forced;
  logic [11:0]   res_count;
  logic [23:0]   res_next;
  logic [1023:0] res_data;

  uoc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (req_valid[0]),
    .req_set    (req_set[5:0]),
    .req_tag    (req_tag[34:0]),
    .req_offset (req_offset[4:0]),
    .req_ppage  (req_ppage[39:0]),
    .res_valid  (res_valid[0]),
    .res_hit    (res_hit[0]),
    .res_forced (res_forced[0]),
    .res_count  (res_count[2:0]),
    .res_next   (res_next[5:0]),
    .res_data   (res_data[255:0]),
    .wr_valid   (bank_wr_valid[0]),
    .wr_ready   (bank_wr_ready[0]),
    .wr_set     (bank_wr_set),
    .wr_way     (bank_wr_way),
    .wr_tag     (bank_wr_tag),
    .wr_offset  (bank_wr_offset),
    .wr_count   (bank_wr_count),
    .wr_next    (bank_wr_next),
    .wr_ppage   (bank_wr_ppage),
    .wr_data    (bank_wr_data),
    .kill_valid (bank_kill_valid[0]),
    .kill_page  (bank_kill_page),
    .kill_paddr (bank_kill_paddr),
    .flush      (bank_flush),
    .inv_valid  (bank_inv_valid[0]),
    .inv_index  (bank_inv_index),
    .inv_mask   (bank_inv_mask[7:0]),
    .walk_done  (bank_walk_done[0])
  );

  uoc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (req_valid[1]),
    .req_set    (req_set[11:6]),
    .req_tag    (req_tag[69:35]),
    .req_offset (req_offset[9:5]),
    .req_ppage  (req_ppage[79:40]),
    .res_valid  (res_valid[1]),
    .res_hit    (res_hit[1]),
    .res_forced (res_forced[1]),
    .res_count  (res_count[5:3]),
    .res_next   (res_next[11:6]),
    .res_data   (res_data[511:256]),
    .wr_valid   (bank_wr_valid[1]),
    .wr_ready   (bank_wr_ready[1]),
    .wr_set     (bank_wr_set),
    .wr_way     (bank_wr_way),
    .wr_tag     (bank_wr_tag),
    .wr_offset  (bank_wr_offset),
    .wr_count   (bank_wr_count),
    .wr_next    (bank_wr_next),
    .wr_ppage   (bank_wr_ppage),
    .wr_data    (bank_wr_data),
    .kill_valid (bank_kill_valid[1]),
    .kill_page  (bank_kill_page),
    .kill_paddr (bank_kill_paddr),
    .flush      (bank_flush),
    .inv_valid  (bank_inv_valid[1]),
    .inv_index  (bank_inv_index),
    .inv_mask   (bank_inv_mask[15:8]),
    .walk_done  (bank_walk_done[1])
  );

  uoc_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (req_valid[2]),
    .req_set    (req_set[17:12]),
    .req_tag    (req_tag[104:70]),
    .req_offset (req_offset[14:10]),
    .req_ppage  (req_ppage[119:80]),
    .res_valid  (res_valid[2]),
    .res_hit    (res_hit[2]),
    .res_forced (res_forced[2]),
    .res_count  (res_count[8:6]),
    .res_next   (res_next[17:12]),
    .res_data   (res_data[767:512]),
    .wr_valid   (bank_wr_valid[2]),
    .wr_ready   (bank_wr_ready[2]),
    .wr_set     (bank_wr_set),
    .wr_way     (bank_wr_way),
    .wr_tag     (bank_wr_tag),
    .wr_offset  (bank_wr_offset),
    .wr_count   (bank_wr_count),
    .wr_next    (bank_wr_next),
    .wr_ppage   (bank_wr_ppage),
    .wr_data    (bank_wr_data),
    .kill_valid (bank_kill_valid[2]),
    .kill_page  (bank_kill_page),
    .kill_paddr (bank_kill_paddr),
    .flush      (bank_flush),
    .inv_valid  (bank_inv_valid[2]),
    .inv_index  (bank_inv_index),
    .inv_mask   (bank_inv_mask[7:0]),
    .walk_done  (bank_walk_done[2])
  );

  uoc_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (req_valid[3]),
    .req_set    (req_set[23:18]),
    .req_tag    (req_tag[139:105]),
    .req_offset (req_offset[19:15]),
    .req_ppage  (req_ppage[159:120]),
    .res_valid  (res_valid[3]),
    .res_hit    (res_hit[3]),
    .res_forced (res_forced[3]),
    .res_count  (res_count[11:9]),
    .res_next   (res_next[23:18]),
    .res_data   (res_data[1023:768]),
    .wr_valid   (bank_wr_valid[3]),
    .wr_ready   (bank_wr_ready[3]),
    .wr_set     (bank_wr_set),
    .wr_way     (bank_wr_way),
    .wr_tag     (bank_wr_tag),
    .wr_offset  (bank_wr_offset),
    .wr_count   (bank_wr_count),
    .wr_next    (bank_wr_next),
    .wr_ppage   (bank_wr_ppage),
    .wr_data    (bank_wr_data),
    .kill_valid (bank_kill_valid[3]),
    .kill_page  (bank_kill_page),
    .kill_paddr (bank_kill_paddr),
    .flush      (bank_flush),
    .inv_valid  (bank_inv_valid[3]),
    .inv_index  (bank_inv_index),
    .inv_mask   (bank_inv_mask[15:8]),
    .walk_done  (bank_walk_done[3])
  );

  // RETURN STAGE
  logic uop0_forced;
  logic uop1_forced;

  uoc_top_return u_return0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid[0]),
    .slot_sent     (slot_sent[0]),
    .slot_conflict (1'b0),
    .slot_bank     (slot_bank[1:0]),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_forced    (res_forced),
    .res_count     (res_count),
    .res_next      (res_next),
    .res_data      (res_data),
    .uop_valid     (uop0_valid),
    .uop_hit       (uop0_hit),
    .uop_conflict  (uop0_conflict),
    .uop_count     (uop0_count),
    .uop_next      (uop0_next),
    .uop_data      (uop0_data),
    .uop_forced    (uop0_forced)
  );

  uoc_top_return u_return1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid[1]),
    .slot_sent     (slot_sent[1]),
    .slot_conflict (slot1_conflict),
    .slot_bank     (slot_bank[3:2]),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_forced    (res_forced),
    .res_count     (res_count),
    .res_next      (res_next),
    .res_data      (res_data),
    .uop_valid     (uop1_valid),
    .uop_hit       (uop1_hit),
    .uop_conflict  (uop1_conflict),
    .uop_count     (uop1_count),
    .uop_next      (uop1_next),
    .uop_data      (uop1_data),
    .uop_forced    (uop1_forced)
  );

  // AHB-LITE SLAVE
  logic        csr_request;
  logic [9:0]  csr_address;
  logic        csr_write;
  logic [2:0]  csr_write_data;
  logic        csr_acknowledge;
  logic [31:0] csr_read_data;
  logic        csr_ready;

  uoc_ahb_slave u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (csr_request),
    .address       (csr_address),
    .write         (csr_write),
    .write_data    (csr_write_data),
    .acknowledge   (csr_acknowledge),
    .read_data     (csr_read_data),
    .ready         (csr_ready)
  );

  // REGISTERS AND COUNTERS
  uoc_csr u_csr (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .request         (csr_request),
    .address         (csr_address),
    .write           (csr_write),
    .write_data      (csr_write_data),
    .acknowledge     (csr_acknowledge),
    .read_data       (csr_read_data),
    .ready           (csr_ready),
    .enable          (enable),
    .flush_req       (flush_req),
    .walk_busy       (walk_busy),
    .return_valid    ({uop1_valid, uop0_valid}),
    .return_hit      ({uop1_hit, uop0_hit}),
    .return_conflict ({uop1_conflict, uop0_conflict}),
    .return_forced   ({uop1_forced, uop0_forced}),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .snoop_valid     (snoop_valid),
    .snoop_ready     (snoop_ready),
    .snoop_page      (snoop_page),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[23:20] = 4'b0000;

endmodule
