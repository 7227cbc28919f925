rtl/slice/dcu_merge.v
rtl/slice/dcu_merge_stream.v
rtl/slice/dcu_merge_queue.v
rtl/slice/dcu_merge_network.v
rtl/slice/dcu_merge_exchange.v
tests/unit/dcu_merge_tb.sv
