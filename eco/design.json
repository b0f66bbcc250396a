{
  "top": "fpa",
  "files": [
    "build/eco/rtl/fpa.v",
    "build/eco/rtl/fpa_address_multiplier.v",
    "build/eco/rtl/fpa_allocator.v",
    "build/eco/rtl/fpa_blend_ports.v",
    "build/eco/rtl/fpa_clock_gate.v",
    "build/eco/rtl/fpa_color_banks.v",
    "build/eco/rtl/fpa_color_tags.v",
    "build/eco/rtl/fpa_config.v",
    "build/eco/rtl/fpa_crossbar.v",
    "build/eco/rtl/fpa_fabric_link.v",
    "build/eco/rtl/fpa_fragment_list.v",
    "build/eco/rtl/fpa_index_banks.v",
    "build/eco/rtl/fpa_index_tags.v",
    "build/eco/rtl/fpa_intake.v",
    "build/eco/rtl/fpa_issue_select.v",
    "build/eco/rtl/fpa_lane_stage.v",
    "build/eco/rtl/fpa_map_merge.v",
    "build/eco/rtl/fpa_miss_sequencer.v",
    "build/eco/rtl/fpa_plane_address.v",
    "build/eco/rtl/fpa_reset_sync.v",
    "build/eco/rtl/fpa_sram_256x64.v",
    "build/eco/rtl/fpa_tag_entry.v",
    "build/eco/rtl/fpa_writeback_buffer.v"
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
    "top": "fpa_tb",
    "files": [
      "tb/fpa_model_pkg.sv",
      "tb/fpa_monitor_pkg.sv",
      "tb/fpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=config",
      "+test=starve",
      "+test=reset",
      "+test=read_modify_write",
      "+test=pileup +revision=eco",
      "+test=replay",
      "+test=edge",
      "+test=order",
      "+test=mixed +seed=1",
      "+test=vectors +revision=eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
