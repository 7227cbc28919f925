# COMMANDS
SYNTH_THREADS := 6
SYNTH_EFFORT := high
PNR_THREADS := 6

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM = poppy sim
LEC = eqcheck

# Layout scripts source tools/hooks/<step>.tcl where one exists
export FLOW_HOOKS := tools/hooks

# VERSIONS
# Folded into the stage hashes, so a new release of a tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# SYNTHESIS
# A rule sets SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBERTY and
# optionally SYNTH_PARAMS and SYNTH_BLACKBOX as target variables, then runs this
define run_synthesis
	@mkdir -p $(SYNTH_OUT)
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_OUT)' SYNTH_RTL='$(SYNTH_RTL)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_LIBERTY='$(SYNTH_LIBERTY)' SYNTH_LEF='$(SYNTH_LEF)' SYNTH_RC='$(SYNTH_RC)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMS='$(SYNTH_PARAMS)' \
	SYNTH_BLACKBOX='$(SYNTH_BLACKBOX)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	@cat $(SYNTH_OUT)/cell_count.txt
endef

# EQUIVALENCE
# A rule sets LEC_OUT, LEC_TOP, LEC_NETLIST, LEC_STAGES, LEC_RTL, LEC_LIBERTY,
# LEC_CLOCKS and optionally LEC_PARAMS, LEC_BLACKBOX, LEC_REMOVE_PORTS and
# LEC_CONSTANTS (a YAML map body, such as 'scan_en: 0') as target variables,
# then runs this
define run_equivalence
	SYNTH='$(SYNTH)' LEC='$(LEC)' LEC_OUT='$(LEC_OUT)' LEC_TOP='$(LEC_TOP)' \
	LEC_NETLIST='$(LEC_NETLIST)' LEC_STAGES='$(LEC_STAGES)' LEC_RTL='$(LEC_RTL)' \
	LEC_LIBERTY='$(LEC_LIBERTY)' LEC_PARAMS='$(LEC_PARAMS)' LEC_CLOCKS='$(LEC_CLOCKS)' \
	LEC_BLACKBOX='$(LEC_BLACKBOX)' LEC_REMOVE_PORTS='$(LEC_REMOVE_PORTS)' LEC_CONSTANTS='$(LEC_CONSTANTS)' \
	LEC_THREADS=$(PNR_THREADS) bash tools/equivalence.sh
endef

# LAYOUT
# $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# SIMULATION
# $(call run_simulation,FILE_LIST,TOP,PARAMETERS,EXTRA_FILES,LOG)
run_simulation = $(SIM) -f $(1) $(4) --top $(2) $(foreach p,$(3),-G$(p)) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# NETLIST SIMULATION
# Final netlists run in four states from X with the kit's cell models, whose
# timing checks are left out because the netlists carry no delays
SIM_THREADS := 4
SIM_NETLIST = $(SIM) -nospecify --threads $(SIM_THREADS)
