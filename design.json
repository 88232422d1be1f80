{
  "top": "thames_fhm",
  "files": [
    "rtl/thames_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc32_step.sv",
    "rtl/crc32_unshift.sv",
    "rtl/dl_buffer.sv",
    "rtl/dl_classifier.sv",
    "rtl/dl_crossbar.sv",
    "rtl/dl_reader.sv",
    "rtl/du_ingress.sv",
    "rtl/port_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/ru_port.sv",
    "rtl/rx_decode.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_lock.sv",
    "rtl/rx_parse.sv",
    "rtl/scrambler.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/thames_fhm.sv",
    "rtl/tx_encode.sv",
    "rtl/tx_fcs.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_rewrite.sv",
    "rtl/ul_align.sv",
    "rtl/ul_combiner.sv",
    "rtl/ul_framer.sv",
    "rtl/ul_lookup.sv",
    "rtl/ul_match.sv",
    "rtl/ul_port_store.sv",
    "rtl/ul_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "ru_rx_clk0",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "ru_rx_clk1",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "ru_rx_clk2",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "ru_rx_clk3",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "ru_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thames_tb",
    "files": [
      "tb/thames_tb_pkg.sv",
      "tb/thames_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dl_basic +dl_cases",
      "+test=dl_pool",
      "+test=ul_skew_1050",
      "+test=ul_skew",
      "+test=ul_order +ul_cases=117",
      "+test=ul_two_cells",
      "+test=ul_burst",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=11",
      "+test=port_resets +seed=5",
      "+test=reset_sweep +seed=3"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/interface.rst",
  "model": "model/thames_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ru_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/thames_fhm/setup.tcl",
    "sdc": [
      "flow/constraints/thames_fhm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dl_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
