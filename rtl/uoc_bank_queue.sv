// Write queue of one bank, oldest entry first, with line and page kills.
module uoc_bank_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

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

  input  logic         pop,          // W2 of the head has been issued
  output logic         head_valid,
  output logic         head_killed,
  output logic [5:0]   head_set,
  output logic [1:0]   head_way,
  output logic [34:0]  head_tag,
  output logic [4:0]   head_offset,
  output logic [2:0]   head_count,
  output logic [5:0]   head_next,
  output logic [39:0]  head_ppage,
  output logic [255:0] head_data
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair(input int first, input int second);
    pair = first * DEPTH + second - (first + 1) * (first + 2) / 2;
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_valid_next;
  logic [DEPTH-1:0] entry_kept;
  logic [DEPTH-1:0] entry_killed;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] head;            // registered oldest entry
  logic [DEPTH-1:0] head_chosen;
  logic [DEPTH-1:0] remaining;
  logic [PAIRS-1:0] older;           // entry i was written before entry j, one bit per pair i < j
  logic [PAIRS-1:0] older_next;

  logic [5:0]   entry_set    [DEPTH];
  logic [1:0]   entry_way    [DEPTH];
  logic [34:0]  entry_tag    [DEPTH];
  logic [4:0]   entry_offset [DEPTH];
  logic [2:0]   entry_count  [DEPTH];
  logic [5:0]   entry_next   [DEPTH];
  logic [39:0]  entry_ppage  [DEPTH];
  logic [255:0] entry_data   [DEPTH];

  logic [5:0] chosen_set;
  logic [1:0] chosen_way;
  logic       accept;
  logic incoming_killed;
  logic ready_next;

  // ALLOCATION
  // The lowest free entry takes the write. wr_ready promises that one is free.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      allocate[i] = ~entry_valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          allocate[i] = allocate[i] & entry_valid[j];
        end
      end
    end
  end

  assign accept = wr_valid & wr_ready;
  assign load   = allocate & {DEPTH{accept}};

  // KILL COMPARE
  // A line kill names paddr[51:7]. Set bit 5 is the alias, so both aliases
  // of the line match.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_killed[i] = kill_valid & (entry_ppage[i] == kill_paddr[44:5]) & (kill_page | (entry_set[i][4:0] == kill_paddr[4:0]));
    end
  end

  assign incoming_killed = kill_valid & (wr_ppage == kill_paddr[44:5]) & (kill_page | (wr_set[4:0] == kill_paddr[4:0]));

  // AGE ORDER
  // The head is registered and chosen without the kills of the cycle, which
  // keeps the kill compare off the SRAM pins. A killed head is seen invalid
  // for one cycle, and the next oldest entry follows.
  assign remaining = ((entry_valid & ~(head & {DEPTH{pop}})) | load) & {DEPTH{~flush}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_chosen[i] = remaining[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          head_chosen[i] = head_chosen[i] & (~remaining[j] | ~older_next[pair(j, i)]);
        end else if (j > i) begin
          head_chosen[i] = head_chosen[i] & (~remaining[j] | older_next[pair(i, j)]);
        end
      end
    end
  end

  // The set and way of the head drive the SRAM address and the valid-bit
  // decode, so they get their own flops instead of the wide head select.
  always_comb begin
    chosen_set = '0;
    chosen_way = '0;
    for (int i = 0; i < DEPTH; i++) begin
      chosen_set = chosen_set | ({6{head_chosen[i]}} & (load[i] ? wr_set : entry_set[i]));
      chosen_way = chosen_way | ({2{head_chosen[i]}} & (load[i] ? wr_way : entry_way[i]));
    end
  end

  always_ff @(posedge clk) begin
    head_set <= chosen_set;
    head_way <= chosen_way;
  end

  always_comb begin
    older_next = older;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (load[i]) begin
          older_next[pair(i, j)] = 1'b0;
        end else if (load[j]) begin
          older_next[pair(i, j)] = 1'b1;
        end
      end
    end
  end

  // ENTRY STATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_kept[i]       = entry_valid[i] & ~entry_killed[i] & ~(pop & head[i]);
      entry_valid_next[i] = ~flush & (load[i] ? ~incoming_killed : entry_kept[i]);
    end
  end

  // Kills are left out of the room count, which keeps the kill compare off
  // the wr_ready flop. A killed entry frees its room one cycle later.
  assign ready_next = ~&remaining;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= '0;
      older       <= '0;
      head        <= '0;
      wr_ready    <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      older       <= older_next;
      head        <= head_chosen;
      wr_ready    <= ready_next;
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    uoc_bank_entry u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .load         (load[i]),
      .wr_set       (wr_set),
      .wr_way       (wr_way),
      .wr_tag       (wr_tag),
      .wr_offset    (wr_offset),
      .wr_count     (wr_count),
      .wr_next      (wr_next),
      .wr_ppage     (wr_ppage),
      .wr_data      (wr_data),
      .entry_set    (entry_set[i]),
      .entry_way    (entry_way[i]),
      .entry_tag    (entry_tag[i]),
      .entry_offset (entry_offset[i]),
      .entry_count  (entry_count[i]),
      .entry_next   (entry_next[i]),
      .entry_ppage  (entry_ppage[i]),
      .entry_data   (entry_data[i])
    );
  end

  // HEAD SELECT
  always_comb begin
    head_tag    = '0;
    head_offset = '0;
    head_count  = '0;
    head_next   = '0;
    head_ppage  = '0;
    head_data   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag    = head_tag    | ({35{head[i]}}  & entry_tag[i]);
      head_offset = head_offset | ({5{head[i]}}   & entry_offset[i]);
      head_count  = head_count  | ({3{head[i]}}   & entry_count[i]);
      head_next   = head_next   | ({6{head[i]}}   & entry_next[i]);
      head_ppage  = head_ppage  | ({40{head[i]}}  & entry_ppage[i]);
      head_data   = head_data   | ({256{head[i]}} & entry_data[i]);
    end
  end

  assign head_valid  = |(head & entry_valid);
  assign head_killed = |(head & entry_killed);

endmodule
