{
  "top": "llr_port",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_cg.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_rst_sync.sv",
    "rtl/llr_tx_ingress.sv",
    "rtl/llr_tx_framer.sv",
    "rtl/llr_retry_ctrl.sv",
    "rtl/llr_tx_egress.sv",
    "rtl/llr_rx_check.sv",
    "rtl/llr_rx_fifo.sv",
    "rtl/llr_credit.sv",
    "rtl/llr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lnk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fab",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_sb",
      "period_ns": 3.5556,
      "target_ns": 3.5556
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
      "rtl/llr_ckmux.sv",
      "rtl/llr_sram_256x128.sv",
      "rtl/llr_bank_ctrl.sv",
      "rtl/llr_clk_gen.sv",
      "rtl/llr_regs.sv",
      "rtl/cecina_llr.sv",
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
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_port/settings.tcl",
    "sdc": [
      "constraints/llr_port_func.sdc",
      "constraints/llr_port_shift.sdc"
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
