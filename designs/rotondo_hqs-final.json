{
  "top": "rotondo_hqs",
  "files": [
    "rtl/final/hqs_pkg.sv",
    "rtl/hqs_axi_master.sv",
    "rtl/final/hqs_cfg_decoder.sv",
    "rtl/hqs_clock_gate.sv",
    "rtl/hqs_desc_mover.sv",
    "rtl/final/hqs_dispatch_pick.sv",
    "rtl/final/hqs_doorbell_bank.sv",
    "rtl/final/hqs_doorbell_intake.sv",
    "rtl/final/hqs_map_engine.sv",
    "rtl/final/hqs_pick_arbiter.sv",
    "rtl/hqs_ref_timer.sv",
    "rtl/final/hqs_region_mux.sv",
    "rtl/hqs_reset_stage.sv",
    "rtl/hqs_reset_sync.sv",
    "rtl/final/hqs_slot.sv",
    "rtl/final/hqs_slot_select.sv",
    "rtl/hqs_sram_256x64.sv",
    "rtl/hqs_sram_2p_128x64.sv",
    "rtl/hqs_sram_64x256.sv",
    "rtl/final/hqs_swap_sequencer.sv",
    "rtl/hqs_sync.sv",
    "rtl/final/hqs_victim_select.sv",
    "rtl/final/rotondo_hqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "bench": {
    "top": "hqs_tb",
    "files": [
      "model/hqs_model_pkg.sv",
      "tb/hqs_tb_pkg.sv",
      "tb/hqs_axi_memory.sv",
      "tb/hqs_dispatcher.sv",
      "tb/hqs_doorbell_driver.sv",
      "tb/hqs_config_port.sv",
      "tb/hqs_tb.sv"
    ],
    "inc": [],
    "defines": [
      "HQS_FINAL"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=toggle",
      "+test=wrap",
      "+test=preempt",
      "+test=reset_core",
      "+test=reset_ref",
      "+test=reset_axi",
      "+test=config",
      "+test=protocol",
      "+test=slots",
      "+test=banks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rotondo_hqs_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EDGE: Event-Driven GPU Execution, sections III-A to III-C"
    ]
  }
}
