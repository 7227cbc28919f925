# NETLIST SIMULATIONS
# Scan shift, four-state reset, the TAP and memory BIST on the final netlists.
# They read what the layout left and never rebuild it, so a missing netlist or
# chain list fails the run.
NETLIST_DIR ?= build/netlist
SLICE_FINAL_NETLIST ?= build/dcu_slice/final.v
TOP_FINAL_NETLIST ?= build/dcu_top/final.v
SLICE_CHAINS ?= build/dcu_slice/scan_chains.txt
TOP_CHAINS ?= build/dcu_top/scan_chains.txt

# Extra testbench arguments, such as +core_reset_cycles=24 for reset-top
RESET_TOP_PLUSARGS ?=

NETLIST_SIMS := shift-slice shift-top reset-slice reset-top power-order-top bist-top tap-top \
  bist-fail-staging bist-fail-fifo bist-fail-buffer

.PHONY: netlist-sims $(NETLIST_SIMS)
.NOTPARALLEL: netlist-sims

netlist-sims: $(NETLIST_SIMS)

# SCAN SHIFT
# Slice s takes scan ports 24s to 24s+23 of the top, and the top's own chains
# take the last eight. Like the other runs these annotate no delays, and their
# logs say so first.
SHIFT_TIMING_NOTE := runs zero-delay on the final netlists, with no SDF and no parasitics annotated

shift-slice:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; { echo "note: $@ $(SHIFT_TIMING_NOTE)"; python3 scripts/scan/shift_sim.py --name $@ --top dcu_slice \
	  --netlist $(SLICE_FINAL_NETLIST) --chains $(SLICE_CHAINS) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)'; } 2>&1 | tee $(NETLIST_DIR)/$@.log

shift-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; { echo "note: $@ $(SHIFT_TIMING_NOTE)"; python3 scripts/scan/shift_sim.py --name $@ --top dcu_top \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) --chains $(TOP_CHAINS) \
	  --block u_slice0 $(SLICE_CHAINS) 0 --block u_slice1 $(SLICE_CHAINS) 24 \
	  --block u_slice2 $(SLICE_CHAINS) 48 --block u_slice3 $(SLICE_CHAINS) 72 \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)'; } 2>&1 | tee $(NETLIST_DIR)/$@.log

# RESET AND BIST
reset-slice:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/slice_reset_tb.sv --top slice_reset_tb --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

reset-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_reset_tb.sv --top top_reset_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) $(addprefix --plusarg ,$(RESET_TOP_PLUSARGS)) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

# The core leaves reset while reg_clk is stopped, and the first access after
# the register port's reset is a write, which must return 0
power-order-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_power_order_tb.sv --top top_power_order_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

bist-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_bist_tb.sv --top top_bist_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

# TAP
# Every instruction code through the TAP, with the length of the register it
# selects, IDCODE, scan mode in and out, and BIST run and aborted
tap-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_tap_tb.sv --top top_tap_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

# BIST FAILURES
# One SRAM of the final netlist reads a stuck bit, through the model variants
# in tests/netlist/models, and BIST must fail with that SRAM's index alone.
# $(call bist_failure,INSTANCE,WORD,BIT,VALUE,INDEX)
STUCK_MODELS := tests/netlist/models/fakeram7_64x256.sv tests/netlist/models/fakeram_256x128.sv

define bist_failure
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_bist_tb.sv --top top_bist_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  $(addprefix --model ,$(STUCK_MODELS)) --define SRAM_STUCK_BIT \
	  --plusarg '+stuck_sram=$(1)' --plusarg +stuck_address=$(2) --plusarg +stuck_bit=$(3) \
	  --plusarg +stuck_value=$(4) --plusarg +expect_fail=$(5) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log
endef

# Stream B's staging, bank 1, low half, in slice 1: SRAM 12 + 4 + 2
bist-fail-staging:
	$(call bist_failure,dut.u_slice1.u_staging_b.g_bank[1].u_low.u_macro,37,200,0,18)

# Result FIFO slot 3 in slice 2: SRAM 24 + 8 + 3
bist-fail-fifo:
	$(call bist_failure,dut.u_slice2.u_result_fifo.g_slot[3].u_sram.u_macro,129,77,1,35)

# Output buffer bank 1, slot 2, at the top: SRAM 48 + 4 + 2
bist-fail-buffer:
	$(call bist_failure,dut.u_buffer.g_bank[1].g_slot[2].u_sram.u_macro,255,127,0,54)
