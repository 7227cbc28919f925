# HAND-OFF
# The views that chip integration takes, copied out of the stages under
# their customary names. The mode constraints source the sign-off command's
# port-budget helper; the written func constraints stand alone.
.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

handoff-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/abstract_final/dcu_slice.lef
	rm -rf $(SLICE_DIR)/handoff
	mkdir -p $(SLICE_DIR)/handoff/sdc
	cp $(SLICE_DIR)/final.gds $(SLICE_DIR)/handoff/dcu_slice.gds
	cp $(SLICE_DIR)/final.def $(SLICE_DIR)/handoff/dcu_slice.def
	cp $(SLICE_DIR)/final.v $(SLICE_DIR)/handoff/dcu_slice.v
	cp $(SLICE_DIR)/final.spef $(SLICE_DIR)/handoff/dcu_slice.spef
	cp $(SLICE_DIR)/abstract_final/dcu_slice.lef $(SLICE_DIR)/abstract_final/dcu_slice_*.lib $(SLICE_DIR)/handoff/
	cp $(SLICE_DIR)/scan_chains.txt $(SLICE_DIR)/handoff/dcu_slice_chains.txt
	cp constraints/dcu_slice/*.sdc $(SLICE_DIR)/handoff/sdc/
	cp $(SLICE_DIR)/final.sdc $(SLICE_DIR)/handoff/dcu_slice_func.sdc
	cd $(SLICE_DIR)/handoff && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@ls $(SLICE_DIR)/handoff

handoff-top: $(TOP_DIR)/final.gds $(TOP_DIR)/abstract_final/dcu_top.lef handoff-slice
	rm -rf $(TOP_DIR)/handoff
	mkdir -p $(TOP_DIR)/handoff/sdc
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/handoff/dcu_top.gds
	cp $(TOP_DIR)/final.def $(TOP_DIR)/handoff/dcu_top.def
	cp $(TOP_DIR)/final.v $(TOP_DIR)/handoff/dcu_top.v
	cp $(TOP_DIR)/final.spef $(TOP_DIR)/handoff/dcu_top.spef
	cp $(TOP_DIR)/abstract_final/dcu_top.lef $(TOP_DIR)/abstract_final/dcu_top_*.lib $(TOP_DIR)/handoff/
	cp $(TOP_DIR)/scan_chains.txt $(TOP_DIR)/handoff/dcu_top_chains.txt
	cp constraints/dcu_top/*.sdc $(TOP_DIR)/handoff/sdc/
	cp $(TOP_DIR)/final.sdc $(TOP_DIR)/handoff/dcu_top_func.sdc
	cd $(TOP_DIR)/handoff && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@ls $(TOP_DIR)/handoff
