# FLAT TIMING
# The top's final netlist and parasitics, with the slice's own netlist and
# parasitics in each of its copies, timed in every mode with setup at SS and
# hold at FF. Each corner and mode is a session of its own that loads only
# that corner's Liberty. A session that ends without a result line fails.
FLAT_TIMING_OUT ?= build/flat_timing
FLAT_TIMING_MODES := func shift capture bist
FLAT_TIMING_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_TIMING_THREADS := 4
# The stream inputs into the slices keep this much setup and hold, in ps
FLAT_STREAM_MARGIN ?= 10

flat_timing_env = FLAT_TOP=dcu_top FLAT_NETLISTS='$(TOP_DIR)/final.v $(SLICE_DIR)/final.v' \
  FLAT_SPEF=$(TOP_DIR)/final.spef \
  FLAT_BLOCK_SPEF='$(foreach slice,$(FLAT_TIMING_SLICES),$(slice) $(SLICE_DIR)/final.spef)' \
  FLAT_SINGLE_VIEW_CELLS='$(basename $(notdir $(MACRO_LIBERTY)))' \
  FLAT_PENDING=signoff/pending FLAT_OUT=$(FLAT_TIMING_OUT) \
  FLAT_STREAM_PORTS='stream*_a_* stream*_b_*' FLAT_STREAM_MARGIN=$(FLAT_STREAM_MARGIN) \
  FLAT_STREAM_UNTIMED_MODES=shift

.PHONY: flat-timing flat-timing-ss flat-timing-ff
flat-timing: private FLAT_TIMING_RUNS := ss:setup ff:hold
flat-timing-ss: private FLAT_TIMING_RUNS := ss:setup
flat-timing-ff: private FLAT_TIMING_RUNS := ff:hold
flat-timing flat-timing-ss flat-timing-ff: private PNR_THREADS := $(FLAT_TIMING_THREADS)

flat-timing flat-timing-ss flat-timing-ff: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.odb | $(ALL_LIBERTY)
	@mkdir -p $(FLAT_TIMING_OUT)
	@rm -f $(FLAT_TIMING_OUT)/summary.txt
	@for run in $(FLAT_TIMING_RUNS); do \
	  corner=$${run%:*}; \
	  check=$${run#*:}; \
	  for mode in $(FLAT_TIMING_MODES); do \
	    session=$(FLAT_TIMING_OUT)/$${mode}_$${corner}; \
	    rm -f $$session.result; \
	    echo "flat timing: $$mode $$corner $$check"; \
	    ( $(flat_timing_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECK=$$check \
	      FLAT_SDC=$(dir $(TOP_SDC))$$mode.sdc \
	      $(call run_layout,scripts/flat_timing.tcl,$$session.log) ); \
	    if [ -s $$session.result ]; then \
	      cat $$session.result; \
	    else \
	      echo "FAIL flat_timing_$${mode}_$${corner}_$${check} error: no result, see $$session.log"; \
	    fi >> $(FLAT_TIMING_OUT)/summary.txt; \
	  done; \
	done
	@cat $(FLAT_TIMING_OUT)/summary.txt
	@! grep -q '^FAIL' $(FLAT_TIMING_OUT)/summary.txt
