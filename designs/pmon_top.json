{
  "top": "pmon_top",
  "files": [
    "rtl/pmon_pkg.sv",
    "rtl/common/pmon_reset_sync.sv",
    "rtl/common/pmon_sync.sv",
    "rtl/lane/pmon_lane.sv",
    "rtl/lane/pmon_lane_analysis.sv",
    "rtl/lane/pmon_lane_classify.sv",
    "rtl/lane/pmon_lane_compact.sv",
    "rtl/lane/pmon_lane_config.sv",
    "rtl/lane/pmon_lane_crc_terms.sv",
    "rtl/lane/pmon_lane_destuff.sv",
    "rtl/lane/pmon_lane_finder.sv",
    "rtl/lane/pmon_lane_pack.sv",
    "rtl/lane/pmon_lane_residue.sv",
    "rtl/lane/pmon_lane_runt_counters.sv",
    "rtl/lane/pmon_lane_snapshot.sv",
    "rtl/lane/pmon_lane_station.sv",
    "rtl/lane/pmon_lane_suffix_count.sv",
    "rtl/lane/pmon_record_fifo.sv",
    "rtl/top/pmon_top.sv",
    "rtl/top/pmon_clock_mux.sv",
    "rtl/top/pmon_counter_adder.sv",
    "rtl/top/pmon_counter_unit.sv",
    "rtl/top/pmon_sonet_watch.sv",
    "rtl/top/pmon_sram_32x46.sv",
    "rtl/top/pmon_sram_64x64.sv",
    "rtl/top/pmon_top_station.sv",
    "rtl/models/fakeregfile_32x46.v",
    "rtl/models/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sonet",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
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
      "port": "rst_sonet_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmon_tb",
    "files": [
      "tb/pmon_tb_pkg.sv",
      "tb/pmon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=back_to_back",
      "+test=counter_reads",
      "+test=mixed",
      "+test=clock_switch",
      "+test=sonet_stop",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmon_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "pmon_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmon_top/config.mk",
    "sdc": [
      "constraints/pmon_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
