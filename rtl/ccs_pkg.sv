// Shared types and saturating arithmetic of the aligner
package ccs_pkg;

  localparam logic signed [15:0] FLOOR = 16'sh8000;

  // One subread row as it travels through the band
  typedef struct packed {
    logic       in_range;
    logic       has_base;
    logic [1:0] base;
    logic [7:0] match_penalty;
    logic [7:0] mismatch_penalty;
    logic [7:0] insert_penalty;
  } row_t;

  // One template column as it travels through the band
  typedef struct packed {
    logic              last;
    logic              store_only;
    logic              match_block;
    logic signed [1:0] delta;
    logic [7:0]        match_penalty;
    logic [7:0]        branch_penalty;
    logic [7:0]        stick_penalty;
    logic [7:0]        delete_penalty;
    logic [1:0]        match_base;
    logic [1:0]        next_base;
    logic [1:0]        base;
  } column_t;

  // Constants of one column for the scorer lanes' entry stage: the offset
  // pt[4 t[j-1] + n][delete] - pt[4 t[j-1] + n][match] of each base n
  typedef struct packed {
    logic              first_position;
    logic [3:0][8:0]   offset;
  } scorer_entry_t;

  // Constants of one group for the scorer lanes' chain stage: the insert
  // penalties of column j-1 in each context 4 t[j-1] + n, and the offset
  // pt[c][delete] - pt[c][match] of each edited context c
  typedef struct packed {
    logic              group1;
    logic              first_position;
    logic [1:0]        delete_slot;
    logic [1:0]        delete_base;
    logic [3:0][7:0]   branch;
    logic [3:0][7:0]   stick;
    logic [3:0][8:0]   offset;
  } scorer_chain_t;

  function automatic logic signed [15:0] sub_sat(input logic signed [15:0] score, input logic [8:0] penalty);
    logic signed [16:0] difference;
    difference = {score[15], score} - {8'd0, penalty};
    return (difference[16] & ~difference[15]) ? FLOOR : difference[15:0];
  endfunction

  function automatic logic signed [15:0] add_sat(input logic signed [15:0] left, input logic signed [15:0] right);
    logic signed [16:0] sum;
    sum = {left[15], left} + {right[15], right};
    return (sum[16] & ~sum[15]) ? FLOOR : sum[15:0];
  endfunction

  // Sums of up to three non-positive terms, saturated once at the floor
  function automatic logic signed [15:0] floor_sat(input logic signed [17:0] sum);
    return (sum < -18'sd32768) ? FLOOR : sum[15:0];
  endfunction

  function automatic logic signed [17:0] max_wide(input logic signed [17:0] left, input logic signed [17:0] right);
    return (left > right) ? left : right;
  endfunction

  function automatic logic signed [15:0] max_score(input logic signed [15:0] left, input logic signed [15:0] right);
    return (left > right) ? left : right;
  endfunction

endpackage
