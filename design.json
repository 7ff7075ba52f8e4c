{
  "top": "doubs_prp",
  "files": [
    "rtl/doubs_prp.v",
    "rtl/prp_accum.v",
    "rtl/prp_clock_gate.v",
    "rtl/prp_clock_mux.v",
    "rtl/prp_clocks.v",
    "rtl/prp_config.v",
    "rtl/prp_config_port.v",
    "rtl/prp_correlator.v",
    "rtl/prp_correlator_lane.v",
    "rtl/prp_derotator.v",
    "rtl/prp_loops.v",
    "rtl/prp_predictor.v",
    "rtl/prp_replica.v",
    "rtl/prp_replica_reader.v",
    "rtl/prp_replica_writer.v",
    "rtl/prp_report.v",
    "rtl/prp_resampler.v",
    "rtl/prp_reset_sequencer.v",
    "rtl/prp_ring.v",
    "rtl/prp_sample_in.v",
    "rtl/prp_sequencer.v",
    "rtl/prp_sincos_rom.v",
    "rtl/prp_sram_256x128.v",
    "rtl/prp_sram_256x64.v",
    "rtl/prp_sram_64x256.v",
    "rtl/prp_sync2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doubs_prp_tb",
    "files": [
      "tb/doubs_prp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=segments",
      "+test=errors",
      "+test=backpressure +seed=4",
      "+test=reset_core +seed=1",
      "+test=reset_div2 +seed=2",
      "+test=reset_div4 +seed=3",
      "+test=reset_min +seed=5",
      "+test=reset_min +seed=6",
      "+test=strobe",
      "+test=powerup +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/doubs_prp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}