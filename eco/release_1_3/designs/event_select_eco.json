{
  "top": "event_select",
  "files": [
    "build/eco/src/rtl/common/es_pkg.sv",
    "build/eco/src/rtl/common/sram_256x32.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/sync_cell.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "rtl/partition/lane_receiver.sv",
    "rtl/partition/lane_fifo.sv",
    "rtl/partition/hit_sorter.sv",
    "rtl/partition/slice_bitmap.sv",
    "rtl/partition/slice_bank.sv",
    "rtl/partition/partition_port.sv",
    "rtl/partition/lane_partition.sv",
    "build/eco/src/rtl/top/host_link_pipe.sv",
    "build/eco/src/rtl/top/config_regs.sv",
    "build/eco/src/rtl/top/coincidence_engine.sv",
    "build/eco/src/rtl/top/output_builder.sv",
    "build/eco/src/rtl/top/slice_sequencer.sv",
    "build/eco/src/rtl/top/event_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "lclk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lclk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lclk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lclk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "event_select_tb",
    "files": [
      "build/eco/src/tb/es_tb_pkg.sv",
      "build/eco/src/tb/es_port_checker.sv",
      "build/eco/src/tb/event_select_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=3",
      "+test=align +seed=4",
      "+test=backpressure +seed=5",
      "+test=config +seed=6",
      "+test=numbers +seed=7",
      "+test=dead_lane +seed=8",
      "+test=cfg_reset +seed=9",
      "+test=rules +seed=10",
      "+test=reset_edges +seed=12",
      "+test=corner_cases +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/es_model.svh",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lane_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/event_select/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
