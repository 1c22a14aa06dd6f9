{
  "top": "tsd",
  "files": [
    "build/tsd_eco/src/rtl/tsd_pkg.sv",
    "build/tsd_eco/src/rtl/sync_2ff.sv",
    "build/tsd_eco/src/rtl/reset_sync.sv",
    "build/tsd_eco/src/rtl/clock_gate.sv",
    "build/tsd_eco/src/rtl/sram_sp_256x32.sv",
    "build/tsd_eco/src/rtl/sram_sp_512x32.sv",
    "build/tsd_eco/src/rtl/sram_sp_64x64.sv",
    "build/tsd_eco/src/rtl/sram_dp_256x32.sv",
    "build/tsd_eco/src/rtl/sram_dp_512x32.sv",
    "build/tsd_eco/src/rtl/port_frontend.sv",
    "build/tsd_eco/src/rtl/packet_buffer.sv",
    "build/tsd_eco/src/rtl/pid_lookup.sv",
    "build/tsd_eco/src/rtl/crc32_word.sv",
    "build/tsd_eco/src/rtl/section_assembler.sv",
    "build/tsd_eco/src/rtl/filter_comparator.sv",
    "build/tsd_eco/src/rtl/filter_match.sv",
    "build/tsd_eco/src/rtl/pes_parser.sv",
    "build/tsd_eco/src/rtl/axi_write_master.sv",
    "build/tsd_eco/src/rtl/ring_record_queue.sv",
    "build/tsd_eco/src/rtl/ring_writer.sv",
    "build/tsd_eco/src/rtl/control_status.sv",
    "build/tsd_eco/src/rtl/mbist.sv",
    "build/tsd_eco/src/rtl/reset_control.sv",
    "build/tsd_eco/src/rtl/vbus_pipe.sv",
    "build/tsd_eco/src/rtl/tsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "vbus_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vbus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsd_tb",
    "files": [
      "build/tsd_eco/src/model/tsd_model.sv",
      "build/tsd_eco/src/tb/tsd_tb_pkg.sv",
      "build/tsd_eco/src/tb/axi_slave_memory.sv",
      "build/tsd_eco/src/tb/axi_protocol_checker.sv",
      "build/tsd_eco/src/tb/vbus_checker.sv",
      "build/tsd_eco/src/tb/tsd_tb.sv"
    ],
    "inc": [
      "build/tsd_eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=continuity",
      "+test=sections",
      "+test=ring",
      "+test=axi",
      "+test=reset",
      "+test=drain",
      "+test=bist",
      "+test=hash",
      "+test=commands +then=scrambling",
      "+test=duplicates"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/tsd_eco/src/model/tsd_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsd_func.sdc",
      "constraints/tsd_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
