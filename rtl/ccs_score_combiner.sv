// Score combiner. Adds the five scores of the active partitions for each position and
// candidate group and accumulates the nine 24-bit candidate sums of position j and the
// sum of the pass scores in bank j mod 4, address j div 4, by read, add and write back. The first slot of a round writes without
// reading. In the last slot each completed word also goes to the edit selector, and
// between passes the selector reads the banks through the same path.
module ccs_score_combiner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        scr_valid,
  input  logic [3:0]        scr_group,
  input  logic [3:0][7:0]   scr_pos,
  input  logic [3:0][79:0]  scr_score,

  input  logic              active,
  input  logic              first,
  input  logic              last,
  input  logic [3:0]        mask,

  input  logic              walk_read,
  input  logic [7:0]        walk_pos,
  output logic              walk_valid,
  output logic [239:0]      bank_word,

  output logic              live_valid,
  output logic [7:0]        live_pos,
  output logic [239:0]      live_sums
);

  // Partition boundary registers
  logic [3:0]        score_valid;
  logic [3:0]        score_group;
  logic [3:0][7:0]   score_pos;
  logic [3:0][79:0]  score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 4'd0;
    end else begin
      score_valid <= scr_valid;
    end
    score_group <= scr_group;
    score_pos <= scr_pos;
    score <= scr_score;
  end

  // Checks start once the domain has been in reset, since its state is unknown
  // before. The flag feeds only assertions, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Lockstep check: active partitions deliver the same position and group together
  always_ff @(posedge clk) begin
    for (int p = 1; p < 4; p++) begin
      if (checks_armed && rst_n && active && mask[p]) begin
        assert (score_valid[p] == score_valid[0]
                                 && (!score_valid[0] || (score_group[p] == score_group[0]
                                                         && score_pos[p] == score_pos[0])));
      end
    end
  end

  // Clock gate
  logic gated_clk;
  logic pipeline_busy;
  logic gate_enable;

  assign gate_enable = !rst_n || active || walk_read || pipeline_busy;

  ccs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Bank requests
  logic        combine_read;
  logic        write_pending;
  logic [7:0]  write_pos;
  logic [239:0] word;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [3:0][5:0] bank_address;
  logic [255:0] bank_read_data [4];

  assign combine_read = active && score_valid[0] && !score_group[0] && !first;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;

    assign read_here = (combine_read && score_pos[0][1:0] == b[1:0]) || (walk_read && walk_pos[1:0] == b[1:0]);
    assign bank_write[b] = write_pending && (write_pos[1:0] == b[1:0]);
    assign bank_enable[b] = bank_write[b] || read_here;
    assign bank_address[b] = bank_write[b] ? write_pos[7:2] : (combine_read ? score_pos[0][7:2] : walk_pos[7:2]);

    ccs_sram_64x256 u_bank (
      .clk        (gated_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({16'd0, word}),
      .read_data  (bank_read_data[b])
    );
  end

  // Read data register
  logic       read_issued;
  logic [1:0] read_bank;
  logic       walk_issued;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      walk_issued <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      read_issued <= combine_read || walk_read;
      walk_issued <= walk_read;
      walk_valid <= walk_issued;
    end
    read_bank <= combine_read ? score_pos[0][1:0] : walk_pos[1:0];
    if (read_issued) begin
      bank_word <= bank_read_data[read_bank][239:0];
    end
  end

  // Partition sums: pairs, then totals
  logic [3:0][4:0][16:0] term;

  for (genvar p = 0; p < 4; p++) begin : g_term
    for (genvar l = 0; l < 5; l++) begin : g_lane
      assign term[p][l] = mask[p] ? 17'(signed'(score[p][16 * l +: 16])) : 17'd0;
    end
  end

  logic              pair_valid;
  logic              pair_group;
  logic [7:0]        pair_pos;
  logic [4:0][16:0]  pair_low;
  logic [4:0][16:0]  pair_high;
  logic              total_valid;
  logic              total_group;
  logic [7:0]        total_pos;
  logic [4:0][17:0]  total;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      pair_valid <= active && score_valid[0];
      total_valid <= pair_valid;
    end
    pair_group <= score_group[0];
    pair_pos <= score_pos[0];
    for (int l = 0; l < 5; l++) begin
      pair_low[l] <= term[0][l] + term[1][l];
      pair_high[l] <= term[2][l] + term[3][l];
    end
    total_group <= pair_group;
    total_pos <= pair_pos;
    for (int l = 0; l < 5; l++) begin
      total[l] <= 18'(signed'(pair_low[l])) + 18'(signed'(pair_high[l]));
    end
  end

  // Accumulate into the word and write it back
  logic [239:0] base;

  assign base = first ? 240'd0 : bank_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= total_valid && total_group;
    end
    if (total_valid) begin
      if (!total_group) begin
        for (int l = 0; l < 5; l++) begin
          word[24 * l +: 24] <= base[24 * l +: 24] + 24'(signed'(total[l]));
        end
      end else begin
        for (int l = 0; l < 5; l++) begin
          word[24 * (l + 5) +: 24] <= base[24 * (l + 5) +: 24] + 24'(signed'(total[l]));
        end
        write_pos <= total_pos;
      end
    end
  end

  assign pipeline_busy = read_issued || walk_issued || walk_valid || pair_valid || total_valid || write_pending;

  // Last slot: the completed word goes on to the selector
  assign live_valid = write_pending && last;
  assign live_pos = write_pos;
  assign live_sums = word;

endmodule
