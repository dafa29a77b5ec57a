// Crossbar from the four bank results to one return slot, and the slot's X registers.
module uoc_top_return (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          slot_valid,
  input  logic          slot_sent,
  input  logic          slot_conflict,
  input  logic [1:0]    slot_bank,
  input  logic [3:0]    res_valid,
  input  logic [3:0]    res_hit,
  input  logic [3:0]    res_forced,
  input  logic [11:0]   res_count,
  input  logic [23:0]   res_next,
  input  logic [1023:0] res_data,
  output logic          uop_valid,
  output logic          uop_hit,
  output logic          uop_conflict,
  output logic [2:0]    uop_count,
  output logic [5:0]    uop_next,
  output logic [255:0]  uop_data,
  output logic          uop_forced
);

  // BANK SELECT
  logic [3:0] target;  // the slot's bank, when the lookup went to it
  logic [3:0] take;    // the bank whose hit is returned
  logic       forced;

  // A bank's select stays low in reset, so the data registers load zeros then.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      target[b] = slot_sent & (slot_bank == 2'(b)) & res_valid[b];
      take[b]   = rst_n & target[b] & res_hit[b] & ~res_forced[b];
    end
  end

  assign forced = |(target & res_forced);

  // CROSSBAR
  logic [2:0]   count;
  logic [5:0]   next;
  logic [255:0] data;

  always_comb begin
    count = '0;
    next  = '0;
    data  = '0;
    for (int b = 0; b < 4; b++) begin
      count = count | ({3{take[b]}} & res_count[3*b +: 3]);
      next  = next | ({6{take[b]}} & res_next[6*b +: 6]);
      data  = data | ({256{take[b]}} & res_data[256*b +: 256]);
    end
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid    <= 1'b0;
      uop_hit      <= 1'b0;
      uop_conflict <= 1'b0;
      uop_forced   <= 1'b0;
    end else begin
      uop_valid    <= slot_valid;
      uop_hit      <= |take;
      uop_conflict <= slot_conflict | forced;
      uop_forced   <= forced;
    end
  end

  logic load;
  logic gclk;

  assign load = slot_valid | ~rst_n;

  uoc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    uop_count <= count;
    uop_next  <= next;
    uop_data  <= data;
  end

endmodule
