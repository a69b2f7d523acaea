{
  "top": "dru_top",
  "files": [
    "rtl/dru_arbiter.v",
    "rtl/dru_clock_gate.v",
    "rtl/dru_crossbar.v",
    "rtl/dru_engine.v",
    "rtl/dru_packet_decoder.v",
    "rtl/dru_regfile_64x64.v",
    "rtl/dru_reset_sync.v",
    "rtl/dru_result_merge.v",
    "rtl/dru_source_distributor.v",
    "rtl/dru_sram_256x128.v",
    "rtl/dru_top.v",
    "rtl/dru_window_bank.v",
    "rtl/dru_window_loader.v",
    "rtl/engine_cost.v",
    "rtl/engine_interpolator.v",
    "rtl/engine_luma_filter.v",
    "rtl/engine_patch_buffer.v",
    "rtl/engine_queue.v",
    "rtl/engine_satd.v",
    "rtl/engine_satd_lane.v",
    "rtl/engine_sequencer.v",
    "rtl/engine_source_buffer.v",
    "rtl/engine_vertical_filter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/dru_ref.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_counts.hex",
      "tests/cases/model_commands.hex",
      "tests/cases/model_fills.hex",
      "tests/cases/model_sources.hex",
      "tests/cases/model_results.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=equal_seeds +seed=2",
      "+test=origin_moves +seed=3",
      "+test=ctu_ahead +seed=4",
      "+test=edges +seed=5",
      "+test=resets +seed=6",
      "+test=stalls +seed=7",
      "+test=model",
      "+test=registers,held_for_ctu,held_for_refill +seed=8",
      "+test=positions +seed=9",
      "+test=contention +seed=10",
      "+test=stalls +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dru_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dru_top.tcl",
    "sdc": [
      "constraints/dru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
