TOP_DIR := build/dcu_top
TOP_SYNTH := $(TOP_DIR)/synth
TOP_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) rtl/slice/dcu_slice.v
TOP_SDC ?= constraints/dcu_top/func.sdc
TOP_CONSTRAINTS := $(sort $(wildcard constraints/dcu_top/*.sdc))
TOP_FLOW := $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard $(FLOW_HOOKS)/*.tcl)) flow/dcu_top/settings.tcl
TOP_THREADS := 4

# The slices come in as the abstract of the slice flow, one view a corner
SLICE_ABSTRACT := $(SLICE_DIR)/abstract
SLICE_LEF := $(SLICE_ABSTRACT)/dcu_slice.lef
SLICE_VIEWS := $(SLICE_LEF) $(SLICE_ABSTRACT)/dcu_slice_ss.lib $(SLICE_ABSTRACT)/dcu_slice_ff.lib \
  $(SLICE_ABSTRACT)/dcu_slice_tt.lib

.PHONY: top top-synth top-floorplan top-place top-picture top-early top-early-synth clean-top

top: top-place top-picture
top-synth: $(TOP_SYNTH)/netlist.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-picture: $(TOP_DIR)/place.png

# SYNTHESIS
# The TAP's flops keep their asynchronous reset, as IEEE 1149.1 requires
$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp_inputs,$(TOP_RTL) $(TOP_CONSTRAINTS) $(SLICE_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(VTS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP_SYNTH)/netlist.v: SYNTH_TOP = dcu_top
$(TOP_SYNTH)/netlist.v: SYNTH_OUT = $(TOP_SYNTH)
$(TOP_SYNTH)/netlist.v: SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH)/netlist.v: SYNTH_SDC = $(TOP_SDC)
$(TOP_SYNTH)/netlist.v: SYNTH_LIBERTY = $(LIBERTY_SS) $(SLICE_ABSTRACT)/dcu_slice_ss.lib
$(TOP_SYNTH)/netlist.v: SYNTH_LEF += $(SLICE_LEF)
$(TOP_SYNTH)/netlist.v: SYNTH_BLACKBOX = dcu_slice
$(TOP_SYNTH)/netlist.v: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(TOP_SYNTH)/netlist.v: SYNTH_THREADS := $(TOP_THREADS)
$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs.sha | $(LIBERTY_SS) $(SLICE_VIEWS)
	$(run_synthesis)

# LAYOUT
top_env = FLOW_DESIGN=dcu_top FLOW_OUT=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_SYNTH)/netlist.v FLOW_SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt \
  FLOW_LEF='$(FLOW_LEF) $(SLICE_LEF)' \
  FLOW_LIBERTY_SS='$(FLOW_LIBERTY_SS) $(SLICE_ABSTRACT)/dcu_slice_ss.lib' \
  FLOW_LIBERTY_FF='$(FLOW_LIBERTY_FF) $(SLICE_ABSTRACT)/dcu_slice_ff.lib' \
  FLOW_LIBERTY_TT='$(FLOW_LIBERTY_TT) $(SLICE_ABSTRACT)/dcu_slice_tt.lib'

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/place.odb: PNR_THREADS := $(TOP_THREADS)

$(TOP_DIR)/floorplan.sha: $(TOP_SYNTH)/netlist.v FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) $(SLICE_VIEWS) flow/dcu_top/floorplan.tcl flow/dcu_top/pdn.tcl \
	  $(TOP_FLOW) $(wildcard flow/lib/scan_swap.tcl),$(LAYOUT_VTS) $(FLOW_DONT_USE) $(PNR_VERSION))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha | $(ALL_LIBERTY) $(SLICE_VIEWS)
	$(top_env) $(call run_layout,flow/dcu_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.sha: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/place.tcl $(TOP_FLOW) \
	  $(wildcard flow/lib/scan_stitch.tcl),$(PNR_VERSION))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha | $(ALL_LIBERTY)
	$(top_env) $(call run_layout,flow/dcu_top/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/picture.sha: $(TOP_DIR)/place.odb FORCE
	$(call stamp_inputs,$(TOP_DIR)/place.def flow/lib/picture.tcl,)

$(TOP_DIR)/place.png: $(TOP_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_DIR)/place.def FLOW_IMAGE=$@ \
	  FLOW_LEF='$(FLOW_LEF) $(SLICE_LEF)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps in every mode, on the placed layout or, before it, on
# the synthesized netlist
top-early: $(TOP_DIR)/place.odb
	signoff run signoff/dcu_top.toml --early $(TOP_DIR)/place.def --out $(TOP_DIR)/early -j $(TOP_THREADS)

top-early-synth: $(TOP_SYNTH)/netlist.v
	signoff run signoff/dcu_top.toml --early $< --out $(TOP_DIR)/early_synth -j $(TOP_THREADS)

clean-top:
	rm -rf $(TOP_DIR)
