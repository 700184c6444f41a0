// ==========================================================================
// csi_sorter.sv  Running top-four selection by metric
// ==========================================================================

module csi_sorter (
  input  logic        clk,
  input  logic        rst,

  input  logic        ins_valid,
  input  logic        ins_clear,
  input  logic [32:0] ins_key,
  input  logic [6:0]  ins_index,

  output logic [27:0] top_index
);

  logic [3:0]  entry_valid;
  logic [32:0] entry_key   [4];
  logic [6:0]  entry_index [4];

  // Rank of the new entry
  // Entries arrive in ascending index order, so an equal key ranks below
  // the entries already held and the lower index stays first on a tie.
  logic [3:0] keep;
  logic [3:0] live;
  logic [3:0] keep_prev;
  logic [3:0] live_prev;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      live[i] = entry_valid[i] & ~ins_clear;
      keep[i] = live[i] & (entry_key[i] >= ins_key);
    end
  end

  assign keep_prev = {keep[2:0], 1'b1};
  assign live_prev = {live[2:0], 1'b0};

  // Insert and shift down
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (ins_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (keep[i] || keep_prev[i]) begin
          entry_valid[i] <= 1'b1;
        end else begin
          entry_valid[i] <= live_prev[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      if (!keep[0]) begin
        entry_key[0]   <= ins_key;
        entry_index[0] <= ins_index;
      end
      for (int i = 1; i < 4; i++) begin
        if (keep[i]) begin
          entry_key[i]   <= entry_key[i];
          entry_index[i] <= entry_index[i];
        end else if (keep[i - 1]) begin
          entry_key[i]   <= ins_key;
          entry_index[i] <= ins_index;
        end else begin
          entry_key[i]   <= entry_key[i - 1];
          entry_index[i] <= entry_index[i - 1];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top_index[7 * i +: 7] = entry_index[i];
    end
  end

endmodule
