// Control and status registers, event counters and the clk side of the register handshake.
module uoc_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,         // from hclk, not synchronized
  input  logic [9:0]  address,         // word offset, held while request is up
  input  logic        write,
  input  logic [2:0]  write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,       // held while acknowledge is up
  output logic        ready,           // out of reset and request seen low since

  output logic        enable,
  output logic        flush_req,
  input  logic        walk_busy,

  input  logic [1:0]  return_valid,
  input  logic [1:0]  return_hit,
  input  logic [1:0]  return_conflict,
  input  logic [1:0]  return_forced,
  input  logic        fill_valid,
  input  logic        fill_ready,
  input  logic        snoop_valid,
  input  logic        snoop_ready,
  input  logic        snoop_page,
  input  logic        evict_valid,
  input  logic        evict_ready
);

  // Must equal the default WQ_DEPTH of uoc_bank.
  localparam logic [3:0] WQ_DEPTH = 4'd8;
  localparam logic [31:0] CONFIG_VALUE = 32'h0004_0400 | {28'd0, WQ_DEPTH};

  // REGISTER OFFSETS
  localparam logic [9:0] CTRL      = 10'h000;
  localparam logic [9:0] STATUS    = 10'h001;
  localparam logic [9:0] CONFIG    = 10'h002;
  localparam logic [9:0] LOOKUPS   = 10'h004;
  localparam logic [9:0] HITS      = 10'h005;
  localparam logic [9:0] CONFLICTS = 10'h006;
  localparam logic [9:0] FORCED    = 10'h007;
  localparam logic [9:0] FILLS     = 10'h008;
  localparam logic [9:0] SNOOPS    = 10'h009;
  localparam logic [9:0] EVICTS    = 10'h00A;
  localparam logic [9:0] PAGEINV   = 10'h00B;

  // HANDSHAKE
  logic request_sync;
  logic armed;
  logic serve;

  uoc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request is served only after it was seen low since reset, so one left up across a reset is never taken.
  assign serve = armed & request_sync & ~acknowledge;
  assign ready = armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CONTROL
  logic ctrl_write;
  logic clear;

  assign ctrl_write = serve & write & (address == CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      flush_req <= 1'b0;
      clear     <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= write_data[0];
      end
      flush_req <= ctrl_write & write_data[1];
      clear     <= ctrl_write & write_data[2];
    end
  end

  // PORT EVENTS
  logic fill_event;
  logic snoop_event;
  logic evict_event;
  logic page_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_event  <= 1'b0;
      snoop_event <= 1'b0;
      evict_event <= 1'b0;
      page_event  <= 1'b0;
    end else begin
      fill_event  <= fill_valid & fill_ready;
      snoop_event <= snoop_valid & snoop_ready & ~snoop_page;
      evict_event <= evict_valid & evict_ready;
      page_event  <= snoop_valid & snoop_ready & snoop_page;
    end
  end

  // COUNTERS
  logic [1:0]  lookup_increment;
  logic [1:0]  hit_increment;
  logic [1:0]  conflict_increment;
  logic [1:0]  forced_increment;
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] conflicts;
  logic [31:0] forced;
  logic [31:0] fills;
  logic [31:0] snoops;
  logic [31:0] evicts;
  logic [31:0] pageinv;

  assign lookup_increment   = {1'b0, return_valid[0]} + {1'b0, return_valid[1]};
  assign hit_increment      = {1'b0, return_hit[0]} + {1'b0, return_hit[1]};
  assign conflict_increment = {1'b0, return_conflict[0]} + {1'b0, return_conflict[1]};
  assign forced_increment   = {1'b0, return_forced[0]} + {1'b0, return_forced[1]};

  uoc_csr_counter u_lookups (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (lookup_increment),
    .count     (lookups)
  );

  uoc_csr_counter u_hits (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (hit_increment),
    .count     (hits)
  );

  uoc_csr_counter u_conflicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (conflict_increment),
    .count     (conflicts)
  );

  uoc_csr_counter u_forced (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (forced_increment),
    .count     (forced)
  );

  uoc_csr_counter u_fills (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment ({1'b0, fill_event}),
    .count     (fills)
  );

  uoc_csr_counter u_snoops (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment ({1'b0, snoop_event}),
    .count     (snoops)
  );

  uoc_csr_counter u_evicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment ({1'b0, evict_event}),
    .count     (evicts)
  );

  uoc_csr_counter u_pageinv (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment ({1'b0, page_event}),
    .count     (pageinv)
  );

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (address)
      CTRL:      read_value = {31'd0, enable};
      STATUS:    read_value = {31'd0, walk_busy};
      CONFIG:    read_value = CONFIG_VALUE;
      LOOKUPS:   read_value = lookups;
      HITS:      read_value = hits;
      CONFLICTS: read_value = conflicts;
      FORCED:    read_value = forced;
      FILLS:     read_value = fills;
      SNOOPS:    read_value = snoops;
      EVICTS:    read_value = evicts;
      PAGEINV:   read_value = pageinv;
      default:   read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !write) begin
      read_data <= read_value;
    end
  end

endmodule
