{
  "top": "cecina_llr",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_cg.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_rst_sync.sv",
    "rtl/llr_ckmux.sv",
    "rtl/llr_sram_256x128.sv",
    "rtl/llr_tx_ingress.sv",
    "rtl/llr_tx_framer.sv",
    "rtl/llr_retry_ctrl.sv",
    "rtl/llr_tx_egress.sv",
    "rtl/llr_rx_check.sv",
    "rtl/llr_rx_fifo.sv",
    "rtl/llr_credit.sv",
    "rtl/llr_port.sv",
    "rtl/llr_bank_ctrl.sv",
    "rtl/llr_clk_gen.sv",
    "rtl/llr_regs.sv",
    "rtl/cecina_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lnk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cecina_llr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_scoreboard.sv",
      "tb/llr_partner.sv",
      "tb/llr_fabric.sv",
      "tb/llr_ahb_master.sv",
      "tb/cecina_llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=nak",
      "+test=counters",
      "+test=rst_lnk",
      "+test=rst_fab",
      "+test=rst_sb",
      "+test=clocks",
      "+test=registers",
      "+test=restart",
      "+test=restart +overlap",
      "+test=round_trip +partner_delay=25"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/llr_ref.py",
  "macros": [
    "fakeram_256x128",
    "llr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cecina_llr/settings.tcl",
    "sdc": [
      "constraints/cecina_llr_func.sdc",
      "constraints/cecina_llr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lnk_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
