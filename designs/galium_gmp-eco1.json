{
  "top": "galium_gmp",
  "files": [
    "build/eco1/src/rtl/common/clock_gate.v",
    "build/eco1/src/rtl/common/held_xfer.v",
    "build/eco1/src/rtl/common/reset_sync.v",
    "build/eco1/src/rtl/common/sram_2p_512x32.v",
    "build/eco1/src/rtl/common/sync_2ff.v",
    "build/eco1/src/rtl/pair/buffer_read.v",
    "build/eco1/src/rtl/pair/buffer_write.v",
    "build/eco1/src/rtl/pair/client_lane.v",
    "build/eco1/src/rtl/pair/client_pair.v",
    "build/eco1/src/rtl/pair/client_reader.v",
    "build/eco1/src/rtl/pair/enc_8b10b.v",
    "build/eco1/src/rtl/pair/event_slots.v",
    "build/eco1/src/rtl/pair/event_tagger.v",
    "build/eco1/src/rtl/pair/fcs_regen.v",
    "build/eco1/src/rtl/pair/gfp_deframer.v",
    "build/eco1/src/rtl/pair/phase_accum.v",
    "build/eco1/src/rtl/pair/ptp_update.v",
    "build/eco1/src/rtl/pair/reader_counters.v",
    "build/eco1/src/rtl/pair/ttt_decode.v",
    "build/eco1/src/rtl/top/apb_regs.v",
    "build/eco1/src/rtl/top/apb_slave.v",
    "build/eco1/src/rtl/top/byte_compactor.v",
    "build/eco1/src/rtl/top/galium_gmp.v",
    "build/eco1/src/rtl/top/jc_decode.v",
    "build/eco1/src/rtl/top/loop_filter.v",
    "build/eco1/src/rtl/top/odu_ingress.v",
    "build/eco1/src/rtl/top/register_file.v",
    "build/eco1/src/rtl/top/sigma_delta.v",
    "build/eco1/src/rtl/top/status_counters.v",
    "build/eco1/src/rtl/top/word_packer.v",
    "build/eco1/src/rtl/top/word_queue.v"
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
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galium_gmp_tb",
    "files": [
      "build/eco1/src/tb/galium_gmp_tb_pkg.sv",
      "build/eco1/src/tb/galium_gmp_tb.sv"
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/demapper.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "client_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/galium_gmp.func.sdc"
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
