{
  "top": "client_pair",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/foreign_reset_sync.v",
    "rtl/common/held_xfer.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_2p_512x32.v",
    "rtl/common/sync_2ff.v",
    "rtl/pair/buffer_read.v",
    "rtl/pair/buffer_write.v",
    "rtl/pair/client_lane.v",
    "rtl/pair/client_pair.v",
    "rtl/pair/client_reader.v",
    "rtl/pair/enc_8b10b.v",
    "rtl/pair/event_slots.v",
    "rtl/pair/event_tagger.v",
    "rtl/pair/fcs_regen.v",
    "rtl/pair/gfp_deframer.v",
    "rtl/pair/phase_accum.v",
    "rtl/pair/ptp_update.v",
    "rtl/pair/reader_counters.v",
    "rtl/pair/ttt_decode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tx_clk",
      "period_ns": 15.996,
      "target_ns": 15.996
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galium_gmp_tb",
    "files": [
      "rtl/top/apb_regs.v",
      "rtl/top/apb_slave.v",
      "rtl/top/byte_compactor.v",
      "rtl/top/galium_gmp.v",
      "rtl/top/jc_decode.v",
      "rtl/top/loop_filter.v",
      "rtl/top/odu_ingress.v",
      "rtl/top/register_file.v",
      "rtl/top/sigma_delta.v",
      "rtl/top/status_counters.v",
      "rtl/top/word_packer.v",
      "rtl/top/word_queue.v",
      "tb/galium_gmp_tb_pkg.sv",
      "tb/galium_gmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_clients",
      "+test=core_reset",
      "+test=tx_reset",
      "+test=fill_term",
      "+test=apb_reset",
      "+test=jc_errors",
      "+test=burst",
      "+test=ptp_model",
      "+test=ptp_slots",
      "+test=ptp_mix",
      "+test=ptp_short"
    ],
    "instance": "dut.u_pair0"
  },
  "spec": "doc/plan.rst",
  "model": "model/demapper.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/client_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}