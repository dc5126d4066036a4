# ----------------------------------------------------------------------------
# views.mk : hand-off views of the block and their load check
# ----------------------------------------------------------------------------
# Included by the Makefile, after BUILD, SETUP and the input hashes.

VIEWS            := $(BUILD)/views
VIEW_NAME        := $(DESIGN)
VIEW_CORNERS     := ss ff
VIEW_FILES       := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib $(VIEWS)/$(VIEW_NAME)_$(corner).spef \
                        $(VIEWS)/$(VIEW_NAME)_func_$(corner).sdc $(VIEWS)/$(VIEW_NAME)_shift_$(corner).sdc)
# The text views of each configuration are committed as the chip team
# receives them: LEF, Liberty and SDC of both corners and the loop report.
# The GDS, netlist and SPEF are built from the release commit and held by
# their sums in signoff/released_layouts.sha256.
VIEWS_DIR        := views/$(GRADE)
LOOPS_VIEW       := $(VIEWS)/$(VIEW_NAME)_loops_ss.txt
COMMITTED_VIEWS  := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAME).lef $(VIEW_NAME)_loops_ss.txt \
                        $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_func_$(corner).sdc \
                            $(VIEW_NAME)_shift_$(corner).sdc))

.PHONY: views sum-views copy-views abstract-check

views: $(VIEW_FILES) $(LOOPS_VIEW)

# the views that are not committed but held by the released sums: the GDS,
# the netlist and the SPEF of both corners
SUM_VIEW_FILES   := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).v \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef)

sum-views: $(SUM_VIEW_FILES)

# ============================================================================
# LEF abstract
# ============================================================================

# the derivative's rectangle has an abstract script of its own
LEF_SCRIPT       := $(if $(DERIVATIVE),$(SETTINGS)/views_lef.tcl,flow/lib/views_lef.tcl)
LEF_VIEW_INPUTS  := $(BUILD)/final.odb flow/lib/settings.tcl $(SETUP) $(SETTINGS)/clock.tcl $(LEF_SCRIPT) tools/tools.mk

$(VIEWS)/$(VIEW_NAME).lef.sum: $(LEF_VIEW_INPUTS) FORCE
	$(call inputs,$(LEF_VIEW_INPUTS),$(LAYOUT) $(SETTINGS))

$(VIEWS)/$(VIEW_NAME).lef: $(VIEWS)/$(VIEW_NAME).lef.sum
	@FLOW_DB=$(BUILD)/final.odb FLOW_OUT=$@ $(LAYOUT) $(LEF_SCRIPT) > $(VIEWS)/$(VIEW_NAME)_lef.log 2>&1 \
	    || { tail -5 $(VIEWS)/$(VIEW_NAME)_lef.log; false; }
	@grep "^views_lef:" $(VIEWS)/$(VIEW_NAME)_lef.log

# ============================================================================
# Liberty and integration constraints, one session a corner
# ============================================================================

TIMING_VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef flow/lib/settings.tcl $(SETUP) $(FUNC_SDC) \
                      constraints/shift.sdc flow/lib/views.tcl tools/tools.mk
TIMING_VIEW_SUMS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib.sum)

$(TIMING_VIEW_SUMS): $(VIEWS)/$(VIEW_NAME)_%.lib.sum: $(TIMING_VIEW_INPUTS) FORCE
	$(call inputs,$(TIMING_VIEW_INPUTS),$(LAYOUT) $(SETTINGS) $*)

# The three files of a pattern rule come from one run of its recipe.
$(VIEWS)/$(VIEW_NAME)_%.lib $(VIEWS)/$(VIEW_NAME)_func_%.sdc $(VIEWS)/$(VIEW_NAME)_shift_%.sdc: $(VIEWS)/$(VIEW_NAME)_%.lib.sum
	@FLOW_CORNER=$* FLOW_DB=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final.spef FLOW_OUT=$(VIEWS)/$(VIEW_NAME) \
	    $(LAYOUT) flow/lib/views.tcl > $(VIEWS)/$(VIEW_NAME)_$*.log 2>&1 || { tail -5 $(VIEWS)/$(VIEW_NAME)_$*.log; false; }
	@grep -E "^(views:|worst slack)" $(VIEWS)/$(VIEW_NAME)_$*.log

# ============================================================================
# Copies of the signed-off layout, netlist and parasitics
# ============================================================================

# $(call copied,SOURCE)
define copied
	$(call inputs,$(1),cp)
endef

