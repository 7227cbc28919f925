{
  "top": "dcu_slice",
  "files": [
    "rtl/common/dcu_clock_gate.v",
    "rtl/common/dcu_march.v",
    "rtl/common/dcu_reset_sync.v",
    "rtl/common/dcu_sram_256x128.v",
    "rtl/common/dcu_sram_64x256.v",
    "rtl/common/dcu_sync.v",
    "rtl/slice/dcu_merge.v",
    "rtl/slice/dcu_merge_exchange.v",
    "rtl/slice/dcu_merge_network.v",
    "rtl/slice/dcu_merge_queue.v",
    "rtl/slice/dcu_merge_stream.v",
    "rtl/slice/dcu_slice.v",
    "rtl/slice/dcu_slice_boundary.v",
    "rtl/slice/dcu_slice_carry.v",
    "rtl/slice/dcu_slice_compact.v",
    "rtl/slice/dcu_slice_drain.v",
    "rtl/slice/dcu_slice_gather.v",
    "rtl/slice/dcu_slice_input.v",
    "rtl/slice/dcu_slice_pick.v",
    "rtl/slice/dcu_slice_result_fifo.v",
    "rtl/slice/dcu_slice_scan.v",
    "rtl/slice/dcu_slice_staging.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcu_tb",
    "files": [
      "rtl/top/dcu_bist_ctrl.v",
      "rtl/top/dcu_chain_stop.v",
      "rtl/top/dcu_event_counter.v",
      "rtl/top/dcu_out_buffer.v",
      "rtl/top/dcu_out_queue.v",
      "rtl/top/dcu_reg_bridge.v",
      "rtl/top/dcu_regs.v",
      "rtl/top/dcu_skid_buffer.v",
      "rtl/top/dcu_tap.v",
      "rtl/top/dcu_top.v",
      "tb/dcu_model.sv",
      "tb/dcu_traffic.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak,rate",
      "+test=runs",
      "+test=ranges",
      "+test=order",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=drain",
      "+test=reset_core,reset_read",
      "+test=reg_first_write,reset_reg",
      "+test=reset_tap",
      "+test=tap_bist,reset_status,tap_update"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/dcu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dcu_slice/func.sdc"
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
