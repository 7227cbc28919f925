.PHONY: slice-layout slice-cts slice-groute slice-route slice-eco slice-final slice-gds slice-abstract-final \
  slice-final-picture

slice-layout: slice-gds slice-abstract-final slice-final-picture
slice-cts: $(SLICE_DIR)/clock.odb
slice-groute: $(SLICE_DIR)/groute.odb
slice-route: $(SLICE_DIR)/route.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-final: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/final.gds
slice-abstract-final: $(SLICE_DIR)/abstract_final/dcu_slice.lef
slice-final-picture: $(SLICE_DIR)/final.png

SLICE_STAGE_FLOW := $(SLICE_FLOW) flow/dcu_slice/settings.tcl flow/lib/figures.tcl

# CLOCK TREE
$(SLICE_DIR)/clock.sha: $(SLICE_DIR)/place.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/clock.tcl $(SLICE_STAGE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/clock.odb: $(SLICE_DIR)/clock.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/clock.tcl,$(SLICE_DIR)/clock.log)

# ROUTING
# Global routing is its own stage, so congestion and timing can be judged
# before the long detailed route starts
$(SLICE_DIR)/groute.sha: $(SLICE_DIR)/clock.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/groute.tcl $(SLICE_STAGE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/groute.odb: $(SLICE_DIR)/groute.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/groute.tcl,$(SLICE_DIR)/groute.log)

$(SLICE_DIR)/route.sha: $(SLICE_DIR)/groute.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/route.tcl $(SLICE_STAGE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/route.tcl,$(SLICE_DIR)/route.log)

# ECO
# Repair on the routed wires and the last fixes, routed incrementally
$(SLICE_DIR)/eco.sha: $(SLICE_DIR)/route.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/eco.tcl $(SLICE_STAGE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/eco.tcl,$(SLICE_DIR)/eco.log)

# FILL AND FINAL VIEWS
$(SLICE_DIR)/final.sha: $(SLICE_DIR)/eco.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/finish.tcl $(SLICE_STAGE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.sha | $(ALL_LIBERTY)
	$(slice_env) $(call run_layout,flow/dcu_slice/finish.tcl,$(SLICE_DIR)/final.log)

# GDS
# The kit's cell layouts are merged under the routed DEF. The SRAMs have no
# layout in the kit and stay empty cells, as black boxes.
SLICE_CELL_GDS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)

$(SLICE_DIR)/gds.sha: $(SLICE_DIR)/final.odb FORCE
	$(call stamp_inputs,$(SLICE_DIR)/final.def flow/dcu_slice/stream.py $(SLICE_CELL_GDS) $(FLOW_LEF) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.sha
	STREAM_DEF=$(SLICE_DIR)/final.def STREAM_TOP=dcu_slice STREAM_GDS=$@ \
	  STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_LEF='$(FLOW_LEF)' \
	  STREAM_CELLS='$(SLICE_CELL_GDS)' STREAM_EMPTY='fakeram.*' \
	  klayout -zz -r flow/dcu_slice/stream.py > $(SLICE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/gds.log; exit 1; }

# ROUTED ABSTRACT
# The placed abstract stays where the top reads it; this one is written from
# the routed database, one session a corner
$(SLICE_DIR)/abstract_final.sha: $(SLICE_DIR)/final.odb FORCE
	$(call stamp_inputs,$< $(SLICE_CONSTRAINTS) flow/dcu_slice/abstract_final.tcl $(SLICE_FLOW),$(PNR_VERSION))

$(SLICE_DIR)/abstract_final/dcu_slice.lef: $(SLICE_DIR)/abstract_final.sha | $(ALL_LIBERTY)
	@mkdir -p $(SLICE_DIR)/abstract_final
	for corner in ss ff tt; do \
	  $(slice_env) FLOW_CORNERS=$$corner \
	    $(call run_layout,flow/dcu_slice/abstract_final.tcl,$(SLICE_DIR)/abstract_final/$$corner.log); \
	done

# PICTURE
$(SLICE_DIR)/final_picture.sha: $(SLICE_DIR)/final.odb FORCE
	$(call stamp_inputs,$(SLICE_DIR)/final.def flow/lib/picture.tcl,)

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final_picture.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SLICE_DIR)/final.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(SLICE_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/final_picture.log; exit 1; }
