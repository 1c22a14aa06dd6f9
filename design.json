{
  "top": "tsd",
  "files": [
    "rtl/tsd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/port_frontend.sv",
    "rtl/packet_buffer.sv",
    "rtl/pid_lookup.sv",
    "rtl/crc32_word.sv",
    "rtl/section_assembler.sv",
    "rtl/filter_comparator.sv",
    "rtl/filter_match.sv",
    "rtl/pes_parser.sv",
    "rtl/axi_write_master.sv",
    "rtl/ring_record_queue.sv",
    "rtl/ring_writer.sv",
    "rtl/control_status.sv",
    "rtl/mbist.sv",
    "rtl/reset_control.sv",
    "rtl/vbus_pipe.sv",
    "rtl/tsd.sv"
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
      "model/tsd_model.sv",
      "tb/tsd_tb_pkg.sv",
      "tb/axi_slave_memory.sv",
      "tb/axi_protocol_checker.sv",
      "tb/vbus_checker.sv",
      "tb/tsd_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/tsd_model.sv",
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
