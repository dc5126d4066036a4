# ----------------------------------------------------------------------------
# Makefile : build of the smr block from RTL to GDS
# ----------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changes: each
# output has a .sum file beside it with the hashes of its inputs and its
# command, and the .sum is rewritten only when these differ.

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SHELL            := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final gds image layout-image clock-report early check-floorplan \
        check-floorplan-final eco-list \
        test ci clean FORCE

# ============================================================================
# Speed grade
# ============================================================================

# smr is the 1.35 GHz grade and the default. GRADE=smr_1500 builds the
# 1.5 GHz grade into its own folder, with its own sign-off configuration.
# GRADE=smr_eco1 and GRADE=smr_1500_eco1 are the metal-only changes on the
# final databases of smr and smr_1500: they have no stages of their own
# before the change. GRADE=smr_eco2 is the functional change on smr_eco1's
# final database, with its patched RTL and bench. GRADE=smr_l1 builds the
# one-lane derivative, a design of its own. GRADE=smr_eco3, smr_1500_eco2 and
# smr_l1_eco1 are the metal-only changes of the scan enable tree on smr_eco2,
# smr_1500_eco1 and smr_l1.
GRADE            ?= smr
GRADES           := smr smr_eco1 smr_eco2 smr_eco3 smr_1500 smr_1500_eco1 smr_1500_eco2 smr_l1 smr_l1_eco1
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', not one of $(GRADES))
endif

DESIGN           := $(if $(filter smr_l1%,$(GRADE)),smr_l1,smr)
BASE             := $(firstword $(subst _eco, ,$(GRADE)))
CHANGE           := $(if $(findstring _eco,$(GRADE)),$(GRADE))
FUNCTIONAL       := $(filter smr_eco2,$(GRADE))
# the configurations whose RTL is the patched copy of the functional change
PATCHED          := $(filter smr_eco2 smr_eco3,$(GRADE))
START_smr_eco2   := smr_eco1
START_smr_eco3   := smr_eco2
START_smr_1500_eco2 := smr_1500_eco1
START_smr_l1_eco1 := smr_l1
START            := $(or $(START_$(GRADE)),$(BASE))
BUILD            := build/$(GRADE)
CONFIG           := signoff/$(GRADE).toml
LIMITS           := signoff/$(BASE).limits.toml
FUNC_SDC_smr     := constraints/func.sdc
FUNC_SDC_smr_eco1 := constraints/func.sdc
FUNC_SDC_smr_eco2 := constraints/func.sdc
FUNC_SDC_smr_eco3 := constraints/func.sdc
FUNC_SDC_smr_1500 := constraints/func_1500.sdc
FUNC_SDC_smr_1500_eco1 := constraints/func_1500.sdc
FUNC_SDC_smr_1500_eco2 := constraints/func_1500.sdc
FUNC_SDC_smr_l1  := constraints/func.sdc
FUNC_SDC_smr_l1_eco1 := constraints/func.sdc
FUNC_SDC         := $(FUNC_SDC_$(GRADE))
DESIGN_JSON_smr  := design.json
DESIGN_JSON_smr_eco1 := design.json
DESIGN_JSON_smr_eco2 := design_eco2.json
DESIGN_JSON_smr_eco3 := design_eco2.json
DESIGN_JSON_smr_1500 := design_1500.json
DESIGN_JSON_smr_1500_eco1 := design_1500.json
DESIGN_JSON_smr_1500_eco2 := design_1500.json
DESIGN_JSON_smr_l1 := design_l1.json
DESIGN_JSON_smr_l1_eco1 := design_l1.json
DESIGN_JSON      := $(DESIGN_JSON_$(GRADE))
LAYOUT_PNG_smr   := doc/smr_layout.png
LAYOUT_PNG_smr_eco1 := doc/smr_eco1_layout.png
LAYOUT_PNG_smr_eco2 := doc/smr_eco2_layout.png
LAYOUT_PNG_smr_eco3 := doc/smr_eco3_layout.png
LAYOUT_PNG_smr_1500 := doc/smr_1500_layout.png
LAYOUT_PNG_smr_1500_eco1 := doc/smr_1500_eco1_layout.png
LAYOUT_PNG_smr_1500_eco2 := doc/smr_1500_eco2_layout.png
LAYOUT_PNG_smr_l1 := doc/smr_l1_layout.png
LAYOUT_PNG_smr_l1_eco1 := doc/smr_l1_eco1_layout.png
LAYOUT_PNG       := $(LAYOUT_PNG_$(GRADE))
# A change has the synthesis and the settings of its base, so the flow
# settings see the base's grade. Checks write under the build's own name.
FIGURES          := build/$(BASE)/synth_figures.txt
export FLOW_GRADE := $(BASE)
export FLOW_BUILD := $(GRADE)

RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Settings by design. Every stage, the synthesis and the report scripts read
# the design's settings folder from FLOW_SETTINGS, which has no default
# (flow/lib/settings.tcl), and stop if it is unset or lacks a file.
SETTINGS         := flow/$(DESIGN)
export FLOW_SETTINGS := $(SETTINGS)
DERIVATIVE       := $(filter smr_l1,$(DESIGN))
SETUP            := $(SETTINGS)/setup.tcl
THREADS          := $(shell sed -n 's/^set threads *//p' $(SETUP))
LOAD             := flow/lib/load.tcl flow/lib/settings.tcl $(SETUP) $(FUNC_SDC) tools/tools.mk

