tests/unit/dcu_slice_tb.sv
rtl/slice/dcu_merge.v
rtl/slice/dcu_merge_exchange.v
rtl/slice/dcu_merge_network.v
rtl/slice/dcu_merge_queue.v
rtl/slice/dcu_merge_stream.v
rtl/slice/dcu_slice.v
rtl/slice/dcu_slice_boundary.v
rtl/slice/dcu_slice_carry.v
rtl/slice/dcu_slice_compact.v
rtl/slice/dcu_slice_drain.v
rtl/slice/dcu_slice_gather.v
rtl/slice/dcu_slice_input.v
rtl/slice/dcu_slice_pick.v
rtl/slice/dcu_slice_result_fifo.v
rtl/slice/dcu_slice_scan.v
rtl/slice/dcu_slice_staging.v
rtl/common/dcu_clock_gate.v
rtl/common/dcu_march.v
rtl/common/dcu_sram_64x256.v
rtl/common/dcu_sram_256x128.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeram_256x128.v
