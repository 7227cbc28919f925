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
# The TAP's flops keep their asynchronous reset, as IEEE 1149.1 requires. The
# top's settings are private, so the slice built as a prerequisite keeps its own.
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp_inputs,$(TOP_RTL) $(TOP_CONSTRAINTS) $(SLICE_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(VTS) $(TOP_SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP_SYNTH)/netlist.v: private SYNTH_TOP = dcu_top
$(TOP_SYNTH)/netlist.v: private SYNTH_OUT = $(TOP_SYNTH)
$(TOP_SYNTH)/netlist.v: private SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH)/netlist.v: private SYNTH_SDC = $(TOP_SDC)
$(TOP_SYNTH)/netlist.v: private SYNTH_LIBERTY = $(LIBERTY_SS) $(SLICE_ABSTRACT)/dcu_slice_ss.lib
$(TOP_SYNTH)/netlist.v: private SYNTH_LEF += $(SLICE_LEF)
$(TOP_SYNTH)/netlist.v: private SYNTH_BLACKBOX = dcu_slice
$(TOP_SYNTH)/netlist.v: private SYNTH_DONT_USE := $(TOP_SYNTH_DONT_USE)
$(TOP_SYNTH)/netlist.v: private SYNTH_THREADS := $(TOP_THREADS)
$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs.sha | $(LIBERTY_SS) $(SLICE_VIEWS)
	$(run_synthesis)

# LAYOUT
top_env = FLOW_DESIGN=dcu_top FLOW_OUT=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_SYNTH)/netlist.v FLOW_SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt \
  FLOW_LEF='$(FLOW_LEF) $(SLICE_LEF)' \
  FLOW_LIBERTY_SS='$(FLOW_LIBERTY_SS) $(SLICE_ABSTRACT)/dcu_slice_ss.lib' \
  FLOW_LIBERTY_FF='$(FLOW_LIBERTY_FF) $(SLICE_ABSTRACT)/dcu_slice_ff.lib' \
  FLOW_LIBERTY_TT='$(FLOW_LIBERTY_TT) $(SLICE_ABSTRACT)/dcu_slice_tt.lib'

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/place.odb: private PNR_THREADS := $(TOP_THREADS)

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

# CLOCK TREE AND ROUTING
.PHONY: top-layout top-cts top-groute top-route top-eco top-final top-gds top-final-picture

top-layout: top-gds top-final-picture
top-cts: $(TOP_DIR)/clock.odb
top-groute: $(TOP_DIR)/groute.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-final-picture: $(TOP_DIR)/final.png

# From the tree on, the slices are timed with their routed views, whose clock
# pin carries the slice's own insertion delay. The placed stages keep the
# placed views, which have none and match the ideal clocks. Both abstracts
# must have the same outline and pins, since the database keeps the first.
SLICE_FINAL := $(SLICE_DIR)/abstract_final
SLICE_FINAL_VIEWS := $(SLICE_FINAL)/dcu_slice.lef $(SLICE_FINAL)/dcu_slice_ss.lib $(SLICE_FINAL)/dcu_slice_ff.lib \
  $(SLICE_FINAL)/dcu_slice_tt.lib
TOP_STAGE_FLOW := $(TOP_FLOW) flow/lib/figures.tcl flow/dcu_top/figures.tcl

top_routed_env = FLOW_DESIGN=dcu_top FLOW_OUT=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_SYNTH)/netlist.v FLOW_SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt \
  FLOW_LEF='$(FLOW_LEF) $(SLICE_LEF)' \
  FLOW_LIBERTY_SS='$(FLOW_LIBERTY_SS) $(SLICE_FINAL)/dcu_slice_ss.lib' \
  FLOW_LIBERTY_FF='$(FLOW_LIBERTY_FF) $(SLICE_FINAL)/dcu_slice_ff.lib' \
  FLOW_LIBERTY_TT='$(FLOW_LIBERTY_TT) $(SLICE_FINAL)/dcu_slice_tt.lib'

$(TOP_DIR)/clock.sha: $(TOP_DIR)/place.odb FORCE | $(SLICE_FINAL_VIEWS)
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) $(SLICE_FINAL_VIEWS) flow/dcu_top/clock.tcl $(TOP_STAGE_FLOW),$(PNR_VERSION))

$(TOP_DIR)/clock.odb: $(TOP_DIR)/clock.sha | $(ALL_LIBERTY)
	@cmp -s $(SLICE_LEF) $(SLICE_FINAL)/dcu_slice.lef \
	  || { echo "the slice's placed and routed abstracts differ: remake slice-abstract"; exit 1; }
	$(top_routed_env) $(call run_layout,flow/dcu_top/clock.tcl,$(TOP_DIR)/clock.log)

# Global routing is a stage of its own, so congestion over the strip and
# timing can be judged before the detailed route
$(TOP_DIR)/groute.sha: $(TOP_DIR)/clock.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/groute.tcl $(TOP_STAGE_FLOW),$(PNR_VERSION))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha | $(ALL_LIBERTY)
	$(top_routed_env) $(call run_layout,flow/dcu_top/groute.tcl,$(TOP_DIR)/groute.log)

