{
  "top": "spex",
  "files": [
    "rtl/spex_pkg.sv",
    "rtl/spex_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/clock_reset.sv",
    "rtl/csr.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/nco_mixer.sv",
    "rtl/cic_filter.sv",
    "rtl/fir_filter.sv",
    "rtl/front_end.sv",
    "rtl/ring_channel.sv",
    "rtl/ring_reader.sv",
    "rtl/descriptor_table.sv",
    "rtl/bin_selector.sv",
    "rtl/srs_extractor.sv",
    "rtl/bfp_lane.sv",
    "rtl/packet_builder.sv",
    "rtl/framer.sv",
    "rtl/pusch_ingress.sv",
    "rtl/packet_queue.sv",
    "rtl/egress_scheduler.sv",
    "rtl/spex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "reg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "test_clk",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spex_tb",
    "files": [
      "tb/fft_engine_model.sv",
      "tb/mac_model.sv",
      "tb/spex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=fakeram7_128x64 +stuck_bit=5 +stuck_value=1",
      "+test=bist_stuck +stuck_macro=fakeram_256x64 +stuck_bit=5 +stuck_value=1",
      "+test=r1_oversize",
      "+test=r5_window_edge",
      "+test=egress_order",
      "+test=r6_bist_no_restart",
      "+test=r7_r9_occasion_cuts",
      "+test=r8_flows",
      "+test=resets",
      "+test=port_defects"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spex_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
