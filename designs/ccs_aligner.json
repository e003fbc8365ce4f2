{
  "top": "ccs_aligner",
  "files": [
    "rtl/ccs_pkg.sv",
    "rtl/ccs_clock_gate.sv",
    "rtl/ccs_sram_256x128.sv",
    "rtl/ccs_sram_128x64.sv",
    "rtl/ccs_tables.sv",
    "rtl/ccs_pass_control.sv",
    "rtl/ccs_band_pair.sv",
    "rtl/ccs_band_array.sv",
    "rtl/ccs_scorer_lane.sv",
    "rtl/ccs_candidate_scorer.sv",
    "rtl/ccs_forward_store.sv",
    "rtl/ccs_subread_buffer.sv",
    "rtl/ccs_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccs_engine_tb",
    "files": [
      "rtl/ccs_sync.sv",
      "rtl/ccs_reset_sync.sv",
      "rtl/ccs_sram_64x256.sv",
      "rtl/ccs_link_receiver.sv",
      "rtl/ccs_packet_decoder.sv",
      "rtl/ccs_window_store.sv",
      "rtl/ccs_pass_scheduler.sv",
      "rtl/ccs_subread_streamer.sv",
      "rtl/ccs_template_sequencer.sv",
      "rtl/ccs_score_combiner.sv",
      "rtl/ccs_edit_selector.sv",
      "rtl/ccs_packer.sv",
      "rtl/ccs_result_fifo.sv",
      "rtl/ccs_register_slice.sv",
      "rtl/ccs_engine.sv",
      "tb/ccs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_aligner0",
    "plusargs": [
      "+test=workload",
      "+test=passes24",
      "+test=slope",
      "+test=growth",
      "+test=limit",
      "+test=config",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=1",
      "+test=res_reset +seed=2",
      "+test=both_resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aligner/config.mk",
    "sdc": [
      "constraints/ccs_aligner.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
