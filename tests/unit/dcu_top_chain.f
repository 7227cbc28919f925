tests/unit/dcu_top_chain_tb.sv
rtl/top/dcu_chain_stop.v
rtl/top/dcu_skid_buffer.v
rtl/top/dcu_out_buffer.v
rtl/top/dcu_out_queue.v
rtl/common/dcu_clock_gate.v
rtl/common/dcu_sram_256x128.v
rtl/models/fakeram_256x128.v
