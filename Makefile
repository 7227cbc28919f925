SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_DIR := build/synth/liberty

# The constraints source the sign-off command's helper for port budgets
SDC_HELPER_DIR := /opt/signoff

# Synthesis and repair mix both flavours by cost; the first one gives the taps
VTS ?= LVT RVT
VT_TAG = $(patsubst %VT,%,$(1))
PRIMARY_VT := $(call VT_TAG,$(firstword $(VTS)))

cell_liberty = $(foreach vt,$(2),\
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib)

# The SRAM views have one corner only and serve every corner
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram7_64x256.lib $(LIBERTY_DIR)/fakeram_256x128.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

LIBERTY_SS := $(call cell_liberty,SS,$(VTS)) $(MACRO_LIBERTY)
LIBERTY_FF := $(call cell_liberty,FF,$(VTS)) $(MACRO_LIBERTY)
LIBERTY_TT := $(call cell_liberty,TT,$(VTS)) $(MACRO_LIBERTY)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
cell_lef = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
CELL_LEF := $(call cell_lef,$(VTS))

# Timing repair may also use SLVT, which the specification allows up to 32% of
# the cells; synthesis stays with the flavours above
LAYOUT_VTS := $(VTS) SLVT

# Flops without a scan twin, latches and scan cells are kept out of synthesis.
# The kit's thin cells (xp) are left out to ease routing, as its own flow does.
# The RVT XOR and XNOR gates are left out because the kit's RVT FF view splits
# their arcs by state, unlike its SS and TT views, and a session with several
# corners then drops those arcs at FF. Their LVT twins are used instead.
NON_SCAN_CELLS := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
THIN_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
SPLIT_ARC_CELLS := XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
SYNTH_DONT_USE := $(NON_SCAN_CELLS) $(THIN_CELLS) $(SPLIT_ARC_CELLS)
SYNTH_LEF := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
SYNTH_RC := $(PLATFORM_DIR)/setRC.tcl

# Layout may resize scan flops but never adds plain flops or latches
export FLOW_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* $(THIN_CELLS) $(SPLIT_ARC_CELLS)
export FLOW_LEF := $(TECH_LEF) $(call cell_lef,$(LAYOUT_VTS)) $(MACRO_LEF)
export FLOW_LIBERTY_SS := $(call cell_liberty,SS,$(LAYOUT_VTS)) $(MACRO_LIBERTY)
export FLOW_LIBERTY_FF := $(call cell_liberty,FF,$(LAYOUT_VTS)) $(MACRO_LIBERTY)
export FLOW_LIBERTY_TT := $(call cell_liberty,TT,$(LAYOUT_VTS)) $(MACRO_LIBERTY)
export FLOW_PRIMARY_VT := $(PRIMARY_VT)
export PLATFORM_DIR

# CONTENT HASHES
# A stamp holds the sha256 of each input file and the settings, and is
# rewritten only when one of them changes, so a stage is redone on new
# content and never on a new date
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "$@: changed $$(diff $@ $@.new 2>/dev/null | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' ')"; \
	  mv -f $@.new $@; fi
endef

.PHONY: all FORCE liberty slice slice-synth slice-floorplan slice-place slice-abstract slice-picture \
  slice-lec slice-lec-final slice-early clean-slice
FORCE:

all: slice slice-layout

# LIBERTY
# Unpacked copies of the kit's views, made at run time
ALL_LIBERTY := $(sort $(FLOW_LIBERTY_SS) $(FLOW_LIBERTY_FF) $(FLOW_LIBERTY_TT))
liberty: $(ALL_LIBERTY)

$(LIBERTY_DIR)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

$(LIBERTY_DIR)/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SLICE
SLICE_DIR := build/dcu_slice
SLICE_SYNTH := build/synth/dcu_slice
LANES ?= 8
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v))
SLICE_SDC ?= constraints/dcu_slice/func.sdc
SLICE_CONSTRAINTS := $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard $(dir $(SLICE_SDC))*.sdc))
SLICE_FLOW := $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

