// Valid bits of the bank's 64 sets by four ways, kept in flops.
module uoc_bank_valid (
  input  logic       clk,
  input  logic       rst_local_n,

  input  logic [5:0] lookup_set,
  output logic [3:0] lookup_bits,
  input  logic [5:0] walk_set,
  output logic [3:0] walk_bits,

  input  logic       flush,
  input  logic       inv_valid,
  input  logic [4:0] inv_index,
  input  logic [7:0] inv_mask,

  input  logic       fill_clear,     // W1 takes the way out of service
  input  logic [5:0] fill_clear_set,
  input  logic [1:0] fill_clear_way,

  input  logic       fill_set,       // W2 puts the way into service
  input  logic       fill_set_enable,
  input  logic [5:0] fill_set_set,
  input  logic [1:0] fill_set_way,
  input  logic [3:0] fill_duplicate, // other ways of the W2 set with the same key

  input  logic [5:0] check_set,      // page remap or walk result at C
  input  logic [3:0] check_clear
);

  logic [255:0] valid_bits;
  logic [255:0] valid_next;
  logic [255:0] clear_bits;
  logic [255:0] set_bits;
  logic [63:0]  inv_sets;
  logic [63:0]  fill_clear_sets;
  logic [63:0]  fill_set_sets;
  logic [63:0]  check_sets;
  logic [3:0]   fill_clear_ways;
  logic [3:0]   fill_set_ways;
  logic [3:0]   lookup_inv;
  logic [3:0]   walk_inv;

  // SET DECODE
  always_comb begin
    for (int set = 0; set < 64; set++) begin
      inv_sets[set]        = inv_valid & (inv_index == set[4:0]);
      fill_clear_sets[set] = fill_clear & (fill_clear_set == set[5:0]);
      fill_set_sets[set]   = fill_set & (fill_set_set == set[5:0]);
      check_sets[set]      = check_set == set[5:0];
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_clear_ways[way] = fill_clear_way == way[1:0];
      fill_set_ways[way]   = fill_set_enable & (fill_set_way == way[1:0]);
    end
  end

  // CLEAR AND SET
  // A clear wins over a set made at the same edge.
  always_comb begin
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        clear_bits[4*set+way] = flush
                              | (inv_sets[set] & inv_mask[4*(set/32)+way])
                              | (fill_clear_sets[set] & fill_clear_ways[way])
                              | (fill_set_sets[set] & fill_duplicate[way])
                              | (check_sets[set] & check_clear[way]);
        set_bits[4*set+way]   = fill_set_sets[set] & fill_set_ways[way];
      end
    end
  end

  assign valid_next = (valid_bits | set_bits) & ~clear_bits;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_bits <= '0;
    end else begin
      valid_bits <= valid_next;
    end
  end

  // READ PORTS
  // An invalidate or flush sampled at the read edge is applied to the bits
  // read, so that the lookup registered at that edge already misses.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      lookup_inv[way] = inv_valid & (inv_index == lookup_set[4:0]) & inv_mask[4*lookup_set[5]+way];
      walk_inv[way]   = inv_valid & (inv_index == walk_set[4:0]) & inv_mask[4*walk_set[5]+way];
    end
  end

  assign lookup_bits = valid_bits[4*lookup_set +: 4] & ~lookup_inv & ~{4{flush}};
  assign walk_bits   = valid_bits[4*walk_set +: 4] & ~walk_inv & ~{4{flush}};

endmodule
