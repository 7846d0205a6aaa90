{
  "top": "lane_partition",
  "files": [
    "rtl/common/es_pkg.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/partition/lane_receiver.sv",
    "rtl/partition/lane_fifo.sv",
    "rtl/partition/hit_sorter.sv",
    "rtl/partition/slice_bitmap.sv",
    "rtl/partition/slice_bank.sv",
    "rtl/partition/partition_port.sv",
    "rtl/partition/lane_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "lclk",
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
  "bench": {
    "top": "event_select_tb",
    "files": [
      "rtl/top/host_link_pipe.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/coincidence_engine.sv",
      "rtl/top/output_builder.sv",
      "rtl/top/slice_sequencer.sv",
      "rtl/top/event_select.sv",
      "tb/es_tb_pkg.sv",
      "tb/es_port_checker.sv",
      "tb/event_select_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_lane0",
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
      "+test=full_rate +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/es_model.svh",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lane_partition/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