slice: slice-abstract slice-picture
slice-synth: $(SLICE_SYNTH)/netlist.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-place: $(SLICE_DIR)/place.odb
slice-abstract: $(SLICE_DIR)/abstract/dcu_slice.lef
slice-picture: $(SLICE_DIR)/place.png

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call stamp_inputs,$(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,\
	  LANES=$(LANES) $(VTS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(SLICE_SYNTH)/netlist.v: SYNTH_TOP = dcu_slice
$(SLICE_SYNTH)/netlist.v: SYNTH_OUT = $(SLICE_SYNTH)
$(SLICE_SYNTH)/netlist.v: SYNTH_RTL = $(SLICE_RTL)
$(SLICE_SYNTH)/netlist.v: SYNTH_SDC = $(SLICE_SDC)
$(SLICE_SYNTH)/netlist.v: SYNTH_LIBERTY = $(LIBERTY_SS)
$(SLICE_SYNTH)/netlist.v: SYNTH_PARAMS = LANES=$(LANES)
$(SLICE_SYNTH)/netlist.v: $(SLICE_SYNTH)/inputs.sha | $(LIBERTY_SS)
	$(run_synthesis)

slice-lec: LEC_OUT = $(SLICE_SYNTH)/equivalence
slice-lec: LEC_TOP = dcu_slice
slice-lec: LEC_NETLIST = $(SLICE_SYNTH)/netlist.v
slice-lec: LEC_STAGES = $(SLICE_SYNTH)/stages
slice-lec: LEC_RTL = $(SLICE_RTL)
slice-lec: LEC_LIBERTY = $(LIBERTY_SS)
slice-lec: LEC_PARAMS = LANES=$(LANES)
slice-lec: LEC_CLOCKS = clk
slice-lec: $(SLICE_SYNTH)/netlist.v
	$(run_equivalence)

# The last netlist of the flow, with scan held off and the scan outputs removed
slice-lec-final: LEC_OUT = $(SLICE_DIR)/equivalence
slice-lec-final: LEC_TOP = dcu_slice
slice-lec-final: LEC_NETLIST = $(SLICE_DIR)/final.v
slice-lec-final: LEC_STAGES = $(SLICE_SYNTH)/stages
slice-lec-final: LEC_RTL = $(SLICE_RTL)
slice-lec-final: LEC_LIBERTY = $(FLOW_LIBERTY_SS)
slice-lec-final: LEC_PARAMS = LANES=$(LANES)
slice-lec-final: LEC_CLOCKS = clk
slice-lec-final: LEC_REMOVE_PORTS = scan_out
slice-lec-final: LEC_CONSTANTS = scan_en: 0
slice-lec-final: $(SLICE_DIR)/final.odb
	$(run_equivalence)

# Every layout step reads these
slice_env = FLOW_DESIGN=dcu_slice FLOW_OUT=$(SLICE_DIR) FLOW_SDC=$(SLICE_SDC) \
  FLOW_NETLIST=$(SLICE_SYNTH)/netlist.v FLOW_SCAN_CHAINS=$(SLICE_DIR)/scan_chains.txt

$(SLICE_DIR)/floorplan.sha: $(SLICE_SYNTH)/netlist.v FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/settings.tcl flow/dcu_slice/floorplan.tcl \
	  flow/dcu_slice/pdn.tcl $(SLICE_FLOW),\
	  $(LAYOUT_VTS) $(FLOW_DONT_USE) $(PNR_VERSION))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/floorplan.tcl,$(SLICE_DIR)/floorplan.log)

$(SLICE_DIR)/place.sha: $(SLICE_DIR)/floorplan.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/place.tcl $(SLICE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/place.tcl,$(SLICE_DIR)/place.log)

$(SLICE_DIR)/abstract.sha: $(SLICE_DIR)/place.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/abstract.tcl $(SLICE_FLOW),$(PNR_VERSION))

# One session a corner, so each view gets its own corner's clock-to-output
$(SLICE_DIR)/abstract/dcu_slice.lef: $(SLICE_DIR)/abstract.sha | $(ALL_LIBERTY)
	@mkdir -p $(SLICE_DIR)/abstract
	for corner in ss ff tt; do \
	  $(slice_env) FLOW_CORNERS=$$corner $(call run_layout,flow/dcu_slice/abstract.tcl,$(SLICE_DIR)/abstract/$$corner.log); \
	done

$(SLICE_DIR)/picture.sha: $(SLICE_DIR)/place.odb FORCE
	$(call stamp_inputs,$(SLICE_DIR)/place.def flow/lib/picture.tcl,)

