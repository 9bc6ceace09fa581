{
  "top": "sfh_ingress",
  "files": [
    "rtl/sfh_pkg.sv",
    "rtl/sfh_sync.sv",
    "rtl/sfh_reset_sync.sv",
    "rtl/sfh_clock_gate.sv",
    "rtl/sfh_counter.sv",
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
    "rtl/sfh_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fast", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_div2", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "clk_div4", "period_ns": 3.5556, "target_ns": 3.5556},
    {"port": "lnk_clk0", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "lnk_clk1", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "lnk_rst_n0", "active": "low", "sync": false},
    {"port": "lnk_rst_n1", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sfh_tb",
    "files": [
      "rtl/sfh_clkgen.sv",
      "rtl/sfh_apb.sv",
      "rtl/sfh_regs.sv",
      "rtl/sfh_lut_ram.sv",
      "rtl/sfh_lut_port.sv",
      "rtl/sfh_rob_ram.sv",
      "rtl/sfh_rob_slots.sv",
      "rtl/sfh_rob_drain.sv",
      "rtl/sfh_rob_packer.sv",
      "rtl/sfh_rob.sv",
      "rtl/sainfoin_hd.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/sfh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sfh_ingress.mk", "sdc": ["constraints/sfh_ingress.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
