# NETLIST SIMULATIONS
# Scan shift, four-state reset and memory BIST on the final netlists. They
# read what the layout left and never rebuild it, so a missing netlist or
# chain list fails the run.
NETLIST_DIR ?= build/netlist
SLICE_FINAL_NETLIST ?= build/dcu_slice/final.v
TOP_FINAL_NETLIST ?= build/dcu_top/final.v
SLICE_CHAINS ?= build/dcu_slice/scan_chains.txt
TOP_CHAINS ?= build/dcu_top/scan_chains.txt

# Extra testbench arguments, such as +core_reset_cycles=24 for reset-top
RESET_TOP_PLUSARGS ?=

NETLIST_SIMS := shift-slice shift-top reset-slice reset-top bist-top

.PHONY: netlist-sims $(NETLIST_SIMS)
.NOTPARALLEL: netlist-sims

netlist-sims: $(NETLIST_SIMS)

# SCAN SHIFT
# Slice s takes scan ports 24s to 24s+23 of the top, and the top's own chains
# take the last eight
shift-slice:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 scripts/scan/shift_sim.py --name $@ --top dcu_slice \
	  --netlist $(SLICE_FINAL_NETLIST) --chains $(SLICE_CHAINS) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

shift-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 scripts/scan/shift_sim.py --name $@ --top dcu_top \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) --chains $(TOP_CHAINS) \
	  --block u_slice0 $(SLICE_CHAINS) 0 --block u_slice1 $(SLICE_CHAINS) 24 \
	  --block u_slice2 $(SLICE_CHAINS) 48 --block u_slice3 $(SLICE_CHAINS) 72 \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log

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

bist-top:
	@mkdir -p $(NETLIST_DIR)
	set -o pipefail; python3 tests/netlist/netlist_sim.py --name $@ \
	  --bench tests/netlist/top_bist_tb.sv --top top_bist_tb \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(NETLIST_DIR)/$@ --simulator '$(SIM_NETLIST)' 2>&1 | tee $(NETLIST_DIR)/$@.log