$(VIEWS)/$(VIEW_NAME).gds.sum: $(BUILD)/final.gds scripts/layout_sums.py FORCE
	$(call inputs,$(BUILD)/final.gds scripts/layout_sums.py,zero-stamps)

$(VIEWS)/$(VIEW_NAME).v.sum: $(BUILD)/final.v FORCE
	$(call copied,$<)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef.sum): $(BUILD)/final.spef FORCE
	$(call copied,$<)

# The GDS view has its time stamps zeroed, so that a rebuild equals it.
$(VIEWS)/$(VIEW_NAME).gds: $(VIEWS)/$(VIEW_NAME).gds.sum
	@scripts/layout_sums.py zero-stamps $(BUILD)/final.gds $@

$(VIEWS)/$(VIEW_NAME).v: $(VIEWS)/$(VIEW_NAME).v.sum
	@cp $(BUILD)/final.v $@

# The kit has one extraction rule set, so both corners get the same file.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef): $(VIEWS)/%: $(VIEWS)/%.sum
	@cp $(BUILD)/final.spef $@

# worst slack and SLVT share of the row-sweep loops at SS
LOOPS_INPUTS     := $(BUILD)/final.def $(BUILD)/final.spef flow/lib/settings.tcl $(SETUP) scripts/loop_report.tcl

$(LOOPS_VIEW).sum: $(LOOPS_INPUTS) FORCE
	$(call inputs,$(LOOPS_INPUTS),loop_report)

$(LOOPS_VIEW): $(LOOPS_VIEW).sum
	@$(MAKE) --no-print-directory loop-report
	@cp $(BUILD)/loop_report.txt $@

# ============================================================================
# Committed views and the load check
# ============================================================================

# the committed text views, refreshed from the built ones
copy-views: $(addprefix $(VIEWS)/,$(notdir $(COMMITTED_VIEWS)))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# the committed abstract and Liberty views in a chip of their own; the
# changes' inputs must keep 10 ps of hold margin, and 1% of the arc for the
# tolerance within which sign-off takes a rebuilt view as equal. The
# derivative's inputs keep the same margin.
INPUT_HOLD_MARGIN_smr_eco1 := 10
INPUT_HOLD_TOLERANCE_smr_eco1 := 1
INPUT_HOLD_MARGIN_smr_eco2 := 10
INPUT_HOLD_TOLERANCE_smr_eco2 := 1
INPUT_HOLD_MARGIN_smr_eco3 := 10
INPUT_HOLD_TOLERANCE_smr_eco3 := 1
INPUT_HOLD_MARGIN_smr_1500_eco1 := 10
INPUT_HOLD_TOLERANCE_smr_1500_eco1 := 1
INPUT_HOLD_MARGIN_smr_1500_eco2 := 10
INPUT_HOLD_TOLERANCE_smr_1500_eco2 := 1
INPUT_HOLD_MARGIN_smr_l1 := 10
INPUT_HOLD_TOLERANCE_smr_l1 := 1
INPUT_HOLD_MARGIN_smr_l1_eco1 := 10
INPUT_HOLD_TOLERANCE_smr_l1_eco1 := 1
ABSTRACT_DIR     := $(VIEWS_DIR)
ABSTRACT_STEPS   := layout neighbour ss ff
ABSTRACT_NETLIST := $(if $(DERIVATIVE),CHECK_NETLIST=tests/cases/abstract_top_l1.v)

abstract-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_func_$(corner).sdc)
	@CHECK_INPUT_HOLD_MARGIN=$(or $(INPUT_HOLD_MARGIN_$(GRADE)),0) \
	    CHECK_INPUT_HOLD_TOLERANCE=$(or $(INPUT_HOLD_TOLERANCE_$(GRADE)),0) CHECK_LEF=$(ABSTRACT_DIR)/$(VIEW_NAME).lef \
	    CHECK_LIB_SS=$(ABSTRACT_DIR)/$(VIEW_NAME)_ss.lib CHECK_LIB_FF=$(ABSTRACT_DIR)/$(VIEW_NAME)_ff.lib \
	    CHECK_NAME=$(VIEW_NAME) CHECK_STEPS="$(ABSTRACT_STEPS)" $(ABSTRACT_NETLIST) \
	    CHECK_SDC_DIR=$(VIEWS) CHECK_OUT=$(BUILD)/abstract_check scripts/abstract_check.sh

# The bad Liberty case reads the integration SDC of SS.
check-cases: $(VIEWS)/smr_func_ss.sdc $(VIEWS)/smr_func_ff.sdc