$(SLICE_DIR)/place.png: $(SLICE_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SLICE_DIR)/place.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(SLICE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps in every mode, on the placed layout
slice-early: $(SLICE_DIR)/place.odb
	signoff run signoff/dcu_slice.toml --early $(SLICE_DIR)/place.def --out $(SLICE_DIR)/early -j $(PNR_THREADS)

clean-slice:
	rm -rf $(SLICE_DIR) $(SLICE_SYNTH)

# SLICE ROUTING
-include flow/dcu_slice/rules.mk

# TOP
-include flow/dcu_top/rules.mk
ifneq ($(wildcard flow/dcu_top/rules.mk),)
all: top top-layout
endif

# FLAT TIMING AND NETLIST SIMULATIONS
include scripts/flat_timing.mk
include scripts/netlist.mk

# HAND-OFF VIEWS
include scripts/handoff.mk

# UNIT TESTS
# The slice tests take the clock-gate cell from the kit's own model, and the
# register test the reset bypass cells
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_TESTS := merge merge4 slice slice4 march top_chain top_regs top_tap
UNIT_DIR := build/test/unit
unit_list = tests/unit/dcu_$(patsubst %4,%,$(1)).f
unit_top = dcu_$(patsubst %4,%,$(1))_tb
unit_params = $(if $(filter %4,$(1)),LANES=4)
KIT_LOGIC_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
unit_extra = $(if $(filter slice%,$(1)),$(KIT_SEQ_MODEL)) $(if $(filter top_regs,$(1)),$(KIT_LOGIC_MODELS))

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))
unit: $(addprefix unit-,$(UNIT_TESTS))
$(addprefix unit-,$(UNIT_TESTS)): unit-%:
	@mkdir -p $(UNIT_DIR)
	$(call run_simulation,$(call unit_list,$*),$(call unit_top,$*),$(call unit_params,$*),$(call unit_extra,$*),$(UNIT_DIR)/$*.log)
	@tail -1 $(UNIT_DIR)/$*.log

# BENCH
# The sign-off command runs the testbench, its coverage and its mutants
.PHONY: bench-top bench-slice
bench-top:
	signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_top -j $(PNR_THREADS)
bench-slice:
	signoff run signoff/dcu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_slice -j $(PNR_THREADS)

# FLOORPLAN CHECK
# Holds each placed level to the floorplan and scan targets
CHECK_LEF := $(TECH_LEF) $(call cell_lef,$(LAYOUT_VTS)) $(MACRO_LEF)
.PHONY: check-floorplan check-slice check-top
check-floorplan: check-slice check-top
check-slice: $(SLICE_DIR)/place.odb
	LEVEL=dcu_slice DEF=$(SLICE_DIR)/place.def LEFS='$(CHECK_LEF)' CHAINS=$(SLICE_DIR)/scan_chains.txt \
	  $(call run_layout,scripts/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log)
	@tail -1 $(SLICE_DIR)/check_floorplan.log
check-top: $(TOP_DIR)/place.odb
	LEVEL=dcu_top DEF=$(TOP_DIR)/place.def LEFS='$(CHECK_LEF) $(SLICE_LEF)' CHAINS=$(TOP_DIR)/scan_chains.txt \
	  $(call run_layout,scripts/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log)
	@tail -1 $(TOP_DIR)/check_floorplan.log

# POWER SOURCES
# The top's sign-off configuration lists the bump feed points of its ECO stage
.PHONY: check-power-sources
check-power-sources: $(TOP_DIR)/eco.odb
	python3 scripts/power_sources.py $(TOP_DIR)/reports/power_sources.txt signoff/dcu_top.toml --check

# FINAL CHECK
# The same targets on the filled layout, for the sign-off run
.PHONY: check-final check-final-slice check-final-top
check-final: check-final-slice check-final-top
check-final-slice: $(SLICE_DIR)/final.odb
	LEVEL=dcu_slice DEF=$(SLICE_DIR)/final.def LEFS='$(CHECK_LEF)' CHAINS=$(SLICE_DIR)/scan_chains.txt \
	  $(call run_layout,scripts/check_floorplan.tcl,$(SLICE_DIR)/check_final.log)
	@tail -1 $(SLICE_DIR)/check_final.log
check-final-top: $(TOP_DIR)/final.odb
	LEVEL=dcu_top DEF=$(TOP_DIR)/final.def LEFS='$(CHECK_LEF) $(SLICE_LEF)' CHAINS=$(TOP_DIR)/scan_chains.txt \
	  $(call run_layout,scripts/check_floorplan.tcl,$(TOP_DIR)/check_final.log)
	@tail -1 $(TOP_DIR)/check_final.log

# GROUP SLACK
# The routed slack of the paths that the design review budgeted: the merge
# loop in the slice, the result chain and the output buffer at the top
.PHONY: group-slack group-slack-slice group-slack-top
SLICE_SLACK_GROUPS ?= merge u_merge.* carry u_carry.* compact u_compact.*
TOP_SLACK_GROUPS ?= chain u_stop* buffer u_buffer.*
group-slack: group-slack-slice group-slack-top
group-slack-slice: $(SLICE_DIR)/final.odb
	$(slice_env) FLOW_CORNERS=ss SLACK_GROUPS='$(SLICE_SLACK_GROUPS)' \
	  $(call run_layout,scripts/group_slack.tcl,$(SLICE_DIR)/group_slack.log)
	@grep '^flow:' $(SLICE_DIR)/group_slack.log
