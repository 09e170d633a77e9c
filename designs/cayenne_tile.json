{
  "top": "cayenne_tile",
  "files": [
    "rtl/common/cayenne_clock_gate.v",
    "rtl/tile/cayenne_credit_pools.v",
    "rtl/tile/cayenne_eject_ctrl.v",
    "rtl/tile/cayenne_eject_port.v",
    "rtl/tile/cayenne_inject_queue.v",
    "rtl/tile/cayenne_insert_ctrl.v",
    "rtl/tile/cayenne_return_acc.v",
    "rtl/tile/cayenne_slot_counter.v",
    "rtl/tile/cayenne_slot_pipe.v",
    "rtl/tile/cayenne_tile.v",
    "rtl/tile/cayenne_tile_config.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cayenne_tb",
    "files": [
      "rtl/common/cayenne_sync.v",
      "rtl/top/cayenne_apb.v",
      "rtl/top/cayenne_cfg.v",
      "rtl/top/cayenne_collar.v",
      "rtl/top/cayenne_mbist.v",
      "rtl/top/cayenne_rb_sram.v",
      "rtl/top/cayenne_reset.v",
      "rtl/top/cayenne_tap.v",
      "rtl/top/cayenne_top.v",
      "tb/cayenne_ref.sv",
      "tb/cayenne_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=eject",
      "+test=reset +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_tap +seed=5",
      "+test=mbist +seed=6",
      "+test=mbist_fault +sram_fault=u_ram2",
      "+test=tap",
      "+test=apb"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_stop0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cayenne_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "sdc/cayenne_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
