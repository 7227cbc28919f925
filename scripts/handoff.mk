# HAND-OFF
# The views that chip integration takes, written from each level's final
# database into build/<level>/handoff with a manifest of their sha256. The
# source folders can point at another copy of the final stages, such as
# SLICE_HANDOFF_FROM=DIR SLICE_HANDOFF_VIEWS=DIR/abstract_final.
SLICE_HANDOFF_FROM ?= $(SLICE_DIR)
SLICE_HANDOFF_VIEWS ?= $(SLICE_DIR)/abstract_final
SLICE_HANDOFF ?= $(SLICE_DIR)/handoff
TOP_HANDOFF_FROM ?= $(TOP_DIR)
TOP_HANDOFF_VIEWS ?= $(TOP_DIR)/abstract_final
TOP_HANDOFF ?= $(TOP_DIR)/handoff

HANDOFF_MODES := func shift capture bist
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SCRIPTS := scripts/handoff/chains.tcl scripts/handoff/views.tcl

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-check-slice handoff-check-top
handoff: handoff-slice handoff-top handoff-check
handoff-slice: $(SLICE_HANDOFF)/manifest.sha256
handoff-top: $(TOP_HANDOFF)/manifest.sha256

# $(call handoff_views,LEVEL,FROM,OUT,PARTITION_VIEWS)
handoff_views = VIEWS_DESIGN=$(1) VIEWS_DB=$(2)/final.odb VIEWS_OUT=$(3) VIEWS_RULES=$(HANDOFF_RULES) \
  VIEWS_LIBERTY_SS='$(FLOW_LIBERTY_SS) $(if $(4),$(4)/dcu_slice_ss.lib)' \
  VIEWS_LIBERTY_TT='$(FLOW_LIBERTY_TT) $(if $(4),$(4)/dcu_slice_tt.lib)' \
  VIEWS_LIBERTY_FF='$(FLOW_LIBERTY_FF) $(if $(4),$(4)/dcu_slice_ff.lib)' \
  VIEWS_SDC_DIR=constraints/$(1)

# ONE LEVEL
# $(call write_handoff,LEVEL,FROM,VIEWS,OUT,PARTITION_VIEWS,PARTITION_CHAINS)
# Copies GDS, DEF, netlist, LEF and Liberty, traces the chains, extracts the
# parasitics and writes each mode's constraints from the final database.
define write_handoff
	rm -rf $(4)
	mkdir -p $(4)/logs
	cp $(2)/final.gds $(4)/$(1).gds
	cp $(2)/final.def $(4)/$(1).def
	cp $(2)/final.v $(4)/$(1).v
	cp $(3)/$(1).lef $(3)/$(1)_ss.lib $(3)/$(1)_tt.lib $(3)/$(1)_ff.lib $(4)/

	CHAINS_DESIGN=$(1) CHAINS_DB=$(2)/final.odb CHAINS_FLOW_LIST=$(2)/scan_chains.txt \
	  CHAINS_PARTITION_LIST=$(6) CHAINS_OUT=$(4)/$(1)_chains.txt \
	  $(call run_layout,scripts/handoff/chains.tcl,$(4)/logs/chains.log)
	@grep '^chains:' $(4)/logs/chains.log

	$(call handoff_views,$(1),$(2),$(4),$(5)) $(call run_layout,scripts/handoff/views.tcl,$(4)/logs/spef.log)
	for mode in $(HANDOFF_MODES); do \
	  VIEWS_MODE=$$mode $(call handoff_views,$(1),$(2),$(4),$(5)) \
	    $(call run_layout,scripts/handoff/views.tcl,$(4)/logs/sdc_$$mode.log) || exit 1; \
	done

	cd $(4) && sha256sum $$(find . -type f ! -path './logs/*' ! -name manifest.sha256 | sort) > manifest.sha256.new
	mv $(4)/manifest.sha256.new $(4)/manifest.sha256
	@cat $(4)/manifest.sha256
endef

# SLICE
$(SLICE_HANDOFF).sha: $(SLICE_HANDOFF_FROM)/final.odb $(SLICE_HANDOFF_FROM)/final.gds \
  $(SLICE_HANDOFF_VIEWS)/dcu_slice.lef FORCE
	$(call stamp_inputs,$(addprefix $(SLICE_HANDOFF_FROM)/,final.odb final.gds final.def final.v scan_chains.txt) \
	  $(addprefix $(SLICE_HANDOFF_VIEWS)/,dcu_slice.lef dcu_slice_ss.lib dcu_slice_tt.lib dcu_slice_ff.lib) \
	  $(SLICE_CONSTRAINTS) $(HANDOFF_SCRIPTS),$(PNR_VERSION))

