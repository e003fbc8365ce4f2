// Unit bench of ccs_aligner: one forward and one backward pass from a pass case
`timescale 1ns / 1ps

module aligner_tb;

  parameter int BAND_WIDTH = 24;

  localparam int MAX_WORDS = 8192;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [7:0]  cfg_data = '0;
  logic        tpl_valid = 1'b0;
  logic [1:0]  tpl_base = '0;
  logic [1:0]  tpl_next = '0;
  logic        tpl_shift = 1'b0;
  logic        tpl_last = 1'b0;
  logic        srl_valid = 1'b0;
  logic [6:0]  srl_addr = '0;
  logic [63:0] srl_data = '0;
  logic        ctl_start = 1'b0;
  logic        ctl_dir = 1'b0;
  logic        ctl_active = 1'b0;
  logic        ctl_half = 1'b0;
  logic [7:0]  ctl_tlen = '0;
  logic [7:0]  ctl_slen = '0;
  logic [7:0]  ctl_span = '0;
  logic        ctl_done;
  logic        scr_valid;
  logic        scr_group;
  logic [7:0]  scr_pos;
  logic [79:0] scr_score;
  logic [7:0]  scan_out;

  always #0.588 core_clk = ~core_clk;

  ccs_aligner #(
    .BAND_WIDTH (BAND_WIDTH)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .tpl_valid  (tpl_valid),
    .tpl_base   (tpl_base),
    .tpl_next   (tpl_next),
    .tpl_shift  (tpl_shift),
    .tpl_last   (tpl_last),
    .srl_valid  (srl_valid),
    .srl_addr   (srl_addr),
    .srl_data   (srl_data),
    .ctl_start  (ctl_start),
    .ctl_dir    (ctl_dir),
    .ctl_active (ctl_active),
    .ctl_half   (ctl_half),
    .ctl_tlen   (ctl_tlen),
    .ctl_slen   (ctl_slen),
    .ctl_span   (ctl_span),
    .ctl_done   (ctl_done),
    .scr_valid  (scr_valid),
    .scr_group  (scr_group),
    .scr_pos    (scr_pos),
    .scr_score  (scr_score),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Case words
  logic [31:0] words [MAX_WORDS];
  int          template_length;
  int          read_length;
  int          span;
  int          template_base;
  int          read_base;
  int          expect_base;
  int          half;
  int          gap;
  int          noise;
  int          corrupt;
  int          turn;
  int          active;
  string       case_file;

  function automatic int base_at(int j);
    return int'(words[template_base + ((j > template_length) ? template_length : j) - 1] & 3);
  endfunction

  function automatic bit opportunity(int j);
    return (j * span) / template_length > ((j - 1) * span) / template_length;
  endfunction

  int forward_cycles;
  int backward_cycles;
  int start_cycle;
  int now;

  always @(posedge core_clk) begin
    now <= now + 1;
  end

  // Score beats
  int beats;
  int errors;
  int expect_index;

  always @(posedge core_clk) begin
    if (scr_valid && active == 0) begin
      errors++;
      $display("score beat from an inactive pass");
    end else if (scr_valid) begin
      int expected_group;
      int expected_position;
      int count;
      expected_group = (beats % 2 == 0) ? 0 : 1;
      count = 5;
      expected_position = int'(words[expect_index]);
      if (beats >= 2 * template_length) begin
        errors++;
        $display("BEAT %0d unexpected: group %0d position %0d", beats, scr_group, scr_pos);
      end else begin
        if (scr_group != expected_group[0] || scr_pos != expected_position[7:0]) begin
          errors++;
          if (errors < 10) begin
            $display("BEAT %0d header: got group %0d position %0d, expected group %0d position %0d",
                     beats, scr_group, scr_pos, expected_group, expected_position);
          end
        end
        for (int n = 0; n < count; n++) begin
          logic [15:0] expected_score;
          expected_score = words[expect_index + 1 + n][15:0];
          if (scr_score[16*n +: 16] !== expected_score) begin
            errors++;
            if (errors < 10) begin
              $display("BEAT %0d position %0d group %0d score %0d: got %0d expected %0d", beats, scr_pos,
                       scr_group, n, $signed(scr_score[16*n +: 16]), $signed(expected_score));
            end
          end
        end
        expect_index = expect_index + 1 + count;
      end
      beats++;
    end
  end

  // Control outputs must be known once the reset has been applied
  bit reset_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && core_rst_n && (^{ctl_done, scr_valid, scan_out} === 1'bx)) begin
      errors++;
      $display("unknown control output: ctl_done %b scr_valid %b scan_out %b", ctl_done, scr_valid, scan_out);
    end
  end

  task automatic cycle(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Idle-half writes that share the buffer port with the pass
  bit noise_on;
  int noise_phase;

  always @(posedge core_clk) begin
    #0.1;
    if (noise_on) begin
      noise_phase++;
      srl_valid <= (noise == 1) ? (noise_phase % 2 == 0) : (noise_phase % 3 != 0);
      srl_addr <= 7'((1 - half) * 64 + ($urandom % 64));
      srl_data <= {$urandom, $urandom};
    end
  end

  task automatic start_pass(bit direction);
    start_cycle = now + 1;
    ctl_start = 1'b1;
    ctl_dir = direction;
    ctl_active = active[0];
    ctl_half = half[0];
    ctl_tlen = 8'(template_length - 1);
    ctl_slen = 8'(read_length - 1);
    ctl_span = 8'(span);
    cycle(1);
    ctl_start = 1'b0;
  endtask

  task automatic send_column(int j, bit last, bit shift);
    tpl_valid = 1'b1;
    tpl_base = (j == 0) ? 2'd0 : 2'(base_at(j));
    tpl_next = (j == 0) ? 2'd0 : 2'(base_at(j + 1));
    tpl_shift = shift;
    tpl_last = last;
    cycle(1);
    tpl_valid = 1'b0;
    tpl_shift = 1'b0;
    tpl_last = 1'b0;
  endtask

  task automatic wait_done(output int cycles);
    int waited;
    waited = 0;
    while (!ctl_done) begin
      cycle(1);
      waited++;
      if (waited > 20000) begin
        $display("BENCH FAIL timeout waiting for ctl_done");
        $finish;
      end
    end
    cycles = now - start_cycle;
  endtask


  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("BENCH FAIL no +case given");
      $finish;
    end
    if (!$value$plusargs("gap=%d", gap)) gap = 2;
    if (!$value$plusargs("noise=%d", noise)) noise = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("turn=%d", turn)) turn = 0;
    if (!$value$plusargs("active=%d", active)) active = 1;
    half = 1;
    for (int i = 0; i < MAX_WORDS; i++) words[i] = 32'hffff_ffff;
    $readmemh(case_file, words);
    if (words[0] == 32'hffff_ffff || words[0] + 1 > MAX_WORDS) begin
      $display("BENCH FAIL cannot read %s", case_file);
      $finish;
    end
    template_length = int'(words[1]) + 1;
    read_length = int'(words[2]) + 1;
    span = int'(words[3]);
    if (int'(words[4]) != BAND_WIDTH) begin
      $display("BENCH FAIL case is for band width %0d, bench has %0d", words[4], BAND_WIDTH);
      $finish;
    end
    template_base = 5 + 64 + 48;
    read_base = template_base + template_length;
    expect_base = read_base + read_length;
    expect_index = expect_base;
    if (expect_base + 12 * template_length != int'(words[0]) + 1) begin
      $display("BENCH FAIL %s holds %0d words, expected %0d", case_file, words[0], expect_base + 12 * template_length - 1);
      $finish;
    end
    if (corrupt != 0) begin
      words[expect_base + 2] = words[expect_base + 2] ^ 32'h1;
    end
    $display("case %s: T %0d L %0d s %0d W %0d", case_file, template_length, read_length, span, BAND_WIDTH);

    // Reset
    cycle(20);
    core_rst_n = 1'b1;
    cycle(3);

    // Tables
    for (int i = 0; i < 64 + 48; i++) begin
      cfg_valid = 1'b1;
      cfg_addr = (i < 64) ? 7'(i) : 7'(64 + 4 * ((i - 64) / 3) + (i - 64) % 3);
      cfg_data = words[5 + i][7:0];
      cycle(1);
    end
    cfg_valid = 1'b0;

    // Subread into its half, one word every other cycle
    for (int w = 0; w < (read_length + 7) / 8; w++) begin
      logic [63:0] data;
      data = '0;
      for (int n = 0; n < 8; n++) begin
        if (8 * w + n < read_length) begin
          data[8*n +: 8] = words[read_base + 8 * w + n][7:0];
        end
      end
      srl_valid = 1'b1;
      srl_addr = 7'(half * 64 + w);
      srl_data = data;
      cycle(1);
      srl_valid = 1'b0;
      cycle(1);
    end
    cycle(4);
    noise_phase = $urandom % 3;
    noise_on = noise != 0;

    // Forward pass
    start_pass(1'b0);
    cycle(gap - 1);
    for (int j = 1; j <= template_length; j++) begin
      bit shift;
      shift = opportunity(j);
      if (j > 1) begin
        cycle(shift ? 2 : 1);
      end
      send_column(j, j == template_length, shift);
    end
    wait_done(forward_cycles);

    // Backward pass
    cycle(turn);
    start_pass(1'b1);
    cycle(gap - 1);
    for (int j = template_length; j >= 0; j--) begin
      if (j < template_length) begin
        cycle(opportunity(j + 1) ? 2 : 1);
      end
      send_column(j, j == 0, (j >= 1) ? opportunity(j) : 1'b0);
    end
    wait_done(backward_cycles);
    noise_on = 0;
    srl_valid = 1'b0;
    cycle(4);

    if (beats != (active != 0 ? 2 * template_length : 0)) begin
      errors++;
      $display("got %0d score beats, expected %0d", beats, active != 0 ? 2 * template_length : 0);
    end
    $display("checked %0d score beats, %0d errors", beats, errors);
    $display("FIGURE forward_cycles %0d backward_cycles %0d", forward_cycles, backward_cycles);
    if (errors == 0) begin
      $display("BENCH PASS %s", case_file);
    end else begin
      $display("BENCH FAIL %s", case_file);
    end
    $finish;
  end

endmodule
