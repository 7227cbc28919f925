tests/unit/dcu_top_regs_tb.sv
rtl/top/dcu_reg_bridge.v
rtl/top/dcu_regs.v
rtl/top/dcu_event_counter.v
rtl/common/dcu_sync.v
rtl/common/dcu_reset_sync.v
