tests/unit/dcu_march_tb.sv
rtl/common/dcu_march.v
rtl/common/dcu_sram_256x128.v
rtl/models/fakeram_256x128.v
