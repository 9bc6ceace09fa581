{
  "top": "sainfoin_hd",
  "files": [
    "rtl/sfh_pkg.sv",
    "rtl/sfh_sync.sv",
    "rtl/sfh_reset_sync.sv",
    "rtl/sfh_clock_gate.sv",
    "rtl/sfh_counter.sv",
    "rtl/sfh_lut_ram.sv",
    "rtl/sfh_rob_ram.sv",
    "rtl/sfh_switch_buffer.sv",
    "rtl/sfh_switch.sv",
    "rtl/sfh_link_fifo.sv",
    "rtl/sfh_stamp_check.sv",
    "rtl/sfh_binning.sv",
    "rtl/sfh_replicator.sv",
    "rtl/sfh_pair_buffer.sv",
    "rtl/sfh_last_stage.sv",
    "rtl/sfh_lane.sv",
    "rtl/sfh_ingress_overflow.sv",
    "rtl/sfh_link_regs.sv",
    "rtl/sfh_ingress.sv",
    "rtl/sfh_rob_slots.sv",
    "rtl/sfh_rob_drain.sv",
    "rtl/sfh_rob_packer.sv",
    "rtl/sfh_rob.sv",
    "rtl/sfh_clkgen.sv",
    "rtl/sfh_apb.sv",
    "rtl/sfh_regs.sv",
    "rtl/sfh_lut_port.sv",
    "rtl/sainfoin_hd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_clk0",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk1",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk2",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk3",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk4",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk5",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk6",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lnk_clk7",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfh_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/sfh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +link_faults +reset_traffic",
      "+test=runstart",
      "+test=credits +credit_flood",
      "+test=overflow",
      "+test=silent +rejoin_faults",
      "+test=skew",
      "+test=bursts",
      "+test=phase +apb_reset_faults",
      "+test=tables +counter_carry",
      "+test=random",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfh_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sfh_ingress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/sainfoin_hd.func.sdc"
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
