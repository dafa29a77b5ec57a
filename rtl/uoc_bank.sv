// Micro-op cache bank: 64 sets by four ways, lookup pipeline and write queue.
module uoc_bank #(
  parameter int WQ_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [5:0]   req_set,
  input  logic [34:0]  req_tag,
  input  logic [4:0]   req_offset,
  input  logic [39:0]  req_ppage,

  output logic         res_valid,
  output logic         res_hit,
  output logic         res_forced,
  output logic [2:0]   res_count,
  output logic [5:0]   res_next,
  output logic [255:0] res_data,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [5:0]   wr_set,
  input  logic [1:0]   wr_way,
  input  logic [34:0]  wr_tag,
  input  logic [4:0]   wr_offset,
  input  logic [2:0]   wr_count,
  input  logic [5:0]   wr_next,
  input  logic [39:0]  wr_ppage,
  input  logic [255:0] wr_data,

  input  logic         kill_valid,
  input  logic         kill_page,
  input  logic [44:0]  kill_paddr,

  input  logic         flush,

  input  logic         inv_valid,
  input  logic [4:0]   inv_index,
  input  logic [7:0]   inv_mask,

  output logic         walk_done
);

  // Tag entry lane: tag [34:0], offset [39:35], count [42:40], next [48:43].
  // Crosscheck lane: page [39:0]. Lane w is bits 64w+63 to 64w of a row.
  localparam int KEY_BITS   = 40;
  localparam int ENTRY_BITS = 49;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'b0;

  // RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // R STAGE
  logic        r_valid;
  logic        r_clock;
  logic [5:0]  r_set;
  logic [39:0] r_key;
  logic [39:0] r_ppage;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= req_valid;
    end
  end

  uoc_clock_gate u_r_gate (
    .clk     (clk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_set   <= req_set;
    r_key   <= {req_offset, req_tag};
    r_ppage <= req_ppage;
  end

  // WRITE QUEUE
  logic         head_valid;
  logic         head_killed;
  logic [5:0]   head_set;
  logic [1:0]   head_way;
  logic [34:0]  head_tag;
  logic [4:0]   head_offset;
  logic [2:0]   head_count;
  logic [5:0]   head_next;
  logic [39:0]  head_ppage;
  logic [255:0] head_data;
  logic         w2_go;

  uoc_bank_queue #(
    .DEPTH (WQ_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_set      (wr_set),
    .wr_way      (wr_way),
    .wr_tag      (wr_tag),
    .wr_offset   (wr_offset),
    .wr_count    (wr_count),
    .wr_next     (wr_next),
    .wr_ppage    (wr_ppage),
    .wr_data     (wr_data),
    .kill_valid  (kill_valid),
    .kill_page   (kill_page),
    .kill_paddr  (kill_paddr),
    .flush       (flush),
    .pop         (w2_go),
    .head_valid  (head_valid),
    .head_killed (head_killed),
    .head_set    (head_set),
    .head_way    (head_way),
    .head_tag    (head_tag),
    .head_offset (head_offset),
    .head_count  (head_count),
    .head_next   (head_next),
    .head_ppage  (head_ppage),
    .head_data   (head_data)
  );

  // PENDING WRITE
  // The head stays in the queue between W1 and W2, so it is the pending
  // write and the kill compare of the queue also covers it.
  logic pending;
  logic pending_next;
  logic a_fill;
  logic w1_go;

  always_comb begin
    if (w1_go) begin
      pending_next = ~head_killed & ~flush;
    end else begin
      pending_next = pending & ~w2_go & ~head_killed & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  // PAGE WALK
  logic        walk_active;
  logic [5:0]  walk_index;
  logic [39:0] walk_page;
  logic        walk_clock;
  logic        walk_start;
  logic        walk_go;
  logic        a_walk_last;

  assign walk_start = kill_valid & kill_page;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      walk_active <= 1'b0;
      walk_index  <= '0;
      walk_done   <= 1'b1;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_index  <= '0;
      walk_done   <= 1'b0;
    end else begin
      if (walk_go) begin
        walk_active <= walk_index != 6'd63;
        walk_index  <= walk_index + 6'd1;
      end
      if (a_walk_last & ~walk_active) begin
        walk_done <= 1'b1;
      end
    end
  end

  uoc_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (walk_start),
    .scan_en (scan_en),
    .gclk    (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_page <= kill_paddr[44:5];
  end

  // SRAM ARBITRATION
  // Lookups come first, then W2, W1 and walk steps. An operation that has
  // waited 16 cycles takes the next edge and the lookup of that edge is
  // reported as a forced miss.
  logic       w2_ready;
  logic       w1_ready;
  logic       w2_urgent;
  logic       w1_urgent;
  logic       walk_urgent;
  logic       urgent;
  logic       idle_edge;
  logic       lookup_go;
  logic       forced;
  logic [4:0] w2_wait;
  logic [4:0] w1_wait;
  logic [4:0] walk_wait;

  assign w2_ready    = pending & ~a_fill;
  assign w1_ready    = head_valid & ~pending;
  assign w2_urgent   = w2_ready & w2_wait[4];
  assign w1_urgent   = w1_ready & w1_wait[4];
  assign walk_urgent = walk_active & walk_wait[4];
  assign urgent      = w2_urgent | w1_urgent | walk_urgent;
  assign idle_edge   = ~r_valid & ~urgent;

  assign lookup_go = r_valid & ~urgent;
  assign forced    = r_valid & urgent;
  assign w2_go     = w2_urgent | (idle_edge & w2_ready);
  assign w1_go     = w1_urgent | (idle_edge & w1_ready);
  assign walk_go   = (walk_urgent & ~w2_urgent & ~w1_urgent) | (idle_edge & walk_active & ~w2_ready & ~w1_ready);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      w2_wait   <= '0;
      w1_wait   <= '0;
      walk_wait <= '0;
    end else begin
      w2_wait   <= (w2_ready & ~w2_go) ? w2_wait + {4'd0, ~w2_wait[4]} : 5'd0;
      w1_wait   <= (w1_ready & ~w1_go) ? w1_wait + {4'd0, ~w1_wait[4]} : 5'd0;
      walk_wait <= (walk_active & ~walk_go) ? walk_wait + {4'd0, ~walk_wait[4]} : 5'd0;
    end
  end

  // SRAM CONTROL
  logic [5:0]   sram_addr;
  logic [3:0]   data_ce;
  logic         tag_ce;
  logic         xcheck_ce;
  logic [255:0] tag_wdata;
  logic [255:0] xcheck_wdata;
  logic [255:0] data_rdata [4];
  logic [255:0] tag_rdata;
  logic [255:0] xcheck_rdata;

  always_comb begin
    if (lookup_go) begin
      sram_addr = r_set;
    end else if (w2_go | w1_go) begin
      sram_addr = head_set;
    end else begin
      sram_addr = walk_index;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      data_ce[way] = lookup_go | (w1_go & (head_way == way[1:0]));
    end
  end

  assign tag_ce    = lookup_go | w1_go | w2_go;
  assign xcheck_ce = lookup_go | w1_go | w2_go | walk_go;

  // SRAMS
  uoc_sram_64x256 u_data0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce[0]),
    .we      (w1_go),
    .addr    (sram_addr),
    .wdata   (head_data),
    .rdata   (data_rdata[0])
  );

  uoc_sram_64x256 u_data1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce[1]),
    .we      (w1_go),
    .addr    (sram_addr),
    .wdata   (head_data),
    .rdata   (data_rdata[1])
  );

  uoc_sram_64x256 u_data2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce[2]),
    .we      (w1_go),
    .addr    (sram_addr),
    .wdata   (head_data),
    .rdata   (data_rdata[2])
  );

  uoc_sram_64x256 u_data3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce[3]),
    .we      (w1_go),
    .addr    (sram_addr),
    .wdata   (head_data),
    .rdata   (data_rdata[3])
  );

  uoc_sram_64x256 u_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce),
    .we      (w2_go),
    .addr    (sram_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  uoc_sram_64x256 u_xcheck (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (xcheck_ce),
    .we      (w2_go),
    .addr    (sram_addr),
    .wdata   (xcheck_wdata),
    .rdata   (xcheck_rdata)
  );

  // VALID BITS
  logic [3:0] lookup_bits;
  logic [3:0] walk_bits;
  logic [3:0] check_clear;
  logic [3:0] merge_duplicate;
  logic [5:0] a_set;

  uoc_bank_valid u_valid (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .lookup_set      (r_set),
    .lookup_bits     (lookup_bits),
    .walk_set        (walk_index),
    .walk_bits       (walk_bits),
    .flush           (flush),
    .inv_valid       (inv_valid),
    .inv_index       (inv_index),
    .inv_mask        (inv_mask),
    .fill_clear      (w1_go),
    .fill_clear_set  (head_set),
    .fill_clear_way  (head_way),
    .fill_set        (w2_go),
    .fill_set_enable (~head_killed),
    .fill_set_set    (head_set),
    .fill_set_way    (head_way),
    .fill_duplicate  (merge_duplicate),
    .check_set       (a_set),
    .check_clear     (check_clear)
  );

  // A STAGE
  logic        a_result;
  logic        a_forced;
  logic        a_lookup;
  logic        a_walk;
  logic        a_clock;
  logic [39:0] a_key;
  logic [39:0] a_page;
  logic [3:0]  a_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      a_result    <= 1'b0;
      a_forced    <= 1'b0;
      a_lookup    <= 1'b0;
      a_walk      <= 1'b0;
      a_walk_last <= 1'b0;
      a_fill      <= 1'b0;
    end else begin
      a_result    <= r_valid;
      a_forced    <= forced;
      a_lookup    <= lookup_go;
      a_walk      <= walk_go;
      a_walk_last <= walk_go & (walk_index == 6'd63);
      a_fill      <= w1_go;
    end
  end

  uoc_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (lookup_go | walk_go),
    .scan_en (scan_en),
    .gclk    (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_set   <= lookup_go ? r_set : walk_index;
    a_key   <= r_key;
    a_page  <= lookup_go ? r_ppage : walk_page;
    a_valid <= lookup_go ? lookup_bits : walk_bits;
  end

  // COMPARE
  logic [3:0]   key_match;
  logic [3:0]   page_match;
  logic [3:0]   hit;
  logic [2:0]   hit_count;
  logic [5:0]   hit_next;
  logic [255:0] hit_data;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      key_match[way]   = tag_rdata[64*way +: KEY_BITS] == a_key;
      page_match[way]  = xcheck_rdata[64*way +: 40] == a_page;
      hit[way]         = a_lookup & a_valid[way] & key_match[way] & page_match[way];
      check_clear[way] = a_valid[way] & ((a_lookup & key_match[way] & ~page_match[way]) | (a_walk & page_match[way]));
    end
  end

  // WAY SELECT
  always_comb begin
    hit_count = '0;
    hit_next  = '0;
    hit_data  = '0;
    for (int way = 0; way < 4; way++) begin
      hit_count = hit_count | ({3{hit[way]}}   & tag_rdata[64*way+40 +: 3]);
      hit_next  = hit_next  | ({6{hit[way]}}   & tag_rdata[64*way+43 +: 6]);
      hit_data  = hit_data  | ({256{hit[way]}} & data_rdata[way]);
    end
  end

  // C STAGE
  logic res_clock;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      res_valid  <= 1'b0;
      res_hit    <= 1'b0;
      res_forced <= 1'b0;
    end else begin
      res_valid  <= a_result;
      res_hit    <= |hit;
      res_forced <= a_forced;
    end
  end

  uoc_clock_gate u_res_gate (
    .clk     (clk),
    .enable  (a_result),
    .scan_en (scan_en),
    .gclk    (res_clock)
  );

  always_ff @(posedge res_clock) begin
    res_count <= hit_count;
    res_next  <= hit_next;
    res_data  <= hit_data;
  end

  // MERGE REGISTER
  // W1 reads the tag and crosscheck rows of its set. They are captured with
  // the new way already in place, so W2 writes the register unchanged.
  logic                  merge_clock;
  logic [ENTRY_BITS-1:0] merge_entry [4];
  logic [39:0]           merge_page  [4];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [3:0]            head_lane;
  logic [3:0]            duplicate;

  assign head_entry = {head_next, head_count, head_offset, head_tag};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      head_lane[way] = head_way == way[1:0];
      duplicate[way] = ~head_lane[way] & (tag_rdata[64*way +: KEY_BITS] == {head_offset, head_tag});
    end
  end

  uoc_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (a_fill),
    .scan_en (scan_en),
    .gclk    (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    for (int way = 0; way < 4; way++) begin
      merge_entry[way] <= head_lane[way] ? head_entry : tag_rdata[64*way +: ENTRY_BITS];
      merge_page[way]  <= head_lane[way] ? head_ppage : xcheck_rdata[64*way +: 40];
    end
    merge_duplicate <= duplicate;
  end

  always_comb begin
    tag_wdata    = '0;
    xcheck_wdata = '0;
    for (int way = 0; way < 4; way++) begin
      tag_wdata[64*way +: ENTRY_BITS] = merge_entry[way];
      xcheck_wdata[64*way +: 40]      = merge_page[way];
    end
  end

endmodule
