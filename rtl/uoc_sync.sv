// Two-flop synchronizer for single-bit level signals.
module uoc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;  // metastable stage

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
