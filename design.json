{
  "top": "hsb_top",
  "files": [
    "rtl/hsb_pkg.sv",
    "rtl/hsb_clock_gate.sv",
    "rtl/hsb_sram_256x128.sv",
    "rtl/hsb_sram_64x256.sv",
    "rtl/hsb_sram_256x34.sv",
    "rtl/hsb_sram_256x64.sv",
    "rtl/hsb_slot_station.sv",
    "rtl/hsb_prefetcher.sv",
    "rtl/hsb_unpacker.sv",
    "rtl/hsb_combiner.sv",
    "rtl/hsb_scale_search.sv",
    "rtl/hsb_packer.sv",
    "rtl/hsb_writeback.sv",
    "rtl/hsb_lane_control.sv",
    "rtl/hsb_lane.sv",
    "rtl/hsb_free_list.sv",
    "rtl/hsb_descriptor_table.sv",
    "rtl/hsb_link_table.sv",
    "rtl/hsb_feedback.sv",
    "rtl/hsb_pm_arbiter.sv",
    "rtl/hsb_page_manager.sv",
    "rtl/hsb_sync.sv",
    "rtl/hsb_reset_sync.sv",
    "rtl/hsb_bus_station.sv",
    "rtl/hsb_quiet_station.sv",
    "rtl/hsb_edge_station.sv",
    "rtl/hsb_decoder_station.sv",
    "rtl/hsb_axi_side_station.sv",
    "rtl/hsb_axi_hub.sv",
    "rtl/hsb_ahb_bridge.sv",
    "rtl/hsb_registers.sv",
    "rtl/hsb_feedback_port.sv",
    "rtl/hsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsb_tb",
    "files": [
      "tb/hsb_tb_pkg.sv",
      "tb/hsb_tb_axi_memory.sv",
      "tb/hsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=one_lane_retx",
      "+test=ack_race",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=pages_short",
      "+test=prepare_cancel",
      "+test=new_data_reuse",
      "+test=rules",
      "+test=prepare_rounds",
      "+test=repairs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsb_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram_256x64",
    "hsb_lane",
    "hsb_page_manager"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hsb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "llrs_per_slice_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
