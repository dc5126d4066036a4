# ----------------------------------------------------------------------------
# views.mk : hand-off views of the block and their load check
# ----------------------------------------------------------------------------
# Included by the Makefile, after BUILD, SETUP and the input hashes.

VIEWS            := $(BUILD)/views
VIEW_CORNERS     := ss ff
VIEW_FILES       := $(VIEWS)/smr.gds $(VIEWS)/smr.lef $(VIEWS)/smr.v \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smr_$(corner).lib $(VIEWS)/smr_$(corner).spef \
                        $(VIEWS)/smr_func_$(corner).sdc $(VIEWS)/smr_shift_$(corner).sdc)
# each grade's committed LEF and Liberty, as the chip team receives them
VIEWS_DIR_smr    := views
VIEWS_DIR_smr_1500 := views/smr_1500
VIEWS_DIR_smr_1500_eco1 := views/smr_1500_eco1
VIEWS_DIR        := $(VIEWS_DIR_$(GRADE))
COMMITTED_VIEWS  := $(VIEWS_DIR)/smr.lef $(VIEWS_DIR)/smr_ss.lib $(VIEWS_DIR)/smr_ff.lib

.PHONY: views copy-views abstract-check

views: $(VIEW_FILES)

# ============================================================================
# LEF abstract
# ============================================================================

LEF_VIEW_INPUTS  := $(BUILD)/final.odb $(SETUP) flow/smr/clock.tcl flow/lib/views_lef.tcl tools/tools.mk

$(VIEWS)/smr.lef.sum: $(LEF_VIEW_INPUTS) FORCE
	$(call inputs,$(LEF_VIEW_INPUTS),$(LAYOUT))

$(VIEWS)/smr.lef: $(VIEWS)/smr.lef.sum
	@FLOW_DB=$(BUILD)/final.odb FLOW_OUT=$@ $(LAYOUT) flow/lib/views_lef.tcl > $(VIEWS)/smr_lef.log 2>&1 \
	    || { tail -5 $(VIEWS)/smr_lef.log; false; }
	@grep "^views_lef:" $(VIEWS)/smr_lef.log

# ============================================================================
# Liberty and integration constraints, one session a corner
# ============================================================================

TIMING_VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef $(SETUP) $(FUNC_SDC) \
                      constraints/shift.sdc flow/lib/views.tcl tools/tools.mk
TIMING_VIEW_SUMS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smr_$(corner).lib.sum)

$(TIMING_VIEW_SUMS): $(VIEWS)/smr_%.lib.sum: $(TIMING_VIEW_INPUTS) FORCE
	$(call inputs,$(TIMING_VIEW_INPUTS),$(LAYOUT) $*)

# The three files of a pattern rule come from one run of its recipe.
$(VIEWS)/smr_%.lib $(VIEWS)/smr_func_%.sdc $(VIEWS)/smr_shift_%.sdc: $(VIEWS)/smr_%.lib.sum
	@FLOW_CORNER=$* FLOW_DB=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final.spef FLOW_OUT=$(VIEWS)/smr \
	    $(LAYOUT) flow/lib/views.tcl > $(VIEWS)/smr_$*.log 2>&1 || { tail -5 $(VIEWS)/smr_$*.log; false; }
	@grep -E "^(views:|worst slack)" $(VIEWS)/smr_$*.log

# ============================================================================
# Copies of the signed-off layout, netlist and parasitics
# ============================================================================

# $(call copied,SOURCE)
define copied
	$(call inputs,$(1),cp)
endef

$(VIEWS)/smr.gds.sum: $(BUILD)/final.gds FORCE
	$(call copied,$<)

$(VIEWS)/smr.v.sum: $(BUILD)/final.v FORCE
	$(call copied,$<)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smr_$(corner).spef.sum): $(BUILD)/final.spef FORCE
	$(call copied,$<)

$(VIEWS)/smr.gds $(VIEWS)/smr.v: $(VIEWS)/%: $(VIEWS)/%.sum
	@cp $(BUILD)/final$(suffix $@) $@

# The kit has one extraction rule set, so both corners get the same file.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smr_$(corner).spef): $(VIEWS)/%: $(VIEWS)/%.sum
	@cp $(BUILD)/final.spef $@

# ============================================================================
# Committed views and the load check
# ============================================================================

# the LEF and Liberty views of the grade, as the chip team receives them
copy-views: $(addprefix $(VIEWS)/,$(notdir $(COMMITTED_VIEWS)))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# the committed abstract and Liberty views in a chip of their own; the
# change's inputs must keep 10 ps of hold margin, and 1% of the arc for the
# tolerance within which sign-off takes a rebuilt view as equal
INPUT_HOLD_MARGIN_smr_1500_eco1 := 10
INPUT_HOLD_TOLERANCE_smr_1500_eco1 := 1

abstract-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smr_func_$(corner).sdc)
	@CHECK_INPUT_HOLD_MARGIN=$(or $(INPUT_HOLD_MARGIN_$(GRADE)),0) \
	    CHECK_INPUT_HOLD_TOLERANCE=$(or $(INPUT_HOLD_TOLERANCE_$(GRADE)),0) CHECK_LEF=$(VIEWS_DIR)/smr.lef CHECK_LIB_SS=$(VIEWS_DIR)/smr_ss.lib CHECK_LIB_FF=$(VIEWS_DIR)/smr_ff.lib \
	    CHECK_SDC_DIR=$(VIEWS) CHECK_OUT=$(BUILD)/abstract_check scripts/abstract_check.sh

# The bad Liberty case reads the integration SDC of SS.
check-cases: $(VIEWS)/smr_func_ss.sdc $(VIEWS)/smr_func_ff.sdc
