// Round-robin way pointers, one for each bank and set.
module uoc_fill_rr (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] index,        // {bank, set}
  input  logic       advance,
  output logic [1:0] way
);

  logic [1:0] pointer [256];
  logic [1:0] way_next;

  assign way      = pointer[index];
  assign way_next = way + 2'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (reset) begin
        pointer[i] <= 2'd0;
      end else if (advance && index == 8'(i)) begin
        pointer[i] <= way_next;
      end
    end
  end

endmodule