$(TOP_DIR)/route.sha: $(TOP_DIR)/groute.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/route.tcl $(TOP_STAGE_FLOW),$(PNR_VERSION))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha | $(ALL_LIBERTY)
	$(top_routed_env) $(call run_layout,flow/dcu_top/route.tcl,$(TOP_DIR)/route.log)

# ECO
# Repair on the routed wires and the last fixes, routed incrementally
$(TOP_DIR)/eco.sha: $(TOP_DIR)/route.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/eco.tcl $(TOP_STAGE_FLOW),$(PNR_VERSION))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sha | $(ALL_LIBERTY)
	$(top_routed_env) $(call run_layout,flow/dcu_top/eco.tcl,$(TOP_DIR)/eco.log)

# FILL AND FINAL VIEWS
$(TOP_DIR)/final.sha: $(TOP_DIR)/eco.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/finish.tcl $(TOP_STAGE_FLOW),$(PNR_VERSION))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha | $(ALL_LIBERTY)
	$(top_routed_env) $(call run_layout,flow/dcu_top/finish.tcl,$(TOP_DIR)/final.log)

# GDS
# The slice's own GDS gives the layout of the dcu_slice cell, and the kit's
# that of the standard cells. The SRAMs stay empty cells, as black boxes.
# The slice's copies of the kit's cells are emptied first, so that no cell
# gets its shapes twice in the merge.
$(TOP_DIR)/slice_gds.sha: FORCE | $(SLICE_DIR)/final.gds
	$(call stamp_inputs,$(SLICE_DIR)/final.gds flow/dcu_top/slice_gds.py $(SLICE_CELL_GDS),)

$(TOP_DIR)/slice.gds: $(TOP_DIR)/slice_gds.sha
	BLOCK_GDS=$(SLICE_DIR)/final.gds BLOCK_TOP=dcu_slice BLOCK_OUT=$@ BLOCK_CELLS='$(SLICE_CELL_GDS)' \
	  klayout -zz -r flow/dcu_top/slice_gds.py > $(TOP_DIR)/slice_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/slice_gds.log; exit 1; }

TOP_CELL_GDS := $(SLICE_CELL_GDS) $(TOP_DIR)/slice.gds

# The LEF paths are absolute, because KLayout reads them from the DEF's folder
$(TOP_DIR)/gds.sha: $(TOP_DIR)/final.odb FORCE | $(TOP_DIR)/slice.gds
	$(call stamp_inputs,$(TOP_DIR)/final.def flow/dcu_slice/stream.py $(TOP_CELL_GDS) $(FLOW_LEF) $(SLICE_LEF) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha
	STREAM_DEF=$(TOP_DIR)/final.def STREAM_TOP=dcu_top STREAM_GDS=$@ \
	  STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_LEF='$(abspath $(FLOW_LEF) $(SLICE_LEF))' \
	  STREAM_CELLS='$(TOP_CELL_GDS)' STREAM_EMPTY='fakeram.*' \
	  klayout -zz -r flow/dcu_slice/stream.py > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the slices as black boxes,
# scan held off and the scan outputs removed
.PHONY: top-lec-final
top-lec-final: LEC_OUT = $(TOP_DIR)/equivalence
top-lec-final: LEC_TOP = dcu_top
top-lec-final: LEC_NETLIST = $(TOP_DIR)/final.v
top-lec-final: LEC_STAGES = $(TOP_SYNTH)/stages
top-lec-final: LEC_RTL = $(TOP_RTL)
top-lec-final: LEC_LIBERTY = $(FLOW_LIBERTY_SS)
top-lec-final: LEC_CLOCKS = clk reg_clk tck
top-lec-final: LEC_BLACKBOX = dcu_slice
top-lec-final: LEC_REMOVE_PORTS = scan_out
top-lec-final: LEC_CONSTANTS = scan_en: 0
top-lec-final: $(TOP_DIR)/final.odb
	$(run_equivalence)

# TOP VIEWS
# LEF and one timing view a corner, each written in a session of its own
$(TOP_DIR)/abstract_final.sha: $(TOP_DIR)/final.odb FORCE
	$(call stamp_inputs,$< $(TOP_CONSTRAINTS) flow/dcu_top/abstract_final.tcl $(TOP_FLOW),$(PNR_VERSION))

$(TOP_DIR)/abstract_final/dcu_top.lef: $(TOP_DIR)/abstract_final.sha | $(ALL_LIBERTY)
	@mkdir -p $(TOP_DIR)/abstract_final
	for corner in ss ff tt; do \
	  $(top_routed_env) FLOW_CORNERS=$$corner \
	    $(call run_layout,flow/dcu_top/abstract_final.tcl,$(TOP_DIR)/abstract_final/$$corner.log); \
	done

# PICTURE
$(TOP_DIR)/final_picture.sha: $(TOP_DIR)/final.odb FORCE
	$(call stamp_inputs,$(TOP_DIR)/final.def flow/lib/picture.tcl,)

$(TOP_DIR)/final.png: $(TOP_DIR)/final_picture.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_DIR)/final.def FLOW_IMAGE=$@ \
	  FLOW_LEF='$(FLOW_LEF) $(SLICE_LEF)' \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final_picture.log; exit 1; }
