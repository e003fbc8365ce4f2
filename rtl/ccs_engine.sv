// auxerre-ccs engine: dispatcher, pass scheduling, four aligner partitions, score banks,
// edit selection and the consensus stream
module ccs_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         res_clk,
  input  logic         res_rst_n,

  input  logic         lnk_valid,
  input  logic [63:0]  lnk_data,
  output logic         lnk_credit,

  output logic         cns_tvalid,
  input  logic         cns_tready,
  output logic [63:0]  cns_tdata,
  output logic [7:0]   cns_tkeep,
  output logic         cns_tlast,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic result_reset_core_n;
  logic result_reset_n;

  ccs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  ccs_reset_sync u_result_reset_core (
    .clk       (core_clk),
    .rst_n_pin (res_rst_n),
    .test_mode (test_mode),
    .rst_n     (result_reset_core_n)
  );

  ccs_reset_sync u_result_reset (
    .clk       (res_clk),
    .rst_n_pin (res_rst_n),
    .test_mode (test_mode),
    .rst_n     (result_reset_n)
  );

  // Link and decoder
  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_take;
  logic               engine_idle;
  logic               store_write;
  logic [8:0]         store_write_line;
  logic [127:0]       store_write_data;
  logic [9:0]         store_tail;
  logic [9:0]         store_committed;
  logic [3:0]         cfg_valid;
  logic [3:0][6:0]    cfg_addr;
  logic [3:0][7:0]    cfg_data;

  ccs_link_receiver u_link_receiver (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .lnk_valid  (lnk_valid),
    .lnk_data   (lnk_data),
    .lnk_credit (lnk_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  ccs_packet_decoder u_packet_decoder (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_take        (head_take),
    .engine_idle      (engine_idle),
    .store_write      (store_write),
    .store_write_line (store_write_line),
    .store_write_data (store_write_data),
    .store_tail       (store_tail),
    .store_committed  (store_committed),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  // Window store
  logic [2:0]         read_request;
  logic [2:0][8:0]    read_line;
  logic [2:0]         read_grant;
  logic [2:0]         read_valid;
  logic [127:0]       read_data;

  ccs_window_store u_window_store (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .write        (store_write),
    .write_line   (store_write_line),
    .write_data   (store_write_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Scheduler
  logic               load_start;
  logic               load_register;
  logic [8:0]         load_line;
  logic [8:0]         load_length;
  logic               load_busy;
  logic               pass_start;
  logic               pass_backward;
  logic               pass_register;
  logic [8:0]         pass_length;
  logic [7:0]         pass_span;
  logic               pass_busy;
  logic               stream_start;
  logic [2:0]         stream_slot;
  logic               stream_half;
  logic [8:0]         stream_first_line;
  logic [4:0]         stream_passes;
  logic [191:0]       length_last;
  logic               stream_busy;
  logic               combine_active;
  logic               combine_first;
  logic               combine_last;
  logic [3:0]         combine_mask;
  logic               select_arm;
  logic               select_register;
  logic [8:0]         select_length;
  logic               select_final;
  logic               select_first;
  logic               select_single;
  logic               select_done;
  logic               select_any;
  logic               select_reverted;
  logic [8:0]         select_new_length;
  logic               select_capped;
  logic               descriptor_valid;
  logic               descriptor_report;
  logic [15:0]        descriptor_id;
  logic [8:0]         descriptor_length;
  logic [3:0]         descriptor_rounds;
  logic [3:0]         descriptor_status;
  logic               descriptor_capped;
  logic               descriptor_limit;
  logic               descriptor_register;
  logic               descriptor_take;
  logic               packer_holding;
  logic [3:0]         ctl_start;
  logic [3:0]         ctl_dir;
  logic [3:0]         ctl_active;
  logic [3:0]         ctl_half;
  logic [3:0][7:0]    ctl_tlen;
  logic [3:0][7:0]    ctl_slen;
  logic [3:0][7:0]    ctl_span;
  logic [3:0]         ctl_done;

  ccs_pass_scheduler u_pass_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .store_tail          (store_tail),
    .store_committed     (store_committed),
    .store_request       (read_request[0]),
    .store_line          (read_line[0]),
    .store_grant         (read_grant[0]),
    .store_valid         (read_valid[0]),
    .store_data          (read_data),
    .engine_idle         (engine_idle),
    .load_start          (load_start),
    .load_register       (load_register),
    .load_line           (load_line),
    .load_length         (load_length),
    .load_busy           (load_busy),
    .pass_start          (pass_start),
    .pass_backward       (pass_backward),
    .pass_register       (pass_register),
    .pass_length         (pass_length),
    .pass_span           (pass_span),
    .stream_start        (stream_start),
    .stream_slot         (stream_slot),
    .stream_half         (stream_half),
    .stream_first_line   (stream_first_line),
    .stream_passes       (stream_passes),
    .length_last         (length_last),
    .stream_busy         (stream_busy),
    .combine_active      (combine_active),
    .combine_first       (combine_first),
    .combine_last        (combine_last),
    .combine_mask        (combine_mask),
    .select_arm          (select_arm),
    .select_register     (select_register),
    .select_length       (select_length),
    .select_final        (select_final),
    .select_first        (select_first),
    .select_single       (select_single),
    .select_done         (select_done),
    .select_any          (select_any),
    .select_reverted     (select_reverted),
    .select_new_length   (select_new_length),
    .select_capped       (select_capped),
    .descriptor_valid    (descriptor_valid),
    .descriptor_report   (descriptor_report),
    .descriptor_id       (descriptor_id),
    .descriptor_length   (descriptor_length),
    .descriptor_rounds   (descriptor_rounds),
    .descriptor_status   (descriptor_status),
    .descriptor_capped   (descriptor_capped),
    .descriptor_limit    (descriptor_limit),
    .descriptor_register (descriptor_register),
    .descriptor_take     (descriptor_take),
    .packer_holding      (packer_holding),
    .ctl_start           (ctl_start),
    .ctl_dir             (ctl_dir),
    .ctl_active          (ctl_active),
    .ctl_half            (ctl_half),
    .ctl_tlen            (ctl_tlen),
    .ctl_slen            (ctl_slen),
    .ctl_span            (ctl_span),
    .ctl_done            (ctl_done)
  );

  // Subreads
  logic [3:0]         srl_valid;
  logic [3:0][6:0]    srl_addr;
  logic [3:0][63:0]   srl_data;

  ccs_subread_streamer u_subread_streamer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (stream_start),
    .slot          (stream_slot),
    .half          (stream_half),
    .first_line    (stream_first_line),
    .passes        (stream_passes),
    .length_last   (length_last),
    .busy          (stream_busy),
    .store_request (read_request[2]),
    .store_line    (read_line[2]),
    .store_grant   (read_grant[2]),
    .store_valid   (read_valid[2]),
    .store_data    (read_data),
    .srl_valid     (srl_valid),
    .srl_addr      (srl_addr),
    .srl_data      (srl_data)
  );

  // Template
  logic [3:0]         tpl_valid;
  logic [3:0][1:0]    tpl_base;
  logic [3:0][1:0]    tpl_next;
  logic [3:0]         tpl_shift;
  logic [3:0]         tpl_last;
  logic               rotate_event;
  logic               walk_rotate;
  logic               walk_register;
  logic               walk_up;
  logic               push;
  logic               push_register;
  logic [1:0]         push_base;
  logic               tap_register;
  logic [5:0]         tap_distance;
  logic [1:0]         tap_base;

  ccs_template_sequencer u_template_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .load_start    (load_start),
    .load_register (load_register),
    .load_line     (load_line),
    .load_length   (load_length),
    .load_busy     (load_busy),
    .store_request (read_request[1]),
    .store_line    (read_line[1]),
    .store_grant   (read_grant[1]),
    .store_valid   (read_valid[1]),
    .store_data    (read_data),
    .pass_start    (pass_start),
    .pass_backward (pass_backward),
    .pass_register (pass_register),
    .pass_length   (pass_length),
    .pass_span     (pass_span),
    .pass_busy     (pass_busy),
    .rotate_event  (rotate_event),
    .tpl_valid     (tpl_valid),
    .tpl_base      (tpl_base),
    .tpl_next      (tpl_next),
    .tpl_shift     (tpl_shift),
    .tpl_last      (tpl_last),
    .walk_rotate   (walk_rotate),
    .walk_register (walk_register),
    .walk_up       (walk_up),
    .push          (push),
    .push_register (push_register),
    .push_base     (push_base),
    .tap_register  (tap_register),
    .tap_distance  (tap_distance),
    .tap_base      (tap_base)
  );

  // Partitions
  logic [3:0]         partition_rst_n;
  logic [3:0]         scr_valid;
  logic [3:0]         scr_group;
  logic [3:0][7:0]    scr_pos;
  logic [3:0][79:0]   scr_score;

  always_ff @(posedge core_clk) begin
    partition_rst_n <= {4{core_reset_n}};
  end

  ccs_aligner u_aligner0 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .tpl_valid  (tpl_valid[0]),
    .tpl_base   (tpl_base[0]),
    .tpl_next   (tpl_next[0]),
    .tpl_shift  (tpl_shift[0]),
    .tpl_last   (tpl_last[0]),
    .srl_valid  (srl_valid[0]),
    .srl_addr   (srl_addr[0]),
    .srl_data   (srl_data[0]),
    .ctl_start  (ctl_start[0]),
    .ctl_dir    (ctl_dir[0]),
    .ctl_active (ctl_active[0]),
    .ctl_half   (ctl_half[0]),
    .ctl_tlen   (ctl_tlen[0]),
    .ctl_slen   (ctl_slen[0]),
    .ctl_span   (ctl_span[0]),
    .ctl_done   (ctl_done[0]),
    .scr_valid  (scr_valid[0]),
    .scr_group  (scr_group[0]),
    .scr_pos    (scr_pos[0]),
    .scr_score  (scr_score[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  ccs_aligner u_aligner1 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .tpl_valid  (tpl_valid[1]),
    .tpl_base   (tpl_base[1]),
    .tpl_next   (tpl_next[1]),
    .tpl_shift  (tpl_shift[1]),
    .tpl_last   (tpl_last[1]),
    .srl_valid  (srl_valid[1]),
    .srl_addr   (srl_addr[1]),
    .srl_data   (srl_data[1]),
    .ctl_start  (ctl_start[1]),
    .ctl_dir    (ctl_dir[1]),
    .ctl_active (ctl_active[1]),
    .ctl_half   (ctl_half[1]),
    .ctl_tlen   (ctl_tlen[1]),
    .ctl_slen   (ctl_slen[1]),
    .ctl_span   (ctl_span[1]),
    .ctl_done   (ctl_done[1]),
    .scr_valid  (scr_valid[1]),
    .scr_group  (scr_group[1]),
    .scr_pos    (scr_pos[1]),
    .scr_score  (scr_score[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  ccs_aligner u_aligner2 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .tpl_valid  (tpl_valid[2]),
    .tpl_base   (tpl_base[2]),
    .tpl_next   (tpl_next[2]),
    .tpl_shift  (tpl_shift[2]),
    .tpl_last   (tpl_last[2]),
    .srl_valid  (srl_valid[2]),
    .srl_addr   (srl_addr[2]),
    .srl_data   (srl_data[2]),
    .ctl_start  (ctl_start[2]),
    .ctl_dir    (ctl_dir[2]),
    .ctl_active (ctl_active[2]),
    .ctl_half   (ctl_half[2]),
    .ctl_tlen   (ctl_tlen[2]),
    .ctl_slen   (ctl_slen[2]),
    .ctl_span   (ctl_span[2]),
    .ctl_done   (ctl_done[2]),
    .scr_valid  (scr_valid[2]),
    .scr_group  (scr_group[2]),
    .scr_pos    (scr_pos[2]),
    .scr_score  (scr_score[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  ccs_aligner u_aligner3 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .tpl_valid  (tpl_valid[3]),
    .tpl_base   (tpl_base[3]),
    .tpl_next   (tpl_next[3]),
    .tpl_shift  (tpl_shift[3]),
    .tpl_last   (tpl_last[3]),
    .srl_valid  (srl_valid[3]),
    .srl_addr   (srl_addr[3]),
    .srl_data   (srl_data[3]),
    .ctl_start  (ctl_start[3]),
    .ctl_dir    (ctl_dir[3]),
    .ctl_active (ctl_active[3]),
    .ctl_half   (ctl_half[3]),
    .ctl_tlen   (ctl_tlen[3]),
    .ctl_slen   (ctl_slen[3]),
    .ctl_span   (ctl_span[3]),
    .ctl_done   (ctl_done[3]),
    .scr_valid  (scr_valid[3]),
    .scr_group  (scr_group[3]),
    .scr_pos    (scr_pos[3]),
    .scr_score  (scr_score[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // The flow stitches the top's own chains onto these outputs
  assign scan_out[39:32] = 8'd0;

  // Scores and selection
  logic               walk_read;
  logic [7:0]         walk_pos;
  logic               walk_valid;
  logic [239:0]       bank_word;
  logic               live_valid;
  logic [7:0]         live_pos;
  logic [239:0]       live_sums;

  ccs_score_combiner u_score_combiner (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scr_valid  (scr_valid),
    .scr_group  (scr_group),
    .scr_pos    (scr_pos),
    .scr_score  (scr_score),
    .active     (combine_active),
    .first      (combine_first),
    .last       (combine_last),
    .mask       (combine_mask),
    .walk_read  (walk_read),
    .walk_pos   (walk_pos),
    .walk_valid (walk_valid),
    .bank_word  (bank_word),
    .live_valid (live_valid),
    .live_pos   (live_pos),
    .live_sums  (live_sums)
  );

  logic               quality_start;
  logic               quality_register;
  logic [8:0]         quality_length;
  logic               quality_request;
  logic [3:0]         quality_count;
  logic               quality_cancel;
  logic               quality_valid;
  logic [7:0]         quality_byte;

  ccs_edit_selector u_edit_selector (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .arm              (select_arm),
    .arm_register     (select_register),
    .arm_length       (select_length),
    .arm_final        (select_final),
    .arm_first        (select_first),
    .arm_single       (select_single),
    .done             (select_done),
    .any              (select_any),
    .reverted         (select_reverted),
    .new_length       (select_new_length),
    .capped           (select_capped),
    .live_valid       (live_valid),
    .live_pos         (live_pos),
    .live_sums        (live_sums),
    .walk_read        (walk_read),
    .walk_pos         (walk_pos),
    .walk_valid       (walk_valid),
    .bank_word        (bank_word),
    .rotate_event     (rotate_event),
    .walk_rotate      (walk_rotate),
    .walk_register    (walk_register),
    .walk_up          (walk_up),
    .push             (push),
    .push_register    (push_register),
    .push_base        (push_base),
    .tap_register     (tap_register),
    .tap_distance     (tap_distance),
    .tap_base         (tap_base),
    .quality_start    (quality_start),
    .quality_register (quality_register),
    .quality_length   (quality_length),
    .quality_request  (quality_request),
    .quality_count    (quality_count),
    .quality_cancel   (quality_cancel),
    .quality_valid    (quality_valid),
    .quality_byte     (quality_byte)
  );

  // Result path
  logic               fifo_write;
  logic [72:0]        fifo_write_data;
  logic [1:0]         fifo_level;
  logic               fifo_read;
  logic               fifo_read_valid;
  logic [72:0]        fifo_read_data;
  logic               accepted_toggle;
  logic               accepted_toggle_core;
  logic               restarting;
  logic               restarting_result;

  ccs_packer u_packer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .result_rst_n        (result_reset_core_n),
    .test_mode           (test_mode),
    .descriptor_valid    (descriptor_valid),
    .descriptor_report   (descriptor_report),
    .descriptor_id       (descriptor_id),
    .descriptor_length   (descriptor_length),
    .descriptor_rounds   (descriptor_rounds),
    .descriptor_status   (descriptor_status),
    .descriptor_capped   (descriptor_capped),
    .descriptor_limit    (descriptor_limit),
    .descriptor_register (descriptor_register),
    .descriptor_take     (descriptor_take),
    .holding             (packer_holding),
    .quality_start       (quality_start),
    .quality_register    (quality_register),
    .quality_length      (quality_length),
    .quality_request     (quality_request),
    .quality_count       (quality_count),
    .quality_cancel      (quality_cancel),
    .quality_valid       (quality_valid),
    .quality_byte        (quality_byte),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_write_data),
    .fifo_level          (fifo_level),
    .accepted_toggle     (accepted_toggle_core),
    .restarting          (restarting)
  );

  ccs_result_fifo u_result_fifo (
    .write_clk   (core_clk),
    .write_rst_n (result_reset_core_n),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .write_level (fifo_level),
    .read_clk    (res_clk),
    .read_rst_n  (result_reset_n),
    .read        (fifo_read),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data)
  );

  // The acceptance toggle is cleared only on the packer's restart, so that the two
  // domains never disagree on whether both resets were asserted
  ccs_sync #(.WIDTH(1)) u_restart_sync (
    .clk (res_clk),
    .d   (restarting),
    .q   (restarting_result)
  );

  ccs_register_slice u_register_slice (
    .clk             (res_clk),
    .rst_n           (result_reset_n),
    .toggle_rst_n    (!restarting_result),
    .in_valid        (fifo_read_valid),
    .in_data         (fifo_read_data),
    .in_ready        (fifo_read),
    .cns_tvalid      (cns_tvalid),
    .cns_tdata       (cns_tdata),
    .cns_tkeep       (cns_tkeep),
    .cns_tlast       (cns_tlast),
    .cns_tready      (cns_tready),
    .accepted_toggle (accepted_toggle)
  );

  ccs_sync #(.WIDTH(1)) u_accepted_sync (
    .clk (core_clk),
    .d   (accepted_toggle),
    .q   (accepted_toggle_core)
  );

endmodule