group-slack-top: $(TOP_DIR)/final.odb
	$(top_routed_env) FLOW_CORNERS=ss SLACK_GROUPS='$(TOP_SLACK_GROUPS)' \
	  $(call run_layout,scripts/group_slack.tcl,$(TOP_DIR)/group_slack.log)
	@grep '^flow:' $(TOP_DIR)/group_slack.log

# STAGE SLACK
# Negative slack at a stage fails unless signoff/pending lists it. Hold is
# judged from the clock tree on, since placement times ideal clocks.
.PHONY: slack-slice slack-top
slack-slice: $(SLICE_DIR)/eco.odb
	scripts/check_stage.sh dcu_slice place $(SLICE_DIR)/place.log setup
	scripts/check_stage.sh dcu_slice route $(SLICE_DIR)/route.log drc
	scripts/check_stage.sh dcu_slice eco $(SLICE_DIR)/eco.log "setup hold drc"
slack-top: $(TOP_DIR)/eco.odb
	scripts/check_stage.sh dcu_top place $(TOP_DIR)/place.log setup
	scripts/check_stage.sh dcu_top route $(TOP_DIR)/route.log drc
	scripts/check_stage.sh dcu_top eco $(TOP_DIR)/eco.log "setup hold drc"

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. It runs outside CI. The slice's
# whole run goes beside the top's layout and the project's checks; the top's
# whole run starts only once the slice's has ended, because beside it the
# top's levels check read the slice's report before that run had ended (run 24).
# Both runs use the same threads.
SIGNOFF_ARGS ?= -j $(PNR_THREADS)
# The slice's run has no prerequisites of its own here, so that the two makes
# never check the same stamps at once.
SIGNOFF_SLICE_STEPS := signoff-slice-built
SIGNOFF_TOP_STEPS := top-layout check-power-sources handoff slice-lec-final top-lec-final check-final-slice \
  check-final-top group-slack-slice group-slack-top flat-timing netlist-sims
.PHONY: signoff signoff-slice signoff-slice-built signoff-top
signoff:
	@mkdir -p build/test
	scripts/run_tests.sh slice-layout
	scripts/run_tests.sh $(SIGNOFF_SLICE_STEPS) > build/test/signoff_slice.txt 2>&1 & slice=$$!; \
	  scripts/run_tests.sh $(SIGNOFF_TOP_STEPS); top=$$?; \
	  wait $$slice; slice_status=$$?; \
	  cat build/test/signoff_slice.txt; \
	  scripts/run_tests.sh signoff-top; whole=$$?; \
	  [ $$top -eq 0 ] && [ $$slice_status -eq 0 ] && [ $$whole -eq 0 ]
signoff-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/dcu_slice.toml $(SIGNOFF_ARGS)
signoff-slice-built:
	signoff run signoff/dcu_slice.toml $(SIGNOFF_ARGS)
signoff-top: $(TOP_DIR)/final.gds
	signoff run signoff/dcu_top.toml $(SIGNOFF_ARGS)

# CONTINUOUS INTEGRATION
# Each step is one make target; the script prints a line per step and the total
CI_STEPS := unit bench-top bench-slice slice slice-layout slice-lec-final slice-early check-slice slack-slice \
  top top-layout top-lec-final top-early check-top check-power-sources slack-top
.PHONY: test
test:
	scripts/run_tests.sh $(CI_STEPS)

# DOCUMENT PICTURES
# Small copies of the placement pictures and the top's routed layout for the
# README; they are committed
.PHONY: doc-images
doc-images: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png $(TOP_DIR)/final.png
	@mkdir -p doc/images
	convert $(TOP_DIR)/final.png -resize 900x -colors 64 doc/images/dcu_top_final.png
	convert $(TOP_DIR)/place.png -resize 900x -colors 64 doc/images/dcu_top_place.png
	convert $(SLICE_DIR)/place.png -resize x600 -colors 64 doc/images/dcu_slice_place.png

# The specification's table of the top's cells by unit, from its synthesized
# netlist; the generated file is committed
.PHONY: doc-unit-cells
doc-unit-cells: $(TOP_SYNTH)/netlist.v
	python3 scripts/unit_cells.py $(TOP_SYNTH)/netlist.v $(LIBERTY_SS) $(SLICE_ABSTRACT)/dcu_slice_ss.lib > doc/unit_cells.rst
