// Lookup port registers, bank steering with the conflict check, and the slot pipeline beside the banks.
module uoc_top_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,          // CTRL.ENABLE
  input  logic         lookup0_valid,
  input  logic [47:0]  lookup0_laddr,
  input  logic [39:0]  lookup0_ppage,
  input  logic         lookup1_valid,
  input  logic [47:0]  lookup1_laddr,
  input  logic [39:0]  lookup1_ppage,
  output logic [3:0]   req_valid,
  output logic [23:0]  req_set,
  output logic [139:0] req_tag,
  output logic [19:0]  req_offset,
  output logic [159:0] req_ppage,
  output logic [1:0]   slot_valid,      // edge 4, one bit per slot
  output logic [1:0]   slot_sent,
  output logic         slot1_conflict,
  output logic [3:0]   slot_bank        // two bits per slot
);

  logic        valid0;
  logic        valid1;
  logic [47:0] laddr0;
  logic [47:0] laddr1;
  logic [39:0] ppage0;
  logic [39:0] ppage1;
  logic        gclk0;
  logic        gclk1;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= lookup0_valid;
      valid1 <= lookup1_valid;
    end
  end

  uoc_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (lookup0_valid),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  uoc_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (lookup1_valid),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    laddr0 <= lookup0_laddr;
    ppage0 <= lookup0_ppage;
  end

  always_ff @(posedge gclk1) begin
    laddr1 <= lookup1_laddr;
    ppage1 <= lookup1_ppage;
  end

  // BANK STEERING
  logic [1:0] bank0;
  logic [1:0] bank1;
  logic       conflict;
  logic       send0;
  logic       send1;
  logic [3:0] pick0;
  logic [3:0] pick1;

  assign bank0    = laddr0[6:5];
  assign bank1    = laddr1[6:5];
  assign conflict = enable & valid0 & valid1 & (bank0 == bank1);
  assign send0    = enable & valid0;
  assign send1    = enable & valid1 & ~conflict;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick0[b] = send0 & (bank0 == 2'(b));
      pick1[b] = send1 & (bank1 == 2'(b));
    end
  end

  // BANK REQUESTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      req_valid[b]          = pick0[b] | pick1[b];
      req_set[6*b +: 6]     = pick0[b] ? laddr0[12:7] : laddr1[12:7];
      req_tag[35*b +: 35]   = pick0[b] ? laddr0[47:13] : laddr1[47:13];
      req_offset[5*b +: 5]  = pick0[b] ? laddr0[4:0] : laddr1[4:0];
      req_ppage[40*b +: 40] = pick0[b] ? ppage0 : ppage1;
    end
  end

  // SLOT PIPELINE
  logic [1:0] valid_r;
  logic [1:0] valid_a;
  logic [1:0] sent_r;
  logic [1:0] sent_a;
  logic       conflict_r;
  logic       conflict_a;
  logic [3:0] bank_r;
  logic [3:0] bank_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r        <= '0;
      valid_a        <= '0;
      slot_valid     <= '0;
      sent_r         <= '0;
      sent_a         <= '0;
      slot_sent      <= '0;
      conflict_r     <= 1'b0;
      conflict_a     <= 1'b0;
      slot1_conflict <= 1'b0;
    end else begin
      valid_r        <= {valid1, valid0};
      valid_a        <= valid_r;
      slot_valid     <= valid_a;
      sent_r         <= {send1, send0};
      sent_a         <= sent_r;
      slot_sent      <= sent_a;
      conflict_r     <= conflict;
      conflict_a     <= conflict_r;
      slot1_conflict <= conflict_a;
    end
  end

  always_ff @(posedge clk) begin
    bank_r    <= {bank1, bank0};
    bank_a    <= bank_r;
    slot_bank <= bank_a;
  end

endmodule
