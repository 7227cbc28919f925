tests/unit/dcu_top_tap_tb.sv
rtl/top/dcu_tap.v
rtl/top/dcu_bist_ctrl.v
rtl/common/dcu_sync.v