all: image check-floorplan gds layout-image clock-report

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
# Constraints of the 1.5 GHz grade
# ============================================================================

# The grade's functional SDC is the 1.35 GHz one with the period of 666.6 ps.
# It is committed, so that every tool and sign-off read a plain file, and
# make writes it again whenever func.sdc changes.
constraints/func_1500.sdc: constraints/func.sdc
	@{ sed -n '1,3p' $<; \
	   echo '# Generated by make from func.sdc, which is edited instead; only the'; \
	   echo '# period differs.'; \
	   sed -e '1,3d' -e 's/^# Clock clk$$/# Clock clk, 1.5 GHz grade/' \
	       -e 's/^\(create_clock -name clk -period\) 740\.7 /\1 666.6 /' $<; \
	 } | sed -e '2s/func\.sdc : functional mode constraints of smr/func_1500.sdc : functional mode constraints of smr_1500/' > $@.new
	@grep -q '^create_clock -name clk -period 666.6 ' $@.new || { rm -f $@.new; echo "no period in $<" >&2; false; }
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# ============================================================================
# RTL and bench of the functional change
# ============================================================================

# The released RTL and bench stay as they are: the change's patches are
# applied to copies in its build folder, which its design description names.
ECO2_BUILD       := build/smr_eco2
ECO2_PATCHES     := eco/smr_eco2_rtl.patch eco/smr_eco2_tb.patch
ECO2_SOURCES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/smr_tb.sv
ECO2_COPIES      := $(addprefix $(ECO2_BUILD)/,$(ECO2_SOURCES))

$(ECO2_BUILD)/patched.sum: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(call inputs,$(ECO2_SOURCES) $(ECO2_PATCHES),patch -p1)

