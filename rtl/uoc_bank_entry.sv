// One write-queue entry, loaded through its own clock gate.
module uoc_bank_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [5:0]   wr_set,
  input  logic [1:0]   wr_way,
  input  logic [34:0]  wr_tag,
  input  logic [4:0]   wr_offset,
  input  logic [2:0]   wr_count,
  input  logic [5:0]   wr_next,
  input  logic [39:0]  wr_ppage,
  input  logic [255:0] wr_data,
  output logic [5:0]   entry_set,
  output logic [1:0]   entry_way,
  output logic [34:0]  entry_tag,
  output logic [4:0]   entry_offset,
  output logic [2:0]   entry_count,
  output logic [5:0]   entry_next,
  output logic [39:0]  entry_ppage,
  output logic [255:0] entry_data
);

  logic entry_clock;

  uoc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_set    <= wr_set;
    entry_way    <= wr_way;
    entry_tag    <= wr_tag;
    entry_offset <= wr_offset;
    entry_count  <= wr_count;
    entry_next   <= wr_next;
    entry_ppage  <= wr_ppage;
    entry_data   <= wr_data;
  end

endmodule
