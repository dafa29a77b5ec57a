// Snoop and eviction engine: kill, inclusion entry read, invalidate and clear, page walk.
module uoc_fill_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // SNOOP AND EVICTION PORTS
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic         snoop_page,
  input  logic [51:6]  snoop_paddr,
  input  logic [8:0]   snoop_icidx,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [51:6]  evict_paddr,
  input  logic [8:0]   evict_icidx,

  // FILL PATH
  output logic         kill_valid,
  output logic         kill_page,
  output logic [51:6]  kill_paddr,
  output logic         snoop_hold,
  output logic [8:0]   snoop_hold_icidx,
  output logic         evict_hold,
  output logic [8:0]   evict_hold_icidx,
  output logic [1:0]   engine_busy,
  input  logic         f3_write,
  input  logic         f3_sram,

  // INCLUSION SRAMS
  output logic         engine_read,
  output logic         engine_clear,
  output logic [8:0]   engine_icidx,
  input  logic [15:0]  rdata0,
  input  logic [15:0]  rdata1,

  // BANKS
  output logic [3:0]   bank_kill_valid,
  output logic         bank_kill_page,
  output logic [44:0]  bank_kill_paddr,
  output logic [3:0]   bank_inv_valid,
  output logic [4:0]   bank_inv_index,
  output logic [15:0]  bank_inv_mask,
  input  logic [3:0]   bank_walk_done,
  output logic         walk_busy
);

  typedef enum logic [1:0] {
    READ       = 2'd0,   // entry read pending
    CLEAR      = 2'd1,   // entry read, invalidate and clear pending
    WALK_START = 2'd2,   // page kill cycle, walk_done not yet valid
    WALK       = 2'd3
  } stage_t;

  // SLOTS
  logic         snoop_busy;
  logic         snoop_is_page;
  logic [11:6]  snoop_line;       // the kill takes the line from the port
  logic [8:0]   snoop_index;
  stage_t       snoop_stage;
  logic         snoop_inv_sent;
  logic         evict_busy;
  logic [51:6]  evict_line;
  logic [8:0]   evict_index;
  stage_t       evict_stage;
  logic         evict_inv_sent;
  logic         evict_kill_sent;
  logic         snoop_ready_q;
  logic         evict_ready_q;
  logic         snoop_accept;
  logic         evict_accept;

  assign snoop_accept = snoop_valid & snoop_ready_q;
  assign evict_accept = evict_valid & evict_ready_q;

  always_ff @(posedge clk) begin
    if (snoop_accept) begin
      snoop_is_page <= snoop_page;
      snoop_line    <= snoop_paddr[11:6];
      snoop_index   <= snoop_icidx;
    end
    if (evict_accept) begin
      evict_line  <= evict_paddr;
      evict_index <= evict_icidx;
    end
  end

  // ENTRY ACCESS
  // One request at a time reads and clears its entry, the snoop first. The
  // F3 entry write of the same SRAM goes first and the engine waits a cycle,
  // so F3 never has to keep its value.
  logic snoop_line_op;
  logic snoop_reading;
  logic snoop_clearing;
  logic evict_reading;
  logic evict_clearing;
  logic use_snoop;
  logic engine_sram;
  logic engine_go;
  logic read_go;
  logic clear_go;

  assign snoop_line_op  = snoop_busy & ~snoop_is_page;
  assign snoop_reading  = snoop_line_op & (snoop_stage == READ);
  assign snoop_clearing = snoop_line_op & (snoop_stage == CLEAR);
  assign evict_reading  = evict_busy & (evict_stage == READ);
  assign evict_clearing = evict_busy & (evict_stage == CLEAR);

  assign use_snoop    = snoop_clearing | (snoop_reading & ~evict_clearing);
  assign engine_icidx = use_snoop ? snoop_index : evict_index;
  assign engine_sram  = engine_icidx[0];
  assign engine_go    = ~(f3_write & (f3_sram == engine_sram));
  assign clear_go     = (snoop_clearing | (evict_clearing & evict_kill_sent)) & engine_go;
  assign read_go      = (snoop_reading | evict_reading) & ~snoop_clearing & ~evict_clearing
                      & engine_go;
  assign engine_read  = read_go;
  assign engine_clear = clear_go;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      engine_busy[s] = ((snoop_reading | snoop_clearing) & (snoop_index[0] == 1'(s)))
                     | ((evict_reading | evict_clearing) & (evict_index[0] == 1'(s)));
    end
  end

  assign snoop_hold       = snoop_line_op;
  assign snoop_hold_icidx = snoop_index;
  assign evict_hold       = evict_busy;
  assign evict_hold_icidx = evict_index;

  // SLOT STATE
  logic snoop_done;
  logic evict_done;
  logic walk_finished;

  assign walk_finished = &bank_walk_done;
  assign snoop_done    = (snoop_clearing & clear_go)
                       | (snoop_busy & snoop_is_page & (snoop_stage == WALK) & walk_finished);
  assign evict_done    = evict_clearing & clear_go & ~snoop_clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_busy      <= 1'b0;
      snoop_stage     <= READ;
      snoop_inv_sent  <= 1'b0;
      evict_busy      <= 1'b0;
      evict_stage     <= READ;
      evict_inv_sent  <= 1'b0;
      evict_kill_sent <= 1'b0;
      snoop_ready_q   <= 1'b0;
      evict_ready_q   <= 1'b0;
    end else begin
      if (snoop_accept) begin
        snoop_busy     <= 1'b1;
        if (snoop_page) begin
          snoop_stage <= WALK_START;
        end else begin
          snoop_stage <= READ;
        end
        snoop_inv_sent <= 1'b0;
      end else if (snoop_done) begin
        snoop_busy <= 1'b0;
      end else if (snoop_busy) begin
        case (snoop_stage)
          READ:       if (read_go & use_snoop) snoop_stage <= CLEAR;
          CLEAR:      snoop_inv_sent <= 1'b1;
          WALK_START: snoop_stage <= WALK;
          default:    ;
        endcase
      end

      if (evict_accept) begin
        evict_busy      <= 1'b1;
        evict_stage     <= READ;
        evict_inv_sent  <= 1'b0;
        evict_kill_sent <= ~snoop_accept;
      end else begin
        if (evict_done) begin
          evict_busy <= 1'b0;
        end else if (evict_reading & read_go & ~use_snoop) begin
          evict_stage <= CLEAR;
        end else if (evict_clearing & ~snoop_clearing) begin
          evict_inv_sent <= 1'b1;
        end
        if (evict_busy & ~snoop_accept) begin
          evict_kill_sent <= 1'b1;
        end
      end

      snoop_ready_q <= ~(snoop_accept | (snoop_busy & ~snoop_done));
      evict_ready_q <= ~(evict_accept | (evict_busy & ~evict_done));
    end
  end

  // KILL
  // A snoop kills in the cycle after acceptance. An eviction kills in the
  // cycle after acceptance too, unless a snoop was accepted with it.
  logic         kill_load;
  logic [51:6]  kill_line_next;
  logic         kill_page_next;
  logic [3:0]   kill_banks;

  always_comb begin
    kill_load      = 1'b1;
    kill_page_next = 1'b0;
    if (snoop_accept) begin
      kill_line_next = snoop_paddr;
      kill_page_next = snoop_page;
    end else if (evict_accept) begin
      kill_line_next = evict_paddr;
    end else begin
      kill_line_next = evict_line;
      kill_load      = evict_busy & ~evict_kill_sent;
    end
    if (kill_page_next) begin
      kill_banks = 4'b1111;
    end else if (kill_line_next[6]) begin
      kill_banks = 4'b1100;
    end else begin
      kill_banks = 4'b0011;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_valid      <= 1'b0;
      bank_kill_valid <= 4'd0;
    end else begin
      kill_valid      <= kill_load;
      bank_kill_valid <= kill_load ? kill_banks : 4'd0;
    end
  end

  logic kill_clk;

  uoc_clock_gate u_kill_gate (
    .clk     (clk),
    .enable  (kill_load),
    .scan_en (scan_en),
    .gclk    (kill_clk)
  );

  always_ff @(posedge kill_clk) begin
    kill_page  <= kill_page_next;
    kill_paddr <= kill_line_next;
  end

  assign bank_kill_page  = kill_page;
  assign bank_kill_paddr = kill_paddr[51:7];

  // INVALIDATE
  // The entry read arrives in the first cycle of CLEAR. Bank b takes mask
  // bits 8*b[0]+7 to 8*b[0], and only the two banks of the line's half act.
  logic        inv_load;
  logic [15:0] inv_entry;
  logic [11:6] inv_line;

  assign inv_load  = (snoop_clearing & ~snoop_inv_sent)
                   | (evict_clearing & ~snoop_clearing & ~evict_inv_sent);
  assign inv_line  = snoop_clearing ? snoop_line : evict_line[11:6];
  assign inv_entry = engine_sram ? rdata1 : rdata0;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_inv_valid <= 4'd0;
    end else if (inv_load) begin
      bank_inv_valid[0] <= ~inv_line[6] & (|inv_entry[7:0]);
      bank_inv_valid[1] <= ~inv_line[6] & (|inv_entry[15:8]);
      bank_inv_valid[2] <= inv_line[6] & (|inv_entry[7:0]);
      bank_inv_valid[3] <= inv_line[6] & (|inv_entry[15:8]);
    end else begin
      bank_inv_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_load) begin
      bank_inv_index <= inv_line[11:7];
      bank_inv_mask  <= inv_entry;
    end
  end

  assign snoop_ready = snoop_ready_q;
  assign evict_ready = evict_ready_q;
  assign walk_busy   = snoop_busy & snoop_is_page;

endmodule