$(SLICE_HANDOFF)/manifest.sha256: $(SLICE_HANDOFF).sha | $(ALL_LIBERTY)
	$(call write_handoff,dcu_slice,$(SLICE_HANDOFF_FROM),$(SLICE_HANDOFF_VIEWS),$(SLICE_HANDOFF),,)

# TOP
# The top's chains run on through the slices, whose part comes from the
# slice's own traced list
$(TOP_HANDOFF).sha: $(TOP_HANDOFF_FROM)/final.odb $(TOP_HANDOFF_FROM)/final.gds \
  $(TOP_HANDOFF_VIEWS)/dcu_top.lef $(SLICE_HANDOFF)/manifest.sha256 FORCE
	$(call stamp_inputs,$(addprefix $(TOP_HANDOFF_FROM)/,final.odb final.gds final.def final.v scan_chains.txt) \
	  $(addprefix $(TOP_HANDOFF_VIEWS)/,dcu_top.lef dcu_top_ss.lib dcu_top_tt.lib dcu_top_ff.lib) \
	  $(SLICE_HANDOFF)/manifest.sha256 $(TOP_CONSTRAINTS) $(HANDOFF_SCRIPTS),$(PNR_VERSION))

$(TOP_HANDOFF)/manifest.sha256: $(TOP_HANDOFF).sha | $(ALL_LIBERTY)
	$(call write_handoff,dcu_top,$(TOP_HANDOFF_FROM),$(TOP_HANDOFF_VIEWS),$(TOP_HANDOFF),$(SLICE_HANDOFF),$(SLICE_HANDOFF)/dcu_slice_chains.txt)

# READ-BACK CHECK
# The views are read as an integrator reads them, in fresh sessions: the GDS
# against the LEF outline, each level's LEF and Liberty against its netlist,
# the netlist linked (the top's with the slice's hand-off LEF and Liberty),
# each mode's constraints and the parasitics. Any warning or error in a step
# fails it.
HANDOFF_CHECK_LEF := $(TECH_LEF) $(call cell_lef,$(LAYOUT_VTS)) $(MACRO_LEF)

handoff_check_env = CHECK_LEF='$(HANDOFF_CHECK_LEF)' \
  CHECK_LIBERTY_SS='$(FLOW_LIBERTY_SS)' CHECK_LIBERTY_TT='$(FLOW_LIBERTY_TT)' CHECK_LIBERTY_FF='$(FLOW_LIBERTY_FF)' \
  CHECK_NETLIST=$(2)/$(1).v CHECK_VIEW_LEF=$(2)/$(1).lef \
  CHECK_VIEW_LIBERTY_SS=$(2)/$(1)_ss.lib CHECK_VIEW_LIBERTY_TT=$(2)/$(1)_tt.lib CHECK_VIEW_LIBERTY_FF=$(2)/$(1)_ff.lib \
  CHECK_SDC_PATTERN=$(2)/$(1)_MODE.sdc CHECK_SPEF=$(2)/$(1).spef

handoff_check_gds = GDS_FILE=$(2)/$(1).gds GDS_DESIGN=$(1) GDS_LEF=$(2)/$(1).lef \
  klayout -zz -r scripts/handoff/gds.py > $(2)/logs/check_gds.log 2>&1; status=$$?; cat $(2)/logs/check_gds.log; exit $$status

handoff-check: handoff-check-slice handoff-check-top

handoff-check-slice: $(SLICE_HANDOFF)/manifest.sha256
	cd $(SLICE_HANDOFF) && sha256sum --check --quiet manifest.sha256
	$(call handoff_check_gds,dcu_slice,$(SLICE_HANDOFF))
	$(call handoff_check_env,dcu_slice,$(SLICE_HANDOFF)) \
	  python3 scripts/handoff/check.py --design dcu_slice --work $(SLICE_HANDOFF)/logs/check --layout '$(PNR)'

handoff-check-top: $(TOP_HANDOFF)/manifest.sha256 $(SLICE_HANDOFF)/manifest.sha256
	cd $(TOP_HANDOFF) && sha256sum --check --quiet manifest.sha256
	$(call handoff_check_gds,dcu_top,$(TOP_HANDOFF))
	$(call handoff_check_env,dcu_top,$(TOP_HANDOFF)) \
	  CHECK_PARTITION_LEF=$(SLICE_HANDOFF)/dcu_slice.lef CHECK_PARTITION_LIBERTY_SS=$(SLICE_HANDOFF)/dcu_slice_ss.lib \
	  CHECK_PARTITION_LIBERTY_TT=$(SLICE_HANDOFF)/dcu_slice_tt.lib CHECK_PARTITION_LIBERTY_FF=$(SLICE_HANDOFF)/dcu_slice_ff.lib \
	  python3 scripts/handoff/check.py --design dcu_top --work $(TOP_HANDOFF)/logs/check --layout '$(PNR)'