$(ECO2_COPIES) &: $(ECO2_BUILD)/patched.sum
	@rm -rf $(ECO2_BUILD)/rtl $(ECO2_BUILD)/tb
	@mkdir -p $(ECO2_BUILD)/rtl $(ECO2_BUILD)/tb
	@cp $(ECO2_SOURCES) --parents -t $(ECO2_BUILD)
	@for patch in $(ECO2_PATCHES); do \
	    (cd $(ECO2_BUILD) && patch -p1 --quiet --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@echo "patched: $(ECO2_PATCHES) applied to copies in $(ECO2_BUILD)"

.PHONY: patched
patched: $(ECO2_COPIES)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS     := $(RTL) flow/lib/settings.tcl $(SETUP) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

synth: $(BUILD)/synth.v

$(BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call inputs,$(SYNTH_INPUTS),$(SYNTH) $(THREADS) $(SETTINGS))

$(BUILD)/synth.v $(BUILD)/synth_figures.txt &: $(BUILD)/synth.sum
	$(call timed,synth,$(SYNTH) $(BUILD) $(RTL) > $(BUILD)/synth.log 2>&1)
	@cat $(BUILD)/synth_figures.txt

# ============================================================================
# Floorplan, scan flip-flops and power grid
# ============================================================================

FLOORPLAN_INPUTS := $(BUILD)/synth.v $(LOAD) flow/lib/floorplan.tcl $(SETTINGS)/floorplan.tcl \
                    flow/lib/scan_swap.tcl $(SETTINGS)/spares.tcl $(SETTINGS)/pdn.tcl

floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call inputs,$(FLOORPLAN_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/1_floorplan.sum
	$(call timed,floorplan,FLOW_NETLIST=$(BUILD)/synth.v FLOW_OUT=$(BUILD)/1_floorplan \
	    $(LAYOUT) flow/lib/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1)

# ============================================================================
# Placement, with scan stitching
# ============================================================================

PLACE_INPUTS     := $(BUILD)/1_floorplan.odb $(LOAD) flow/lib/place.tcl flow/lib/scan_stitch.tcl

place: $(BUILD)/2_place.odb

$(BUILD)/2_place.sum: $(PLACE_INPUTS) FORCE
	$(call inputs,$(PLACE_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/2_place.odb $(BUILD)/2_place.def $(BUILD)/2_place_setup.rpt &: $(BUILD)/2_place.sum
	$(call timed,place,FLOW_DB=$(BUILD)/1_floorplan.odb FLOW_OUT=$(BUILD)/2_place \
	    $(LAYOUT) flow/lib/place.tcl > $(BUILD)/2_place.log 2>&1)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/2_place.log

# ============================================================================
# Clock tree, with setup and hold repair
# ============================================================================

CTS_INPUTS       := $(BUILD)/2_place.odb $(LOAD) flow/lib/cts.tcl $(SETTINGS)/clock.tcl flow/lib/scan_reorder.tcl

cts: $(BUILD)/3_cts.odb

$(BUILD)/3_cts.sum: $(CTS_INPUTS) FORCE
	$(call inputs,$(CTS_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/3_cts.odb $(BUILD)/3_cts.def &: $(BUILD)/3_cts.sum
	$(call timed,cts,FLOW_DB=$(BUILD)/2_place.odb FLOW_OUT=$(BUILD)/3_cts \
	    $(LAYOUT) flow/lib/cts.tcl > $(BUILD)/3_cts.log 2>&1)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/3_cts.log

# ============================================================================
# Global and detailed route
# ============================================================================

ROUTE_INPUTS     := $(BUILD)/3_cts.odb $(LOAD) flow/lib/route.tcl $(SETTINGS)/clock.tcl

route: $(BUILD)/4_route.odb

$(BUILD)/4_route.sum: $(ROUTE_INPUTS) FORCE
	$(call inputs,$(ROUTE_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/4_route.odb $(BUILD)/4_route.def &: $(BUILD)/4_route.sum
	$(call timed,route,FLOW_DB=$(BUILD)/3_cts.odb FLOW_OUT=$(BUILD)/4_route \
	    $(LAYOUT) flow/lib/route.tcl > $(BUILD)/4_route.log 2>&1)
	@grep -E "^(worst slack|tns)" $(BUILD)/4_route.log

# ============================================================================
# ECO repair on extracted wires, with incremental route
# ============================================================================

.PHONY: eco

ifeq ($(CHANGE),)

ECO_INPUTS       := $(BUILD)/4_route.odb $(LOAD) flow/lib/eco.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/clock.tcl

eco: $(BUILD)/5_eco.odb

# margins raised from the environment for a trial run count as a change
$(BUILD)/5_eco.sum: $(ECO_INPUTS) FORCE
	$(call inputs,$(ECO_INPUTS),$(LAYOUT) $(SETTINGS) $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_HOLD_MARGIN))

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def $(BUILD)/5_eco_changes.txt &: $(BUILD)/5_eco.sum
	$(call timed,eco,FLOW_DB=$(BUILD)/4_route.odb FLOW_OUT=$(BUILD)/5_eco \
	    $(LAYOUT) flow/lib/eco.tcl > $(BUILD)/5_eco.log 2>&1)
	@grep -E "^eco " $(BUILD)/5_eco.log

else

# ============================================================================
# Change on a released final database
# ============================================================================

# The start's release database is built by its own rules and never edited:
# the change is a list of connections, and for a functional change of added
# cells, applied to a copy. With BASE_BUILT=1 the start's files must stand
# already, and no make runs in the start's folder, so that the start's own
# chain can go on beside the change.
ECO_BASE         := build/$(START)
ECO_CHANGES      := eco/$(GRADE).txt
BASE_BUILT       ?= 0
START_FILES      := $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(FIGURES)

ifeq ($(BASE_BUILT),1)
$(START_FILES):
	@test -f $@ || { echo "$@ is missing, and BASE_BUILT=1 builds no base"; false; }
else
$(START_FILES): FORCE
	@$(MAKE) --no-print-directory GRADE=$(START) final
endif

ifeq ($(FUNCTIONAL),)

METAL_ECO_INPUTS := $(ECO_BASE)/final.odb $(LOAD) flow/lib/metal_eco.tcl $(SETTINGS)/clock.tcl $(ECO_CHANGES)

$(BUILD)/5_eco.sum: $(METAL_ECO_INPUTS) FORCE
	$(call inputs,$(METAL_ECO_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/5_eco.sum
	$(call timed,metal-eco,FLOW_DB=$(ECO_BASE)/final.odb FLOW_CHANGES=$(ECO_CHANGES) FLOW_OUT=$(BUILD)/5_eco \
	    $(LAYOUT) flow/lib/metal_eco.tcl > $(BUILD)/5_eco.log 2>&1 || { tail -5 $(BUILD)/5_eco.log; false; })
	@grep -E "^metal eco" $(BUILD)/5_eco.log

else

# The start's final netlist with the change list applied is proved equal to
# the patched RTL before the layout is touched.
ECO_NETLIST_INPUTS := $(ECO_BASE)/final.v $(ECO_CHANGES) scripts/eco_netlist.py

$(BUILD)/eco_netlist.sum: $(ECO_NETLIST_INPUTS) FORCE
	$(call inputs,$(ECO_NETLIST_INPUTS),eco_netlist)

$(BUILD)/eco_netlist.v: $(BUILD)/eco_netlist.sum
	@scripts/eco_netlist.py $(ECO_CHANGES) $(ECO_BASE)/final.v $@

ECO_PROOF_INPUTS := $(BUILD)/eco_netlist.v $(RTL) $(DESIGN_JSON) tools/eqcheck.sh tools/eqcheck.yaml tools/eqcheck_synth.tcl

$(BUILD)/eco_netlist_proof.sum: $(ECO_PROOF_INPUTS) FORCE
	$(call inputs,$(ECO_PROOF_INPUTS),$(EQUIV_CHECK))

$(BUILD)/eco_netlist_proof.log: $(BUILD)/eco_netlist_proof.sum
	$(call timed,eco-netlist-proof,EQCHECK_DESIGN=$(DESIGN_JSON) $(EQUIV_CHECK) $(BUILD)/eco_netlist.v $(GRADE)_netlist \
	    > $@.run 2>&1 || { tail -5 $@.run; false; })
	@mv $@.run $@; tail -1 $@

FUNCTIONAL_ECO_INPUTS := $(ECO_BASE)/final.odb $(LOAD) flow/lib/functional_eco.tcl $(SETTINGS)/clock.tcl $(ECO_CHANGES)

$(BUILD)/5_eco.sum: $(FUNCTIONAL_ECO_INPUTS) FORCE
	$(call inputs,$(FUNCTIONAL_ECO_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/5_eco.sum | $(BUILD)/eco_netlist_proof.log
	$(call timed,functional-eco,FLOW_DB=$(ECO_BASE)/final.odb FLOW_CHANGES=$(ECO_CHANGES) FLOW_OUT=$(BUILD)/5_eco \
	    $(LAYOUT) flow/lib/functional_eco.tcl > $(BUILD)/5_eco.log 2>&1 || { tail -5 $(BUILD)/5_eco.log; false; })
	@grep -E "^functional eco: [0-9]" $(BUILD)/5_eco.log

endif

endif

# ============================================================================
# Fill, final database, netlist and parasitics
# ============================================================================

FINAL_INPUTS     := $(BUILD)/5_eco.odb $(LOAD) flow/lib/final.tcl

final: $(BUILD)/final.odb

$(BUILD)/final.sum: $(FINAL_INPUTS) FORCE
	$(call inputs,$(FINAL_INPUTS),$(LAYOUT) $(SETTINGS))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/final.sum
	$(call timed,final,FLOW_DB=$(BUILD)/5_eco.odb FLOW_OUT=$(BUILD)/final \
	    $(LAYOUT) flow/lib/final.tcl > $(BUILD)/final.log 2>&1)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/final.log

# ============================================================================
# GDS, from the DEF and the cells' layouts
# ============================================================================

GDS_INPUTS       := $(BUILD)/final.def $(SETUP) flow/lib/gds.py

gds: $(BUILD)/final.gds

$(BUILD)/final.gds.sum: $(GDS_INPUTS) FORCE
	$(call inputs,$(GDS_INPUTS),klayout $(SETTINGS))

$(BUILD)/final.gds: $(BUILD)/final.gds.sum
	$(call timed,gds,klayout -zz -rd def=$(BUILD)/final.def -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/lib/gds.py > $(BUILD)/final_gds.log 2>&1 || { tail -5 $(BUILD)/final_gds.log; false; })

# ============================================================================
# Clock report and picture of the routed layout
# ============================================================================

CLOCK_INPUTS     := $(BUILD)/final.def $(BUILD)/final.spef flow/lib/settings.tcl $(SETUP) scripts/clock_report.tcl \
                    scripts/clock_regions.tcl $(SETTINGS)/clock.tcl

clock-report: $(BUILD)/clock_report.txt

$(BUILD)/clock_report.sum: $(CLOCK_INPUTS) FORCE
	$(call inputs,$(CLOCK_INPUTS),$(VIEWER))

$(BUILD)/clock_report.txt: $(BUILD)/clock_report.sum
	@CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_REPORT=$@ \
	    $(VIEWER) scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 || { tail -5 $(BUILD)/clock_report.log; false; }
	@rm -f $@.regions; for corner in ss tt ff; do \
	    CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=$$corner CHECK_REPORT=$@.regions \
	        CHECK_LOG=$(BUILD)/clock_regions_$$corner.log scripts/run_check.sh clock_regions > /dev/null \
	        || { rm -f $@ $@.regions; tail -3 $(BUILD)/clock_regions_$$corner.log; exit 1; }; \
	done
	@cat $@.regions >> $@ && rm $@.regions
	@cat $@

LAYOUT_IMAGE_INPUTS := $(BUILD)/final.def flow/lib/settings.tcl $(SETUP) flow/lib/image.tcl tools/tools.mk

layout-image: $(LAYOUT_PNG)

$(BUILD)/final.png.sum: $(LAYOUT_IMAGE_INPUTS) FORCE
	$(call inputs,$(LAYOUT_IMAGE_INPUTS),$(VIEWER))

$(LAYOUT_PNG): $(BUILD)/final.png.sum
	$(call timed,layout-image,FLOW_DEF=$(BUILD)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=480 \
	    $(VIEWER) flow/lib/image.tcl > $(BUILD)/final_image.log 2>&1)

# ============================================================================
# Picture of the placed layout
# ============================================================================

IMAGE_INPUTS     := $(BUILD)/2_place.def flow/lib/settings.tcl $(SETUP) flow/lib/image.tcl tools/tools.mk

image: $(BUILD)/2_place.png

$(BUILD)/2_place.png.sum: $(IMAGE_INPUTS) FORCE
	$(call inputs,$(IMAGE_INPUTS),$(VIEWER))

$(BUILD)/2_place.png: $(BUILD)/2_place.png.sum
	$(call timed,image,FLOW_DEF=$(BUILD)/2_place.def FLOW_IMAGE=$@ \
	    $(VIEWER) flow/lib/image.tcl > $(BUILD)/2_place_image.log 2>&1)

# ============================================================================
# Picture of the placed cells by unit
# ============================================================================

.PHONY: placement-picture
PLACEMENT_PNG    := doc/$(GRADE)_placement.png
PLACEMENT_INPUTS := $(BUILD)/2_place.def scripts/placement_picture.py scripts/unit_size.py $(SETUP)

placement-picture: $(PLACEMENT_PNG)

$(BUILD)/placement.png.sum: $(PLACEMENT_INPUTS) FORCE
	$(call inputs,$(PLACEMENT_INPUTS),placement_picture $(SETTINGS) 1000)

$(PLACEMENT_PNG): $(BUILD)/placement.png.sum
	$(call timed,placement-picture,scripts/placement_picture.py $(BUILD)/2_place.def $@ --settings $(SETTINGS) \
	    --title "$(GRADE) placement of $(BUILD)/2_place.def" --width 1000 > $(BUILD)/placement_picture.log 2>&1 \
	    || { tail -3 $(BUILD)/placement_picture.log; false; })

# ============================================================================
# Checks
# ============================================================================

# constraints and taps of the placed layout, before routing
EARLY_INPUTS     := $(BUILD)/2_place.def $(CONFIG) $(LIMITS) \
                    $(FUNC_SDC) constraints/shift.sdc $(DESIGN_JSON)

early: $(BUILD)/early.log

$(BUILD)/early.sum: $(EARLY_INPUTS) FORCE
	$(call inputs,$(EARLY_INPUTS),signoff --early)

$(BUILD)/early.log: $(BUILD)/early.sum
	$(call timed,early,signoff run $(CONFIG) --early $(BUILD)/2_place.def --out $(BUILD)/early > $@.run 2>&1 \
	    || { tail -20 $@.run; false; })
	@mv $@.run $@; tail -1 $@

# floorplan and scan targets of the placed layout; the derivative's outline
# has a check of its own
FLOORPLAN_CHECK  := $(if $(DERIVATIVE),scripts/check_floorplan_l1.tcl,scripts/check_floorplan.tcl)
CHECK_INPUTS     := $(BUILD)/2_place.def $(BUILD)/synth_figures.txt flow/lib/settings.tcl $(SETUP) $(FLOORPLAN_CHECK)

check-floorplan: $(BUILD)/check_floorplan.log

$(BUILD)/check_floorplan.sum: $(CHECK_INPUTS) FORCE
	$(call inputs,$(CHECK_INPUTS),$(VIEWER))

$(BUILD)/check_floorplan.log: $(BUILD)/check_floorplan.sum
	@FLOW_DEF=$(BUILD)/2_place.def FLOW_FIGURES=$(BUILD)/synth_figures.txt \
	    $(VIEWER) $(FLOORPLAN_CHECK) > $@.run 2>&1 || { grep -E "^(check|FAIL)" $@.run; false; }
	@mv $@.run $@; grep -E "^check" $@

# the same targets, the spare islands and their reach in the final layout;
# the checks of the functional change and of the change on it read its list,
# whose flip-flops are on chains
ADDED_LIST       := $(if $(PATCHED),eco/smr_eco2.txt)
CHANGE_ENV       := $(if $(ADDED_LIST),CHANGE_LIST=$(ADDED_LIST))
CHECK_FINAL_INPUTS := $(BUILD)/final.def $(FIGURES) flow/lib/settings.tcl $(SETUP) $(FLOORPLAN_CHECK) \
                      $(ADDED_LIST)

check-floorplan-final: $(BUILD)/check_floorplan_final.log

$(BUILD)/check_floorplan_final.sum: $(CHECK_FINAL_INPUTS) FORCE
	$(call inputs,$(CHECK_FINAL_INPUTS),$(VIEWER))

$(BUILD)/check_floorplan_final.log: $(BUILD)/check_floorplan_final.sum
	@$(CHANGE_ENV) FLOW_DEF=$(BUILD)/final.def FLOW_FIGURES=$(FIGURES) \
	    $(VIEWER) $(FLOORPLAN_CHECK) > $@.run 2>&1 || { grep -E "^(check|FAIL)" $@.run; false; }
	@mv $@.run $@; grep -E "^check" $@

# the floorplan check on inputs that it must refuse
test: $(BUILD)/2_place.def $(BUILD)/synth.v
	@tests/run_check_floorplan.sh $(BUILD)/2_place.def $(BUILD)/synth_figures.txt $(VIEWER)

# ============================================================================
# Project checks of the routed layout and the RTL
# ============================================================================

.PHONY: check-final xcheck buffer-test scan-shift scan-capture loop-report vt-share hold-report check-cases \
        equivalence signoff-function signoff ci-layout unit-timing power-budget

# slack and router violations of the final stage, unless pending
check-final: $(BUILD)/final.odb
	@scripts/check_final.sh $(BUILD)/final.log signoff/pending $(GRADE)

# four-state run: no control output unknown after reset
xcheck: $(if $(PATCHED),$(ECO2_COPIES))
	@tools/xcheck.sh $(DESIGN_JSON) 1

# wrapper of the SRAM model: plain writes, held read data
buffer-test:
	@tb/run_buffer_test.sh

# shift through every chain of the final netlist
scan-shift: $(BUILD)/final.odb
	@$(CHANGE_ENV) SCAN_LENGTHS=stitched tools/scan_shift.sh $(BUILD)/final.v

# load, one functional capture and unload of every chain of the final netlist
scan-capture: $(BUILD)/final.odb
	@$(CHANGE_ENV) tools/scan_capture.sh $(BUILD)/final.v

# setup and hold of every SE pin from scan_en in scan shift, at SS and FF,
# one session a corner
.PHONY: scan-enable
scan-enable: $(BUILD)/final.odb
	@rm -f $(BUILD)/scan_enable.txt
	@for corner in ss ff; do \
	    CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=$$corner CHECK_NAME=$(GRADE) \
	        CHECK_REPORT=$(BUILD)/scan_enable.txt CHECK_LOG=build/checks/$(GRADE)/scan_enable_$$corner.log \
	        scripts/run_check.sh scan_enable || exit 1; \
	done

# worst slack and SLVT share of the row-sweep loops at SS
loop-report: $(BUILD)/final.odb
	@CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_REPORT=$(BUILD)/loop_report.txt \
	    scripts/run_check.sh loop_report

# setup slack by unit at SS: loops, minimum trees, belief units, slices, SRAM pins, ports
unit-timing: $(BUILD)/final.odb
	@CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_REPORT=$(BUILD)/unit_timing.txt \
	    scripts/run_check.sh unit_timing

# hold buffers by endpoint kind, and the skew of the scan links at FF
hold-report: $(BUILD)/final.odb
	@CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_REPORT=$(BUILD)/hold_report.txt \
	    scripts/run_check.sh hold_report

# SLVT share of all standard cells
vt-share: $(BUILD)/final.odb
	@CHECK_DB=$(BUILD)/final.def CHECK_REPORT=$(BUILD)/vt_share.txt scripts/run_check.sh vt_share

# cells, flip-flops and area of the synthesized netlist by unit
KIT_LEFS         := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

.PHONY: unit-size
unit-size: $(BUILD)/synth.v
	@scripts/unit_size.py $(BUILD)/synth.v $(BUILD)/synth_figures.txt $(BUILD)/unit_size.txt $(KIT_LEFS)

# every project check against its bad inputs
check-cases: $(ECO2_COPIES)
	@EQUIV_CHECK=$(EQUIV_CHECK) LAYOUT_TOOL=$(LAYOUT_TOOL) tests/check_cases.sh

# final netlist against the RTL
EQUIV_DESIGN     := $(if $(DERIVATIVE)$(PATCHED),EQCHECK_DESIGN=$(DESIGN_JSON))

equivalence: $(BUILD)/final.odb $(if $(PATCHED),$(ECO2_COPIES))
	@$(EQUIV_DESIGN) $(EQUIV_CHECK) $(BUILD)/final.v $(GRADE)

# clock arrival and slack at SS and FF of every path through the cells of
# a functional change
.PHONY: change-timing
change-timing: $(BUILD)/final.odb
	@test -n "$(FUNCTIONAL)" || { echo "change-timing: GRADE=$(GRADE) is no functional change"; false; }
	@CHECK_TOOL=$(LAYOUT_TOOL) FLOW_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_CHANGES=$(ECO_CHANGES) \
	    CHECK_REPORT=$(BUILD)/change_timing.txt scripts/run_check.sh change_timing

# The functional change's RTL against the released RTL, port by port and
# cycle by cycle on every scenario of the locked bench, with each difference
# after a flush named, and the change's own bench scenarios on its final
# netlist.
.PHONY: lockstep gate-sim
lockstep: $(ECO2_COPIES)
	@LOCKSTEP_OUT=build/lockstep tools/lockstep.sh

GATE_SIM_RUNS    := $(shell python3 -c 'import json, sys; print(" ".join("\x27" + a + "\x27" for a in json.load(open("design_eco2.json"))["bench"]["plusargs"] if "held" in a))')

gate-sim: $(BUILD)/final.odb $(ECO2_COPIES)
	@test -n "$(FUNCTIONAL)" || { echo "gate-sim: GRADE=$(GRADE) is no functional change"; false; }
	@GATE_SIM_OUT=build/gate_sim/$(GRADE) tools/gate_sim.sh $(BUILD)/final.v $(ECO2_BUILD)/tb/smr_tb.sv $(GATE_SIM_RUNS)

# The RTL and testbench groups of sign-off, in their own folder. The grades
# share the RTL and the bench, so coverage and mutants run for smr alone.
FUNCTION_GROUPS_smr      := lock,design,bench,coverage,mutants
FUNCTION_GROUPS_smr_eco2 := lock,design,bench,coverage,mutants
FUNCTION_GROUPS_smr_1500 := lock,design,bench
FUNCTION_GROUPS_smr_l1   := lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(CONFIG) --only $(FUNCTION_GROUPS_$(GRADE)) --out build/signoff/function_$(GRADE)

# The chip keeps 0.75% of the 3% drop limit, so each grade holds its own
# drop to 2.25% on each rail, read from the whole sign-off run.
IR_SHARE         := 2.25

# power at TT by group and cell class, from the whole sign-off run's power check
power-budget:
	@CHECK_DB=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_POWER=build/signoff/$(GRADE)/power \
	    CHECK_REPORT=$(BUILD)/power_budget.txt scripts/run_check.sh power_budget

# the whole sign-off run of one grade or of a change, with the figures
# recorded
CHANGE_CHECKS    := $(if $(CHANGE),change-lef change-margin-case) \
                    $(if $(FUNCTIONAL),$(BUILD)/synth.v change-timing lockstep gate-sim)

signoff-grade: gds views check-final check-floorplan-final clock-report loop-report vt-share hold-report \
               scan-shift scan-capture scan-enable xcheck buffer-test equivalence abstract-check $(CHANGE_CHECKS)
	signoff run $(CONFIG) --record
	@scripts/ir_share.sh build/signoff/$(GRADE)/report.json $(IR_SHARE)
	@$(MAKE) --no-print-directory power-budget

# each grade's release followed by its changes, then the derivative, one whole sign-off run at a time, and the rebuilt layouts and
# views against their releases
.PHONY: signoff-grade released-sums
signoff:
	$(MAKE) GRADE=smr signoff-grade
	$(MAKE) GRADE=smr_eco1 signoff-grade
	$(MAKE) GRADE=smr_eco2 signoff-grade
	$(MAKE) GRADE=smr_eco3 signoff-grade
	$(MAKE) GRADE=smr_1500 signoff-grade
	$(MAKE) GRADE=smr_1500_eco1 signoff-grade
	$(MAKE) GRADE=smr_1500_eco2 signoff-grade
	$(MAKE) signoff-derivative
	$(MAKE) GRADE=smr_l1_eco1 signoff-grade
	$(MAKE) released-sums

# The derivative's checks and its whole sign-off run all go ahead, and the
# target fails after them if any of them failed.
DERIVATIVE_CHECKS := gds views check-final check-floorplan-final clock-report loop-report vt-share hold-report \
                     scan-shift scan-capture scan-enable xcheck equivalence abstract-check unit-size

.PHONY: signoff-derivative
signoff-derivative:
	@status=0; \
	$(MAKE) -k GRADE=smr_l1 $(DERIVATIVE_CHECKS) || status=1; \
	signoff run signoff/smr_l1.toml --record || status=1; \
	scripts/ir_share.sh build/signoff/smr_l1/report.json $(IR_SHARE) || status=1; \
	$(MAKE) --no-print-directory GRADE=smr_l1 power-budget || status=1; \
	exit $$status

# The final DEF of every released layout and its built GDS, netlist and
# SPEF views, as rebuilt, must equal the release's: these views are not
# committed, and neither a change's frozen check nor the comparison of the
# committed views would see a moved cell.
RELEASED_SUMS    := signoff/released_layouts.sha256

released-sums:
	@scripts/layout_sums.py check $(RELEASED_SUMS)

# the layout of one grade from the RTL to GDS and its views, with its checks
ci-layout: gds views check-final check-floorplan check-floorplan-final early clock-report loop-report vt-share \
           hold-report scan-shift scan-capture equivalence abstract-check signoff-function

# the derivative's layout from the RTL to GDS, with its checks
ci-derivative: gds views check-final check-floorplan check-floorplan-final early clock-report loop-report vt-share \
               hold-report scan-shift scan-capture xcheck equivalence abstract-check unit-size signoff-function

# a change on its base's final database, with the checks of its layout
ci-change: gds views check-final check-floorplan-final clock-report loop-report vt-share hold-report \
           scan-shift scan-capture equivalence abstract-check change-lef change-margin-case

# A metal-only change keeps the abstract of its base byte for byte.
.PHONY: change-lef change-margin-case
change-lef: $(BUILD)/views/$(DESIGN).lef
	@cmp $< views/$(BASE)/$(DESIGN).lef && echo "change-lef: PASS, $< equals views/$(BASE)/$(DESIGN).lef"

# The change's input hold margin must refuse a set of committed views, with
# their own integration constraints, once one input is made 5 ps thinner.
# The grade's change takes its base's views and the input that it changed.
# smr's base views already hold an input under the margin, so smr's change
# takes its own views and its input of least margin after the change, and so
# do the later changes, which touch no input path.
CHANGE_CASE_VIEWS_smr_1500_eco1 := views/smr_1500
CHANGE_CASE_PORT_smr_1500_eco1 := s_axis_tdata[64]
CHANGE_CASE_VIEWS_smr_eco1 := views/smr_eco1
CHANGE_CASE_PORT_smr_eco1 := scan_in[10]
CHANGE_CASE_VIEWS_smr_eco2 := views/smr_eco2
CHANGE_CASE_PORT_smr_eco2 := scan_in[10]
CHANGE_CASE_VIEWS_smr_eco3 := views/smr_eco3
CHANGE_CASE_PORT_smr_eco3 := scan_in[10]
CHANGE_CASE_VIEWS_smr_1500_eco2 := views/smr_1500_eco2
CHANGE_CASE_PORT_smr_1500_eco2 := s_axis_tdata[30]
CHANGE_CASE_VIEWS_smr_l1_eco1 := views/smr_l1_eco1
CHANGE_CASE_PORT_smr_l1_eco1 := s_axis_tdata[47]
CHANGE_CASE_VIEWS := $(CHANGE_CASE_VIEWS_$(GRADE))
CHANGE_CASE_PORT := $(CHANGE_CASE_PORT_$(GRADE))

change-margin-case:
	@if CHECK_OUT=$(BUILD)/margin_case CHECK_INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN_$(GRADE)) \
	    CHECK_INPUT_HOLD_TOLERANCE=$(INPUT_HOLD_TOLERANCE_$(GRADE)) CHECK_LEF=$(CHANGE_CASE_VIEWS)/$(DESIGN).lef \
	    CHECK_LIB_SS=$(CHANGE_CASE_VIEWS)/$(DESIGN)_ss.lib CHECK_SDC_DIR=$(CHANGE_CASE_VIEWS) \
	    CHECK_NAME=$(DESIGN) $(ABSTRACT_NETLIST) \
	    tests/cases/abstract_thin_input.sh $(CHANGE_CASE_VIEWS)/$(DESIGN)_ff.lib '$(CHANGE_CASE_PORT)' scripts/abstract_check.sh \
	    > $(BUILD)/margin_case.log 2>&1; then \
	    echo "change-margin-case: FAIL, the thinner input keeps the hold margin"; false; fi
	@grep -m1 -F "input $(CHANGE_CASE_PORT) hold is" $(BUILD)/margin_case.log \
	    || { echo "change-margin-case: FAIL, no hold line of $(CHANGE_CASE_PORT)"; false; }
	@echo "change-margin-case: PASS, the thinner input is refused"

# The change list of a metal-only change (make GRADE=smr_eco1 eco-list):
# every input of the base whose hold margin at FF, in the base's committed
# views, is under 10 ps once 1% of the arc is taken off, the share within
# which sign-off takes a rebuilt Liberty view as equal, or else the input of
# the least margin, so that the change is never empty. It is committed, and
# written again only by hand, from the release database.
ECO_HOLD_MARGIN  := 10
ECO_HOLD_TOLERANCE := 1

eco-list:
	@test -n "$(CHANGE)" || { echo "eco-list: GRADE=$(GRADE) is no metal-only change"; false; }
	$(MAKE) --no-print-directory GRADE=$(BASE) abstract-check
	@CHECK_DB=build/$(BASE)/final.def CHECK_ARCS=build/$(BASE)/abstract_check/arcs_ff.txt CHECK_LEAST=1 \
	    CHECK_MARGIN=$(ECO_HOLD_MARGIN) CHECK_TOLERANCE=$(ECO_HOLD_TOLERANCE) CHECK_REPORT=eco/$(GRADE).txt \
	    scripts/run_check.sh eco_hold_inputs

# Both grades and the derivative side by side, each in its own build folder
# and in turn within it, smr's change once smr's final database stands,
# every check against its bad inputs once the builds of smr and the
# derivative stand, and the rebuilt layouts against their releases.
# Each layout stage keeps its thread count, so the layouts do not depend on
# what runs beside them.
ci:
	$(MAKE) -j4 --output-sync=target ci-smr_1500 ci-cases ci-smr_eco1 ci-smr_eco2 ci-smr_eco3 ci-smr_l1_eco1
	$(MAKE) released-sums

# the check cases read the builds of smr, smr_eco1, smr_eco2 and the
# derivative, not the grade's, so they run beside the end of the grade's chain
.PHONY: ci-cases
ci-cases: ci-smr ci-smr_l1 ci-smr_eco1-final ci-smr_eco2-final
	$(MAKE) check-cases

.PHONY: ci-smr-final ci-smr ci-smr_eco1-final ci-smr_eco1 ci-smr_eco2-final ci-smr_eco2 ci-smr_eco3 ci-smr_1500 \
        ci-smr_l1-final ci-smr_l1 ci-smr_l1_eco1 ci-derivative
ci-smr-final:
	$(MAKE) -j1 GRADE=smr final

ci-smr: ci-smr-final
	$(MAKE) -j1 GRADE=smr ci-layout test xcheck buffer-test

# The change reads smr's final database and synthesis beside smr's own
# chain, which no longer writes them, and runs no make in smr's folder.
ci-smr_eco1-final: ci-smr-final
	$(MAKE) -j1 GRADE=smr_eco1 BASE_BUILT=1 final

ci-smr_eco1: ci-smr_eco1-final
	$(MAKE) -j1 GRADE=smr_eco1 BASE_BUILT=1 ci-change

# The functional change starts from smr_eco1's final database, beside the
# rest of smr_eco1's chain. CI keeps its stage with the netlist proof, the
# four-state check, the equivalence, the lock-step run and the load check of
# its views, and builds
# the GDS, netlist and SPEF that the released sums hold; its other checks and
# sign-off run in make signoff, since the whole chain took CI past its 30
# minutes (release 1.3.3 record).
ci-smr_eco2-final: ci-smr_eco1-final
	$(MAKE) -j1 GRADE=smr_eco2 BASE_BUILT=1 final

ci-smr_eco2: ci-smr_eco2-final
	$(MAKE) -j1 GRADE=smr_eco2 BASE_BUILT=1 xcheck equivalence lockstep abstract-check sum-views

# The metal-only changes of the scan enable tree keep in CI their stage, the
# scan enable timing, the equivalence, the abstract and the views that the
# released sums hold; their other checks and sign-off run in make signoff.
CI_SCAN_ENABLE_CHANGE := final scan-enable equivalence change-lef sum-views

ci-smr_eco3: ci-smr_eco2-final
	$(MAKE) -j1 GRADE=smr_eco3 BASE_BUILT=1 $(CI_SCAN_ENABLE_CHANGE)

ci-smr_1500:
	$(MAKE) -j1 GRADE=smr_1500 ci-layout
	$(MAKE) -j1 GRADE=smr_1500_eco1 ci-change
	$(MAKE) -j1 GRADE=smr_1500_eco2 BASE_BUILT=1 $(CI_SCAN_ENABLE_CHANGE)

# The derivative's chain runs beside the released ones at its own pinned
# count of 4 threads (flow/smr_l1/setup.tcl), with its own RTL checks.
ci-smr_l1-final:
	$(MAKE) -j1 GRADE=smr_l1 final

ci-smr_l1: ci-smr_l1-final
	$(MAKE) -j1 GRADE=smr_l1 ci-derivative

ci-smr_l1_eco1: ci-smr_l1-final
	$(MAKE) -j1 GRADE=smr_l1_eco1 BASE_BUILT=1 $(CI_SCAN_ENABLE_CHANGE)

clean:
	rm -rf $(BUILD)
include flow/views.mk
