// Edit selector. For each position it finds the best of the eight edits' sums, in the tie
// order sub(A..T), ins(A..T), del, and forms the gain over the sum of the pass scores and
// the quality.
// In the last slot it works on the words as the combiner completes them, decides each
// position with one position of look-ahead and pushes the new template into the other
// ring from its end. A template that would pass 256 bases is cut by a bitwise search for
// the k-th smallest insertion gain over repeated walks of the banks, one walk a bit from
// the highest bit of the largest such gain, and is then written again.
// A round that scores a template made by several edits and finds S no higher than the
// round before drops it and writes the template before with that round's best single
// edit. The round ahead of the limit writes only its own best single edit.
// For the packer it walks the banks in ascending order and returns base and quality bytes.
module ccs_edit_selector (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          arm,
  input  logic          arm_register,
  input  logic [8:0]    arm_length,
  input  logic          arm_final,
  input  logic          arm_first,
  input  logic          arm_single,
  output logic          done,
  output logic          any,
  output logic          reverted,
  output logic [8:0]    new_length,
  output logic          capped,

  input  logic          live_valid,
  input  logic [7:0]    live_pos,
  input  logic [239:0]  live_sums,

  output logic          walk_read,
  output logic [7:0]    walk_pos,
  input  logic          walk_valid,
  input  logic [239:0]  bank_word,

  input  logic          rotate_event,
  output logic          walk_rotate,
  output logic          walk_register,
  output logic          walk_up,
  output logic          push,
  output logic          push_register,
  output logic [1:0]    push_base,
  output logic          tap_register,
  output logic [5:0]    tap_distance,
  input  logic [1:0]    tap_base,

  input  logic          quality_start,
  input  logic          quality_register,
  input  logic [8:0]    quality_length,
  input  logic          quality_request,
  input  logic [3:0]    quality_count,
  input  logic          quality_cancel,
  output logic          quality_valid,
  output logic [7:0]    quality_byte
);

  typedef enum logic [2:0] {
    IDLE,
    LIVE,
    LIVE_END,
    COUNT_START,
    COUNT_RUN,
    SEEK,
    APPLY_RUN,
    SINGLE_START
  } state_t;

  typedef enum logic [1:0] {
    MODE_LIVE,
    MODE_COUNT,
    MODE_APPLY,
    MODE_QUALITY
  } mode_t;

  state_t      state;
  mode_t       mode;
  logic        ring;
  logic [8:0]  length;
  logic        final_round;
  logic [6:0]  distance;
  logic [8:0]  insertions;
  logic [8:0]  deletions;
  logic [8:0]  chosen_count;
  logic [9:0]  grown_length;
  logic [8:0]  excess;
  logic [23:0] gain_limit;
  logic [8:0]  count_below_limit;
  logic [23:0] probe;
  logic [4:0]  search_bit;
  logic [8:0]  search_count;
  logic [23:0] insertion_gain_max;
  logic [4:0]  insertion_gain_bit;
  logic [8:0]  ties_dropped;
  logic        ring_at_end;
  logic        flush_done;
  logic        pipeline_busy;
  logic        quality_mode;

  // Round score and best single edit
  logic [23:0] round_score;
  logic [23:0] score_before;
  logic        several;
  logic [8:0]  length_before;
  logic        single_round;
  logic        single_walk;
  logic        single_fresh;
  logic        single_valid;
  logic [7:0]  single_pos;
  logic [3:0]  single_index;
  logic [24:0] single_gain;
  logic        single_ring;
  logic [8:0]  single_length;
  logic        push_ring;

  // Clock gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = !rst_n || arm || done || (state != IDLE) || quality_start || quality_request
                       || quality_cancel || quality_mode || pipeline_busy;

  ccs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Walker
  logic        walker_active;
  logic        walker_descending;
  logic        walker_ring;
  logic [8:0]  walker_position;
  logic [8:0]  walker_length;
  logic        walker_slow;
  logic        walker_wait;
  logic [8:0]  walker_budget;
  logic        walker_seek;
  logic        issue;
  logic        issue_last;
  logic [1:0]  issue_base;

  assign issue_last = walker_descending ? (walker_position == 9'd1) : (walker_position == walker_length);
  assign issue = walker_active && !walker_seek && !walker_wait
                 && (!quality_mode || walker_budget != 9'd0);
  assign walk_read = issue;
  assign walk_pos = 8'(walker_position - 9'd1);
  assign walk_register = walker_ring;
  assign walk_up = walker_descending;
  assign walk_rotate = (issue && !issue_last) || (walker_active && walker_seek);
  assign tap_register = (mode == MODE_LIVE) ? ring : walker_ring;
  assign tap_distance = (mode == MODE_LIVE) ? distance[5:0] : 6'd0;
  assign issue_base = tap_base;

  // The packer cancels only its own walk. The pipeline also carries the live round and
  // the count and apply walks, which a result reset must leave alone.
  logic walk_cancel;

  assign walk_cancel = quality_cancel && quality_mode;

  // Walk tags, aligned with the bank read
  logic [1:0]  tag_valid;
  logic [1:0][1:0] tag_base;
  logic [1:0][7:0] tag_pos;
  logic [1:0]  tag_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || walk_cancel) begin
      tag_valid <= 2'd0;
    end else begin
      tag_valid <= {tag_valid[0], issue};
    end
    tag_base <= {tag_base[0], issue_base};
    tag_pos <= {tag_pos[0], walk_pos};
    tag_last <= {tag_last[0], issue_last};
  end

  // Checks start once the domain has been in reset, since its state is unknown
  // before. The flag feeds only assertions, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The sequencer must stay within reach of the tap
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && state == LIVE && live_valid) begin
      assert (distance < 7'd64);
    end
  end

  // A round ahead of the limit applies one edit, so the limit round never drops its template
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && state == LIVE_END) begin
      assert (!(reverted && final_round));
    end
  end

  // Input select
  logic          in_valid;
  logic [239:0]  in_sums;
  logic [1:0]    in_base;
  logic [7:0]    in_pos;
  logic          in_last;

  always_comb begin
    if (mode == MODE_LIVE) begin
      in_valid = live_valid && (state == LIVE);
      in_sums = live_sums;
      in_base = tap_base;
      in_pos = live_pos;
      in_last = (live_pos == 8'd0);
    end else begin
      in_valid = walk_valid && tag_valid[1];
      in_sums = bank_word;
      in_base = tag_base[1];
      in_pos = tag_pos[1];
      in_last = tag_last[1];
    end
  end

  // Candidate tree
  typedef struct packed {
    logic        valid;
    logic [3:0]  index;
    logic [23:0] value;
  } candidate_t;

  function automatic candidate_t pick(candidate_t earlier, candidate_t later);
    if (later.valid && (!earlier.valid || signed'(later.value) > signed'(earlier.value))) begin
      return later;
    end
    return earlier;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [7:0]  pos;
    logic [1:0]  base;
    logic        last;
  } tag_t;

  tag_t          stage1_tag;
  tag_t          stage2_tag;
  tag_t          stage3_tag;
  tag_t          stage4_tag;
  logic [23:0]   stage1_score_sum;
  logic [23:0]   stage2_score_sum;
  logic [23:0]   stage3_score_sum;
  logic [23:0]   stage4_score_sum;
  candidate_t    stage1_best [5];
  candidate_t    stage2_best [3];
  candidate_t    stage3_best [2];
  candidate_t    stage4_best;

  // Leaves in tie order, without the unedited base
  candidate_t    leaf [9];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leaf[b] = {in_base != 2'(b), 4'(b), in_sums[24 * b +: 24]};
      leaf[b + 4] = {1'b1, 4'(b + 5), in_sums[24 * (b + 5) +: 24]};
    end
    leaf[8] = {1'b1, 4'd4, in_sums[96 +: 24]};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || walk_cancel) begin
      stage1_tag.valid <= 1'b0;
      stage2_tag.valid <= 1'b0;
      stage3_tag.valid <= 1'b0;
      stage4_tag.valid <= 1'b0;
    end else begin
      stage1_tag.valid <= in_valid;
      stage2_tag.valid <= stage1_tag.valid;
      stage3_tag.valid <= stage2_tag.valid;
      stage4_tag.valid <= stage3_tag.valid;
    end

    stage1_tag.pos <= in_pos;
    stage1_tag.base <= in_base;
    stage1_tag.last <= in_last;
    stage1_score_sum <= in_sums[216 +: 24];
    stage1_best[0] <= pick(leaf[0], leaf[1]);
    stage1_best[1] <= pick(leaf[2], leaf[3]);
    stage1_best[2] <= pick(leaf[4], leaf[5]);
    stage1_best[3] <= pick(leaf[6], leaf[7]);
    stage1_best[4] <= leaf[8];

    stage2_tag[10:0] <= stage1_tag[10:0];
    stage2_score_sum <= stage1_score_sum;
    stage2_best[0] <= pick(stage1_best[0], stage1_best[1]);
    stage2_best[1] <= pick(stage1_best[2], stage1_best[3]);
    stage2_best[2] <= stage1_best[4];

    stage3_tag[10:0] <= stage2_tag[10:0];
    stage3_score_sum <= stage2_score_sum;
    stage3_best[0] <= pick(stage2_best[0], stage2_best[1]);
    stage3_best[1] <= stage2_best[2];

    stage4_tag[10:0] <= stage3_tag[10:0];
    stage4_score_sum <= stage3_score_sum;
    stage4_best <= pick(stage3_best[0], stage3_best[1]);
  end

  // Gain and quality
  tag_t         gain_tag;
  logic [24:0]  gain;
  logic [3:0]   gain_index;
  logic [24:0]  margin;
  logic [5:0]   quality;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || walk_cancel) begin
      gain_tag.valid <= 1'b0;
    end else begin
      gain_tag.valid <= stage4_tag.valid;
    end
    gain_tag[10:0] <= stage4_tag[10:0];
    gain <= 25'(signed'(stage4_best.value)) - 25'(signed'(stage4_score_sum));
    gain_index <= stage4_best.index;
  end

  assign margin = -gain;
  assign quality = gain[24] ? ((margin[24:3] > 22'd63) ? 6'd63 : margin[8:3]) : 6'd0;
  assign quality_valid = gain_tag.valid && quality_mode;
  assign quality_byte = {quality, gain_tag.base};

  // Choice with one position of look-ahead
  logic        mid_valid;
  logic [24:0] mid_gain;
  logic [3:0]  mid_index;
  logic [1:0]  mid_base;
  logic [7:0]  mid_pos;
  logic        mid_last;
  logic        prior_valid;
  logic [24:0] prior_gain;
  logic        decide;
  logic        flush;
  logic        chosen;
  logic        beats_prior;
  logic        beats_following;
  logic        descending;

  assign descending = (mode == MODE_LIVE) || walker_descending;
  assign flush = mid_valid && mid_last && !(gain_tag.valid && mode != MODE_QUALITY);
  assign decide = mid_valid && ((gain_tag.valid && mode != MODE_QUALITY) || flush);

  // Descending, the prior position is j + 1 and must be beaten. Ascending, it is j - 1
  // and only has to be matched.
  always_comb begin
    if (descending) begin
      beats_prior = !prior_valid || (signed'(mid_gain) > signed'(prior_gain));
      beats_following = flush || (signed'(mid_gain) >= signed'(gain));
    end else begin
      beats_prior = !prior_valid || (signed'(mid_gain) >= signed'(prior_gain));
      beats_following = flush || (signed'(mid_gain) > signed'(gain));
    end
    chosen = !mid_gain[24] && (mid_gain != 25'd0) && beats_prior && beats_following;
  end

  // Highest set bit of the largest chosen insertion gain
  always_comb begin
    insertion_gain_bit = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (insertion_gain_max[b]) begin
        insertion_gain_bit = 5'(b);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || mode == MODE_QUALITY || state == IDLE || state == COUNT_START || state == SEEK) begin
      mid_valid <= 1'b0;
      prior_valid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_done || flush;
      if (gain_tag.valid) begin
        mid_valid <= 1'b1;
        mid_gain <= gain;
        mid_index <= gain_index;
        mid_base <= gain_tag.base;
        mid_pos <= gain_tag.pos;
        mid_last <= gain_tag.last;
        prior_valid <= mid_valid;
        prior_gain <= mid_gain;
      end else if (flush) begin
        mid_valid <= 1'b0;
      end
    end
  end

  // Applied edits and template pushes
  logic        applied;
  logic        dropped;
  logic [1:0]  queue_count;
  logic [1:0]  queue [4];
  logic [2:0]  queue_fill;

  // Insertions below the k-th smallest gain go, and of those at that gain the ones at
  // the highest positions, which the descending walk meets first
  logic drop_tie;

  assign drop_tie = (mid_gain[23:0] == gain_limit) && (ties_dropped < excess - count_below_limit);
  logic [3:0]  edit_index;
  logic        live_push;

  assign dropped = (mode == MODE_APPLY) && !single_walk && (mid_index >= 4'd5)
                   && ((mid_gain[23:0] < gain_limit) || drop_tie);
  assign applied = single_walk ? (decide && mid_pos == single_pos) : (decide && chosen && !dropped);
  assign edit_index = single_walk ? single_index : mid_index;
  assign live_push = (mode == MODE_LIVE) && !reverted && !single_round;
  assign push = (queue_fill != 3'd0);
  assign push_base = queue[0];
  assign push_register = push_ring;

  always_ff @(posedge gated_clk) begin
    logic [1:0] next_queue [4];
    logic [2:0] next_fill;

    if (!rst_n || state == IDLE) begin
      queue_fill <= 3'd0;
    end else begin
      next_fill = queue_fill;
      for (int k = 0; k < 4; k++) begin
        next_queue[k] = queue[k];
      end
      if (queue_fill != 3'd0) begin
        for (int k = 0; k < 3; k++) begin
          next_queue[k] = queue[k + 1];
        end
        next_fill = next_fill - 3'd1;
      end
      if (decide && (live_push || mode == MODE_APPLY)) begin
        if (!applied) begin
          next_queue[next_fill[1:0]] = mid_base;
          next_fill = next_fill + 3'd1;
        end else if (edit_index < 4'd4) begin
          next_queue[next_fill[1:0]] = edit_index[1:0];
          next_fill = next_fill + 3'd1;
        end else if (edit_index >= 4'd5) begin
          next_queue[next_fill[1:0]] = mid_base;
          next_queue[2'(next_fill + 3'd1)] = 2'(edit_index - 4'd5);
          next_fill = next_fill + 3'd2;
        end
      end
      for (int k = 0; k < 4; k++) begin
        queue[k] <= next_queue[k];
      end
      queue_fill <= next_fill;
    end
  end

  // Round control
  assign grown_length = {1'b0, length} + {1'b0, insertions} - {1'b0, deletions};
  assign pipeline_busy = (tag_valid != 2'd0) || stage1_tag.valid || stage2_tag.valid || stage3_tag.valid
                         || stage4_tag.valid || gain_tag.valid || mid_valid || (queue_fill != 3'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mode <= MODE_LIVE;
      done <= 1'b0;
      walker_active <= 1'b0;
      quality_mode <= 1'b0;
      reverted <= 1'b0;
      several <= 1'b0;
      single_round <= 1'b0;
      single_walk <= 1'b0;
    end else begin
      done <= 1'b0;

      // Walker
      if (walker_active) begin
        if (walker_seek) begin
          walker_position <= walker_position + 9'd1;
          if (walker_position + 9'd1 == walker_length) begin
            walker_active <= 1'b0;
          end
        end else if (walker_wait) begin
          walker_wait <= 1'b0;
        end else if (issue) begin
          walker_wait <= walker_slow;
          if (quality_mode) begin
            walker_budget <= walker_budget - 9'd1 + (quality_request ? {5'd0, quality_count} : 9'd0);
          end
          if (issue_last) begin
            walker_active <= 1'b0;
          end else if (walker_descending) begin
            walker_position <= walker_position - 9'd1;
          end else begin
            walker_position <= walker_position + 9'd1;
          end
        end else if (quality_request) begin
          walker_budget <= walker_budget + {5'd0, quality_count};
        end
      end

      // Counting walks
      if (decide && chosen && mode == MODE_COUNT && mid_index >= 4'd5 && mid_gain[23:0] < probe) begin
        search_count <= search_count + 9'd1;
      end
      if (decide && chosen && dropped && drop_tie) begin
        ties_dropped <= ties_dropped + 9'd1;
      end

      // Round score against the round before
      if (stage4_tag.valid && mode == MODE_LIVE && state == LIVE) begin
        round_score <= stage4_score_sum;
        reverted <= several && (signed'(stage4_score_sum) <= signed'(score_before));
      end

      // Best single edit, the highest position on a tie
      if (decide && mode == MODE_LIVE && !reverted) begin
        single_fresh <= 1'b0;
        if (chosen && !(mid_index >= 4'd5 && length == 9'd256)
            && (single_fresh || !single_valid || signed'(mid_gain) > signed'(single_gain))) begin
          single_valid <= 1'b1;
          single_pos <= mid_pos;
          single_index <= mid_index;
          single_gain <= mid_gain;
        end else if (single_fresh) begin
          single_valid <= 1'b0;
        end
      end

      // Live counts
      if (decide && chosen && mode == MODE_LIVE) begin
        any <= 1'b1;
        chosen_count <= chosen_count + 9'd1;
        if (mid_index == 4'd4) begin
          deletions <= deletions + 9'd1;
        end else if (mid_index >= 4'd5) begin
          insertions <= insertions + 9'd1;
          if (mid_gain[23:0] > insertion_gain_max) begin
            insertion_gain_max <= mid_gain[23:0];
          end
        end
      end

      if (live_valid && state == LIVE && !rotate_event) begin
        distance <= distance - 7'd1;
      end else if (rotate_event && !(live_valid && state == LIVE)) begin
        distance <= distance + 7'd1;
      end

      case (state)
        IDLE: begin
          if (arm) begin
            mode <= MODE_LIVE;
            ring <= arm_register;
            length <= arm_length;
            final_round <= arm_final;
            distance <= 7'd0;
            insertions <= 9'd0;
            deletions <= 9'd0;
            chosen_count <= 9'd0;
            insertion_gain_max <= 24'd0;
            any <= 1'b0;
            capped <= 1'b0;
            reverted <= 1'b0;
            single_round <= arm_single;
            single_walk <= 1'b0;
            single_fresh <= 1'b1;
            push_ring <= !arm_register;
            if (arm_first) begin
              several <= 1'b0;
            end
            state <= LIVE;
          end
          if (quality_start) begin
            mode <= MODE_QUALITY;
            quality_mode <= 1'b1;
            walker_active <= 1'b1;
            walker_seek <= 1'b0;
            walker_wait <= 1'b0;
            walker_slow <= 1'b0;
            walker_descending <= 1'b0;
            walker_ring <= quality_register;
            walker_length <= quality_length;
            walker_position <= 9'd1;
            walker_budget <= quality_request ? {5'd0, quality_count} : 9'd0;
          end
          if (quality_cancel || (quality_mode && !walker_active && !pipeline_busy)) begin
            quality_mode <= 1'b0;
            walker_active <= 1'b0;
            mode <= MODE_LIVE;
          end
        end

        // The last pushes drain from the queue while the next round is being started,
        // well before the sequencer reads the new ring
        LIVE: begin
          if (flush_done) begin
            state <= LIVE_END;
          end
        end

        // The dropped insertions leave the selection, which can leave it empty
        LIVE_END: begin
          new_length <= grown_length[8:0];
          if (grown_length > 10'd256) begin
            capped <= 1'b1;
            any <= (chosen_count > 9'(grown_length - 10'd256));
          end
          if (!reverted && !single_round) begin
            score_before <= round_score;
            length_before <= length;
            several <= ({1'b0, chosen_count} >= ((grown_length > 10'd256) ? grown_length - 10'd254 : 10'd2));
          end

          // The dropped template's ring takes the template before with its single edit
          if (reverted) begin
            any <= 1'b1;
            several <= 1'b0;
            single_ring <= !ring;
            single_length <= length_before;
            push_ring <= ring;
            state <= SINGLE_START;
          end else if (single_round) begin
            any <= single_valid;
            several <= 1'b0;
            single_ring <= ring;
            single_length <= length;
            if (single_valid) begin
              state <= SINGLE_START;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
          end else if (grown_length > 10'd256 && !final_round && chosen_count > 9'(grown_length - 10'd256)) begin
            excess <= 9'(grown_length - 10'd256);
            gain_limit <= 24'd0;
            count_below_limit <= 9'd0;
            ties_dropped <= 9'd0;
            search_bit <= insertion_gain_bit;
            ring_at_end <= 1'b0;
            state <= COUNT_START;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        COUNT_START: begin
          mode <= MODE_COUNT;
          probe <= gain_limit | (24'd1 << search_bit);
          search_count <= 9'd0;
          walker_active <= 1'b1;
          walker_seek <= 1'b0;
          walker_wait <= 1'b0;
          walker_slow <= 1'b0;
          walker_descending <= ring_at_end;
          walker_ring <= ring;
          walker_length <= length;
          walker_position <= ring_at_end ? length : 9'd1;
          ring_at_end <= !ring_at_end;
          state <= COUNT_RUN;
        end

        // Keep the probe when fewer than k chosen insertions have smaller gains
        COUNT_RUN: begin
          if (flush_done && !walker_active) begin
            if (search_count < excess) begin
              gain_limit <= probe;
              count_below_limit <= search_count;
            end
            search_bit <= search_bit - 5'd1;
            if (search_bit == 5'd0) begin
              state <= SEEK;
              walker_active <= !ring_at_end;
              walker_seek <= 1'b1;
              walker_descending <= 1'b0;
              walker_position <= 9'd1;
            end else begin
              state <= COUNT_START;
            end
          end
        end

        // Turn the source ring up until its last base is at the tap. One edit adds at
        // most one base to the queue, so this walk takes a position every cycle.
        SINGLE_START: begin
          single_walk <= 1'b1;
          new_length <= single_length + {8'd0, single_index >= 4'd5} - {8'd0, single_index == 4'd4};
          walker_active <= 1'b1;
          walker_seek <= 1'b1;
          walker_wait <= 1'b0;
          walker_slow <= 1'b0;
          walker_descending <= 1'b1;
          walker_ring <= single_ring;
          walker_length <= 9'd257;
          walker_position <= single_length;
          state <= SEEK;
        end

        SEEK: begin
          if (!walker_active) begin
            mode <= MODE_APPLY;
            walker_active <= 1'b1;
            walker_seek <= 1'b0;
            walker_wait <= 1'b0;
            walker_slow <= !single_walk;
            walker_descending <= 1'b1;
            walker_position <= single_walk ? single_length : length;
            state <= APPLY_RUN;
          end
        end

        APPLY_RUN: begin
          if (flush_done && !walker_active && queue_fill == 3'd0) begin
            if (!single_walk) begin
              new_length <= 9'd256;
            end
            mode <= MODE_LIVE;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
