// Reset synchronizer and pipelined reset tree of the clk domain.
module uoc_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] bank_rst_n,
  output logic       fill_rst_n,
  output logic       top_rst_n
);

  logic       root_n;
  logic       trunk_n;
  logic [5:0] leaf_n;  // banks 0 to 3, fill, top

  // SYNCHRONIZER
  uoc_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (root_n)
  );

  // TREE
  // Every stage clears at the first edge after the synchronizer asserts, while release walks trunk then leaf.
  // The partitions and the top thus stop at the third edge after rst_n falls and run from the sixth after it rises.
  always_ff @(posedge clk) begin
    if (!root_n) begin
      trunk_n <= 1'b0;
      leaf_n  <= '0;
    end else begin
      trunk_n <= 1'b1;
      leaf_n  <= {6{trunk_n}};
    end
  end

  assign bank_rst_n = leaf_n[3:0];
  assign fill_rst_n = leaf_n[4];

  // TOP COPY
  always_ff @(posedge clk) begin
    top_rst_n <= leaf_n[5];
  end

endmodule
