# ----------------------------------------------------------------------------
# Makefile : build of the smr block from RTL to placed layout
# ----------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changes: each
# output has a .sum file beside it with the hashes of its inputs and its
# command, and the .sum is rewritten only when these differ.

THREADS          := $(shell sed -n 's/^set threads *//p' flow/smr/setup.tcl)
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SHELL            := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place image early check-floorplan test ci clean FORCE

BUILD            := build/smr
DESIGN           := smr
RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP            := flow/smr/setup.tcl
LOAD             := flow/lib/load.tcl $(SETUP) constraints/func.sdc tools/tools.mk

all: image check-floorplan

# ============================================================================
# Input hashes
# ============================================================================

# $(call inputs,FILES,COMMAND)
define inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,STAGE,COMMAND)
define timed
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; exit $$status
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS     := $(RTL) $(SETUP) constraints/func.sdc tools/synth.tcl tools/tools.mk

synth: $(BUILD)/synth.v

$(BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call inputs,$(SYNTH_INPUTS),$(SYNTH) $(THREADS))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call timed,synth,$(SYNTH) $(BUILD) $(RTL) > $(BUILD)/synth.log 2>&1)
	@cat $(BUILD)/synth_figures.txt

# ============================================================================
# Floorplan, scan flip-flops and power grid
# ============================================================================

FLOORPLAN_INPUTS := $(BUILD)/synth.v $(LOAD) flow/lib/floorplan.tcl flow/smr/floorplan.tcl \
                    flow/lib/scan_swap.tcl flow/smr/pdn.tcl

floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call inputs,$(FLOORPLAN_INPUTS),$(LAYOUT))

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/1_floorplan.sum
	$(call timed,floorplan,FLOW_NETLIST=$(BUILD)/synth.v FLOW_OUT=$(BUILD)/1_floorplan \
	    $(LAYOUT) flow/lib/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1)

# ============================================================================
# Placement, with scan stitching
# ============================================================================

PLACE_INPUTS     := $(BUILD)/1_floorplan.odb $(LOAD) flow/lib/place.tcl flow/lib/scan_stitch.tcl

place: $(BUILD)/2_place.odb

$(BUILD)/2_place.sum: $(PLACE_INPUTS) FORCE
	$(call inputs,$(PLACE_INPUTS),$(LAYOUT))

$(BUILD)/2_place.odb $(BUILD)/2_place.def $(BUILD)/2_place_setup.rpt &: $(BUILD)/2_place.sum
	$(call timed,place,FLOW_DB=$(BUILD)/1_floorplan.odb FLOW_OUT=$(BUILD)/2_place \
	    $(LAYOUT) flow/lib/place.tcl > $(BUILD)/2_place.log 2>&1)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/2_place.log

# ============================================================================
# Picture of the placed layout
# ============================================================================

IMAGE_INPUTS     := $(BUILD)/2_place.def $(SETUP) flow/lib/image.tcl tools/tools.mk

image: $(BUILD)/2_place.png

$(BUILD)/2_place.png.sum: $(IMAGE_INPUTS) FORCE
	$(call inputs,$(IMAGE_INPUTS),$(VIEWER))

$(BUILD)/2_place.png: $(BUILD)/2_place.png.sum
	$(call timed,image,FLOW_DEF=$(BUILD)/2_place.def FLOW_IMAGE=$@ \
	    $(VIEWER) flow/lib/image.tcl > $(BUILD)/2_place_image.log 2>&1)

# ============================================================================
# Checks
# ============================================================================

# constraints and taps of the placed layout, before routing
EARLY_INPUTS     := $(BUILD)/2_place.def signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml \
                    constraints/func.sdc constraints/shift.sdc design.json

early: $(BUILD)/early.log

$(BUILD)/early.sum: $(EARLY_INPUTS) FORCE
	$(call inputs,$(EARLY_INPUTS),signoff --early)

$(BUILD)/early.log: $(BUILD)/early.sum
	$(call timed,early,signoff run signoff/$(DESIGN).toml --early $(BUILD)/2_place.def > $@.run 2>&1 \
	    || { tail -20 $@.run; false; })
	@mv $@.run $@; tail -1 $@

# floorplan and scan targets of the placed layout
CHECK_INPUTS     := $(BUILD)/2_place.def $(BUILD)/synth_figures.txt $(SETUP) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/check_floorplan.log

$(BUILD)/check_floorplan.sum: $(CHECK_INPUTS) FORCE
	$(call inputs,$(CHECK_INPUTS),$(VIEWER))

$(BUILD)/check_floorplan.log: $(BUILD)/check_floorplan.sum
	@FLOW_DEF=$(BUILD)/2_place.def FLOW_FIGURES=$(BUILD)/synth_figures.txt \
	    $(VIEWER) scripts/check_floorplan.tcl > $@.run 2>&1 || { grep -E "^(check|FAIL)" $@.run; false; }
	@mv $@.run $@; grep -E "^check" $@

# the floorplan check on inputs that it must refuse
test: $(BUILD)/2_place.def $(BUILD)/synth.v
	@tests/run_check_floorplan.sh $(BUILD)/2_place.def $(BUILD)/synth_figures.txt $(VIEWER)

ci: check-floorplan early test

clean:
	rm -rf $(BUILD)
