# Build of the vlsu block. Tool command lines are in tools/flow.mk.
# A stage runs again when the content of its inputs changes; stamps under build/stamps
# hold the hashes of those inputs and are rewritten only when they differ.
include tools/flow.mk

SHELL := /bin/bash
TOP := vlsu
SYNTH_DIR := build/synth
PNR_DIR := build/pnr
STAMPS := build/stamps
FUNC_SDC := constraints/vlsu_func.sdc
SDC_FILES := constraints/vlsu_common.sdc constraints/vlsu_func.sdc constraints/vlsu_shift.sdc

# RTL in order, from the integration file
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_COMMON := flow/common.tcl $(SDC_FILES)
PLACED_DEF := $(PNR_DIR)/6_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/6_detail_place.v
FINAL_DEF := $(PNR_DIR)/12_final.def
FINAL_GDS := $(PNR_DIR)/12_final.gds

.PHONY: synth floorplan place image cts route final gds image-routed image-units clock-report power-sources views signoff model check-floorplan equivalence early ir-placed ci clean FORCE

synth: $(NETLIST)
floorplan: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/reports/6_placed_timing.txt
image: doc/images/placed.png
cts: $(PNR_DIR)/8_shift_hold.odb
route: $(PNR_DIR)/10_detail_route.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
image-routed: doc/images/routed.png
image-units: doc/images/units.png

# $(call stamp,NAME,FILES,COMMAND): hash the files and the command line into the stamp
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(strip $(3))'; sha256sum $(2); } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; echo "$(1): inputs changed"; fi
endef

# synthesis
$(STAMPS)/synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTH_RUN))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@date +%s > $(SYNTH_DIR)/start
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@echo "synth: $$(( $$(date +%s) - $$(cat $(SYNTH_DIR)/start) )) s"
	@cat $(SYNTH_DIR)/summary.txt

# layout stages: $(call pnr_stage,NUMBER_NAME,SCRIPT,INPUT)
define pnr_stage
$(STAMPS)/$(1).hash: $(3) FORCE
	$$(call stamp,$(1),flow/$(2).tcl $(FLOW_COMMON) $(3),$$(PNR_RUN))
$(PNR_DIR)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(PNR_DIR)
	@date +%s > $(PNR_DIR)/$(1).start
	$$(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$$$(( $$$$(date +%s) - $$$$(cat $(PNR_DIR)/$(1).start) )) s" 
endef
$(eval $(call pnr_stage,1_floorplan,floorplan,$(NETLIST)))
$(PNR_DIR)/1_pins.txt: $(PNR_DIR)/1_floorplan.odb
$(eval $(call pnr_stage,2_pdn,pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,scan_swap,$(PNR_DIR)/2_pdn.odb))
$(eval $(call pnr_stage,4_global_place,global_place,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_global_place.odb))
$(eval $(call pnr_stage,6_detail_place,detail_place,$(PNR_DIR)/5_scan_stitch.odb))
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/6_detail_place.odb
$(eval $(call pnr_stage,7_cts,cts,$(PNR_DIR)/6_detail_place.odb))
$(eval $(call pnr_stage,8_shift_hold,shift_hold,$(PNR_DIR)/7_cts.odb))
$(eval $(call pnr_stage,9_global_route,global_route,$(PNR_DIR)/8_shift_hold.odb))
$(eval $(call pnr_stage,10_detail_route,detail_route,$(PNR_DIR)/9_global_route.odb))
$(eval $(call pnr_stage,11_eco,eco,$(PNR_DIR)/10_detail_route.odb))
$(eval $(call pnr_stage,12_final,final,$(PNR_DIR)/11_eco.odb))
$(FINAL_DEF) $(PNR_DIR)/12_final.v: $(PNR_DIR)/12_final.odb

# detailed routing starts only from a global route without overflow
$(PNR_DIR)/reports/9_overflow.txt: $(PNR_DIR)/9_global_route.odb
	$(ROUTE_OVERFLOW) $(PNR_DIR)/9_global_route.log > $@ || { echo "global route: no congestion table in the log"; rm -f $@; exit 1; }
	@test "$$(cat $@)" = 0 || { echo "global route: $$(cat $@) tracks of overflow"; rm -f $@; exit 1; }
$(STAMPS)/10_detail_route.hash: $(PNR_DIR)/reports/9_overflow.txt

# GDS from the final DEF and the cell libraries' layouts
GDS_RUN = $(PIN) $(PYTHON_EXE)
$(STAMPS)/gds.hash: $(FINAL_DEF) FORCE
	$(call stamp,gds,flow/gds.py $<,$(GDS_RUN))
$(FINAL_GDS): $(STAMPS)/gds.hash
	@date +%s > $(PNR_DIR)/gds.start
	$(GDS_RUN) flow/gds.py $(FINAL_DEF) $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@echo "gds: $$(( $$(date +%s) - $$(cat $(PNR_DIR)/gds.start) )) s"

# timing of the placed design
$(STAMPS)/report_placed.hash: $(PNR_DIR)/6_detail_place.odb FORCE
	$(call stamp,report_placed,flow/report_placed.tcl $(FLOW_COMMON) $<,$(PNR_RUN))
$(PNR_DIR)/reports/6_placed_timing.txt: $(STAMPS)/report_placed.hash
	$(PNR_RUN) flow/report_placed.tcl > $(PNR_DIR)/6_report_placed.log 2>&1 || { tail -20 $(PNR_DIR)/6_report_placed.log; exit 1; }
	@cat $@

# picture of the placed layout
$(STAMPS)/image.hash: $(PLACED_DEF) FORCE
	$(call stamp,image,flow/image.tcl $<,$(IMAGE_RUN))
doc/images/placed.png: $(STAMPS)/image.hash
	$(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }

# picture of the routed layout
$(STAMPS)/image_routed.hash: $(FINAL_DEF) FORCE
	$(call stamp,image_routed,flow/image_routed.tcl $<,$(IMAGE_RUN))
doc/images/routed.png: $(STAMPS)/image_routed.hash
	$(IMAGE_RUN) flow/image_routed.tcl > $(PNR_DIR)/image_routed.log 2>&1 || { tail -20 $(PNR_DIR)/image_routed.log; exit 1; }

# picture of the final layout's cells by unit
UNITS_RUN = $(PIN) $(PYTHON_EXE)
$(STAMPS)/image_units.hash: $(FINAL_DEF) FORCE
	$(call stamp,image_units,flow/image_units.py $<,$(UNITS_RUN))
doc/images/units.png: $(STAMPS)/image_units.hash
	$(UNITS_RUN) flow/image_units.py $(FINAL_DEF) $@ > $(PNR_DIR)/image_units.log 2>&1 || { tail -20 $(PNR_DIR)/image_units.log; exit 1; }

# the same picture of the low-power revision's final layout
.PHONY: image-units-lp
image-units-lp: doc/images/units_lp.png
$(STAMPS)/image_units_lp.hash: build/vlsu_lp/pnr/12_final.def FORCE
	$(call stamp,image_units_lp,flow/image_units.py $<,$(UNITS_RUN))
doc/images/units_lp.png: $(STAMPS)/image_units_lp.hash
	$(UNITS_RUN) flow/image_units.py build/vlsu_lp/pnr/12_final.def $@ > build/vlsu_lp/pnr/image_units.log 2>&1 || { tail -20 build/vlsu_lp/pnr/image_units.log; exit 1; }

# skew, insertion and bank leaves at each corner, clock pin slew at TT
CLOCK_DB ?= $(PNR_DIR)/12_final.odb
clock-report: $(CLOCK_DB)
	for corner in SS TT FF; do CHECK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl \
	    > $(PNR_DIR)/clock_$$corner.log 2>&1 || { tail -20 $(PNR_DIR)/clock_$$corner.log; exit 1; }; \
	    cat $(PNR_DIR)/reports/clock_$$corner.txt; done

# sign-off's supply feed points under the bumps, from the die and the grid
power-sources: $(PNR_DIR)/2_pdn.odb
	CHECK_DB=$< $(PNR_RUN) scripts/power_sources.tcl

# Hand-off views of one revision into build/views/LEVEL: make views VIEW_LEVEL=vlsu, vlsu_eco2,
# vlsu_900, vlsu_lp or vlsu_lp_eco3.
# Like the checks, they read the revision's final database and build nothing, so the flow's
# stages are not prerequisites and a missing input fails.
VIEW_LEVEL ?= vlsu
VIEW_FROM_vlsu := $(PNR_DIR)/12_final
VIEW_FROM_vlsu_eco2 := build/eco2/pnr/final
VIEW_FROM_vlsu_900 := build/vlsu_900/pnr/12_final
VIEW_FROM_vlsu_lp := build/vlsu_lp/pnr/12_final
VIEW_FROM_vlsu_lp_eco3 := build/vlsu_lp_eco3/pnr/final
VIEW_SDC_vlsu_900 := constraints/vlsu_900_func.sdc
VIEW_SDC = $(or $(VIEW_SDC_$(VIEW_LEVEL)),$(FUNC_SDC))
VIEW_FROM = $(VIEW_FROM_$(VIEW_LEVEL))
VIEW_DIR = build/views/$(VIEW_LEVEL)
VIEW_WORK = $(VIEW_DIR)/work

views:
	@test -n "$(VIEW_FROM)" || { echo "views: VIEW_LEVEL is vlsu, vlsu_eco2, vlsu_900, vlsu_lp or vlsu_lp_eco3, not '$(VIEW_LEVEL)'"; exit 1; }
	@for suffix in odb gds v; do test -s $(VIEW_FROM).$$suffix || { echo "views: $(VIEW_FROM).$$suffix is missing"; exit 1; }; done
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/sdc $(VIEW_WORK)
	cp $(VIEW_FROM).gds $(VIEW_DIR)/$(TOP).gds
	cp $(VIEW_FROM).v $(VIEW_DIR)/$(TOP).v
	cp $(sort $(SDC_FILES) $(VIEW_SDC)) $(VIEW_DIR)/sdc/

	@# The timing models are written from the function constraints without the drivers at the
	@# pins, which the model would otherwise count into every arc, the clock's included.
	cp $(sort $(FUNC_SDC) $(VIEW_SDC)) $(VIEW_WORK)/
	sed '/^set_driving_cell/d' constraints/vlsu_common.sdc > $(VIEW_WORK)/vlsu_common.sdc
	@! grep -n set_driving_cell $(VIEW_WORK)/*.sdc || { echo "views: the model constraints still set a driving cell"; exit 1; }

	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_FROM).odb VIEW_SDC=$(VIEW_WORK)/$(notdir $(VIEW_SDC)) \
	    $(VIEWS_RUN) flow/views.tcl > $(VIEW_WORK)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_WORK)/views_$$corner.log; exit 1; }; \
	    grep '^worst slack' $(VIEW_WORK)/views_$$corner.log | sed "s/^/$$corner: /"; done
	@ls -l $(VIEW_DIR) $(VIEW_DIR)/sdc

# The project's own checks of the final database and netlists, for the targets that sign-off
# does not measure. They read what the flow has built and build nothing, so a missing input
# fails its check. Every check runs and prints one line, and the target fails if any failed.
# LEVEL picks the revision: vlsu (the base), vlsu_eco1, vlsu_eco2, the grade vlsu_900, the
# low-power revision vlsu_lp or its ECO three, vlsu_lp_eco3, whose checks also run the mutants
# of the ECO three logic against its bench (scripts/eco3_mutants.sh).
.PHONY: checks
LEVEL ?= vlsu
LEVEL_DB_vlsu := $(PNR_DIR)/12_final
LEVEL_DB_vlsu_eco1 := build/eco1/pnr/final
LEVEL_DB_vlsu_eco2 := build/eco2/pnr/final
LEVEL_DB_vlsu_900 := build/vlsu_900/pnr/12_final
LEVEL_DB_vlsu_lp := build/vlsu_lp/pnr/12_final
LEVEL_DB_vlsu_lp_eco3 := build/vlsu_lp_eco3/pnr/final
LEVEL_DESIGN_vlsu := design.json
LEVEL_DESIGN_vlsu_eco1 := build/eco1/design.json
LEVEL_DESIGN_vlsu_eco2 := build/eco2/design.json
LEVEL_DESIGN_vlsu_900 := build/vlsu_900/design.json
LEVEL_DESIGN_vlsu_lp := build/vlsu_lp/design.json
LEVEL_DESIGN_vlsu_lp_eco3 := build/vlsu_lp_eco3/design.json
LEVEL_SDC_vlsu_900 := constraints/vlsu_900_func.sdc
LEVEL_DB = $(LEVEL_DB_$(LEVEL))
LEVEL_SDC = $(or $(LEVEL_SDC_$(LEVEL)),$(FUNC_SDC))
CHECKS_DIR = build/checks/$(LEVEL)
FINAL_DB = $(LEVEL_DB).odb
SCAN_NETLIST ?= $(LEVEL_DB).v
SCAN_FILES = SCAN_NETLIST=$(SCAN_NETLIST) SCAN_LENGTHS=$(CHECKS_DIR)/scan_lengths.txt SCAN_OUT=$(CHECKS_DIR)/scan

# $(call check,NAME,COMMAND): run one check into its log, print its verdict and last line
define check
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	 printf '%-5s %-11s %s\n' $$([ $$status = 0 ] && echo pass || echo FAIL) $(1) "$$(tail -n 1 $(CHECKS_DIR)/$(1).log)"; \
	 [ $$status = 0 ] || echo $(1) >> $(CHECKS_DIR)/failed
endef

checks:
	@test -n "$(LEVEL_DB)" || { echo "checks: LEVEL is vlsu, vlsu_eco1, vlsu_eco2, vlsu_900, vlsu_lp or vlsu_lp_eco3, not '$(LEVEL)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/failed; date +%s > $(CHECKS_DIR)/start; echo "checks of $(LEVEL)"
	$(call check,floorplan,CHECK_DB=$(FINAL_DB) CHECK_STAGE=final $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call check,slvt,CHECK_DB=$(FINAL_DB) $(PNR_RUN) scripts/check_slvt.tcl)
	$(call check,clock_SS,CHECK_DB=$(FINAL_DB) CLOCK_CORNER=SS CLOCK_OUT=$(CHECKS_DIR) FUNC_SDC=$(LEVEL_SDC) $(PNR_RUN) scripts/clock_report.tcl)
	$(call check,clock_TT,CHECK_DB=$(FINAL_DB) CLOCK_CORNER=TT CLOCK_OUT=$(CHECKS_DIR) FUNC_SDC=$(LEVEL_SDC) $(PNR_RUN) scripts/clock_report.tcl)
	$(call check,clock_FF,CHECK_DB=$(FINAL_DB) CLOCK_CORNER=FF CLOCK_OUT=$(CHECKS_DIR) FUNC_SDC=$(LEVEL_SDC) $(PNR_RUN) scripts/clock_report.tcl)
	$(call check,scan_shift,$(SCAN_FILES) $(PNR_RUN) scripts/scan_chains.tcl && $(SCAN_FILES) THREADS=$(THREADS) $(PIN) sh scripts/scan_shift.sh)
	$(call check,reset_x,DESIGN_JSON=$(LEVEL_DESIGN_$(LEVEL)) RESET_X_OUT=$(CHECKS_DIR)/reset_x $(RESET_X_RUN) $(LEVEL_DB).v)
	$(if $(filter vlsu_eco1 vlsu_eco2 vlsu_lp_eco3,$(LEVEL)),$(call check,grid_frozen,$(PIN) python3 scripts/check_grid_frozen.py signoff/$(LEVEL).toml))
	$(if $(filter vlsu_lp_eco3,$(LEVEL)),$(call check,eco3_mutants,CORES=$(CORES) THREADS=$(THREADS) MUTANTS_OUT=$(CHECKS_DIR)/eco3_mutants sh scripts/eco3_mutants.sh))
	$(if $(filter vlsu_900 vlsu_lp vlsu_lp_eco3,$(LEVEL)),$(call check,drop_in,$(PIN) python3 scripts/check_dropin.py $(PNR_DIR)/12_final.def $(LEVEL_DB).def))
	@echo "checks: $$(( $$(date +%s) - $$(cat $(CHECKS_DIR)/start) )) s"
	@test ! -f $(CHECKS_DIR)/failed || { echo "checks failed: $$(paste -sd ' ' $(CHECKS_DIR)/failed)"; exit 1; }

# Hold buffers of a revision's final database by the class of the ends they serve:
# make hold-buffers LEVEL=vlsu_eco2. It reads the database and builds nothing.
.PHONY: hold-buffers
hold-buffers:
	@test -n "$(LEVEL_DB)" || { echo "hold-buffers: no level '$(LEVEL)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(FINAL_DB) FUNC_SDC=$(LEVEL_SDC) $(PNR_RUN) scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1 || { tail -5 $(CHECKS_DIR)/hold_buffers.log; exit 1; }
	@grep '^hold buffers' $(CHECKS_DIR)/hold_buffers.log

# Spare cells of a revision's final database by kind and region, used and left:
# make spares LEVEL=vlsu_lp or vlsu_lp_eco3. It reads the database and builds nothing.
.PHONY: spares
spares:
	@test -n "$(LEVEL_DB)" || { echo "spares: no level '$(LEVEL)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(FINAL_DB) $(PNR_RUN) scripts/spares.tcl > $(CHECKS_DIR)/spares.log 2>&1 || { tail -5 $(CHECKS_DIR)/spares.log; exit 1; }
	@sed -n '/^spares by kind/,$$p' $(CHECKS_DIR)/spares.log

# ECO levels. Each starts from the final database of the level below: the patched RTL is
# synthesized for the equivalence checks, the ECO's added logic on its own, and the change,
# its route and repair, fill and the GDS follow as stages of their own.
ECO_BELOW_eco1 := $(PNR_DIR)/12_final.odb
ECO_BELOW_eco2 := build/eco1/pnr/final.odb

# $(call eco_level,LEVEL): the stages of one ECO level
define eco_level
$(STAMPS)/$(1)_rtl.hash: FORCE
	$$(call stamp,$(1)_rtl,$(RTL_FILES) $(wildcard eco/*.patch) scripts/eco_rtl.sh design.json,eco_rtl)
build/$(1)/design.json: $(STAMPS)/$(1)_rtl.hash
	sh scripts/eco_rtl.sh $(1)

$(STAMPS)/$(1)_synth.hash: build/$(1)/design.json FORCE
	$$(call stamp,$(1)_synth,build/$(1)/design.json build/$(1)/rtl/*.sv tools/synth.tcl $(SDC_FILES),$(SYNTH_RUN))
build/$(1)/synth/vlsu.v: $(STAMPS)/$(1)_synth.hash
	@mkdir -p build/$(1)/synth
	$$(call LEVEL_SYNTH_RUN,$(1)) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@cat build/$(1)/synth/summary.txt

$(STAMPS)/$(1)_logic.hash: FORCE
	$$(call stamp,$(1)_logic,eco/$(1)_logic.sv tools/eco_logic.tcl constraints/vlsu_eco_logic.sdc,$(ECO_LOGIC_RUN))
build/$(1)/$(1)_logic.v: $(STAMPS)/$(1)_logic.hash
	@mkdir -p build/$(1)
	ECO_TOP=vlsu_$(1)_logic ECO_FILE=eco/$(1)_logic.sv ECO_NETLIST=$$@ $(ECO_LOGIC_RUN) > build/$(1)/$(1)_logic.log 2>&1 || { tail -20 build/$(1)/$(1)_logic.log; exit 1; }

$(STAMPS)/$(1)_change.hash: $(ECO_BELOW_$(1)) build/$(1)/$(1)_logic.v FORCE
	$$(call stamp,$(1)_change,flow/$(1).tcl flow/eco_common.tcl $(FLOW_COMMON) $(ECO_BELOW_$(1)) build/$(1)/$(1)_logic.v,$(PNR_RUN))
build/$(1)/pnr/eco_change.odb: $(STAMPS)/$(1)_change.hash
	@mkdir -p build/$(1)/pnr/reports
	$(PNR_RUN) flow/$(1).tcl > build/$(1)/pnr/eco_change.log 2>&1 || { tail -20 build/$(1)/pnr/eco_change.log; exit 1; }
	@grep '^eco' build/$(1)/pnr/eco_change.log

$(STAMPS)/$(1)_route.hash: build/$(1)/pnr/eco_change.odb FORCE
	$$(call stamp,$(1)_route,flow/eco_route.tcl flow/eco_common.tcl $(FLOW_COMMON) build/$(1)/pnr/eco_change.odb,$(PNR_RUN))
build/$(1)/pnr/eco_route.odb: $(STAMPS)/$(1)_route.hash
	ECO_DIR=build/$(1)/pnr $(PNR_RUN) flow/eco_route.tcl > build/$(1)/pnr/eco_route.log 2>&1 || { tail -20 build/$(1)/pnr/eco_route.log; exit 1; }
	@grep '^eco' build/$(1)/pnr/eco_route.log

$(STAMPS)/$(1)_final.hash: build/$(1)/pnr/eco_route.odb FORCE
	$$(call stamp,$(1)_final,flow/eco_final.tcl $(FLOW_COMMON) build/$(1)/pnr/eco_route.odb,$(PNR_RUN))
build/$(1)/pnr/final.odb build/$(1)/pnr/final.def build/$(1)/pnr/final.v: $(STAMPS)/$(1)_final.hash
	ECO_DIR=build/$(1)/pnr $(PNR_RUN) flow/eco_final.tcl > build/$(1)/pnr/eco_final.log 2>&1 || { tail -20 build/$(1)/pnr/eco_final.log; exit 1; }
	@grep '^eco' build/$(1)/pnr/eco_final.log

$(STAMPS)/$(1)_gds.hash: build/$(1)/pnr/final.def FORCE
	$$(call stamp,$(1)_gds,flow/gds.py build/$(1)/pnr/final.def,$(GDS_RUN))
build/$(1)/pnr/final.gds: $(STAMPS)/$(1)_gds.hash
	$(GDS_RUN) flow/gds.py build/$(1)/pnr/final.def $$@ > build/$(1)/pnr/gds.log 2>&1 || { tail -20 build/$(1)/pnr/gds.log; exit 1; }

.PHONY: $(1)
$(1): build/$(1)/pnr/final.gds build/$(1)/synth/vlsu.v
endef
$(eval $(call eco_level,eco1))
$(eval $(call eco_level,eco2))

# Revisions implemented afresh from their own copy of the RTL with the base's stage scripts, so
# that the floorplan, pins, grid and clock plan are the base's: the 900 MHz speed grade
# (vlsu_900), the ECO revision's RTL at 1.111 ns, and the low-power revision (vlsu_lp), the
# ECO revision with gated bank clocks at 1.25 ns. Each has its synthesis and layout in
# build/LEVEL, and the base's stages and results stay as they are.
GRADE_DIR := build/vlsu_900
GRADE_PNR := $(GRADE_DIR)/pnr
GRADE_SDC := constraints/vlsu_900_func.sdc
GRADE_CONSTRAINTS := $(SDC_FILES) $(GRADE_SDC)
GRADE_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DIR)/design.json 2>/dev/null)
vlsu_900_CONSTRAINTS := $(GRADE_CONSTRAINTS)
vlsu_900_SYNTH_RUN = $(GRADE_SYNTH_RUN)
vlsu_900_PNR_RUN = $(GRADE_PNR_RUN)

LP_DIR := build/vlsu_lp
LP_PNR := $(LP_DIR)/pnr
vlsu_lp_CONSTRAINTS := $(SDC_FILES)
vlsu_lp_SYNTH_RUN = $(call LEVEL_SYNTH_RUN,vlsu_lp)
# The low-power revision's last repair takes its parasitics and its hold figure from OpenROAD's
# extraction, which reads the bank inputs' hold as sign-off does (flow/eco.tcl).
vlsu_lp_PNR_RUN = PNR_DIR=$(LP_PNR) SYNTH_NETLIST=$(LP_DIR)/synth/vlsu.v FUNC_SDC=$(FUNC_SDC) \
	FROZEN_PINS=$(PNR_DIR)/1_pins.txt EXTRACTION=openroad PLACED_STAGE=4_spares $(PNR_RUN)

# The stage whose placement the scan stitch takes: the low-power revision carries spare cells
# for changes in metal only, placed after global placement (flow/spares.tcl).
vlsu_900_PLACED := 4_global_place
vlsu_lp_PLACED := 4_spares

# $(call afresh_stage,LEVEL,NUMBER_NAME,SCRIPT,INPUT)
define afresh_stage
$(STAMPS)/$(1)_$(2).hash: $(4) FORCE
	$$(call stamp,$(1)_$(2),flow/$(3).tcl flow/common.tcl $$($(1)_CONSTRAINTS) $(4),$$($(1)_PNR_RUN))
build/$(1)/pnr/$(2).odb: $(STAMPS)/$(1)_$(2).hash
	@mkdir -p build/$(1)/pnr
	@date +%s > build/$(1)/pnr/$(2).start
	$$($(1)_PNR_RUN) flow/$(3).tcl > build/$(1)/pnr/$(2).log 2>&1 || { tail -20 build/$(1)/pnr/$(2).log; exit 1; }
	@echo "$(1) $(2): $$$$(( $$$$(date +%s) - $$$$(cat build/$(1)/pnr/$(2).start) )) s"
endef

# $(call afresh_level,LEVEL): RTL copy, synthesis, layout stages, placed report and GDS of one level
define afresh_level
$(STAMPS)/$(1)_rtl.hash: FORCE
	$$(call stamp,$(1)_rtl,$(RTL_FILES) $(wildcard eco/*.patch) scripts/eco_rtl.sh design.json,eco_rtl)
build/$(1)/design.json: $(STAMPS)/$(1)_rtl.hash
	sh scripts/eco_rtl.sh $(1)

$(STAMPS)/$(1)_synth.hash: build/$(1)/design.json FORCE
	$$(call stamp,$(1)_synth,build/$(1)/design.json build/$(1)/rtl/*.sv tools/synth.tcl $$($(1)_CONSTRAINTS),$$($(1)_SYNTH_RUN))
build/$(1)/synth/vlsu.v: $(STAMPS)/$(1)_synth.hash
	@mkdir -p build/$(1)/synth
	@date +%s > build/$(1)/synth/start
	$$($(1)_SYNTH_RUN) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@echo "$(1) synth: $$$$(( $$$$(date +%s) - $$$$(cat build/$(1)/synth/start) )) s"
	@cat build/$(1)/synth/summary.txt

$$(eval $$(call afresh_stage,$(1),1_floorplan,floorplan,build/$(1)/synth/vlsu.v $(PNR_DIR)/1_pins.txt))
$$(eval $$(call afresh_stage,$(1),2_pdn,pdn,build/$(1)/pnr/1_floorplan.odb))
$$(eval $$(call afresh_stage,$(1),3_scan_swap,scan_swap,build/$(1)/pnr/2_pdn.odb))
$$(eval $$(call afresh_stage,$(1),4_global_place,global_place,build/$(1)/pnr/3_scan_swap.odb))
$$(eval $$(call afresh_stage,$(1),5_scan_stitch,scan_stitch,build/$(1)/pnr/$$($(1)_PLACED).odb))
$$(eval $$(call afresh_stage,$(1),6_detail_place,detail_place,build/$(1)/pnr/5_scan_stitch.odb))
build/$(1)/pnr/6_detail_place.def build/$(1)/pnr/6_detail_place.v: build/$(1)/pnr/6_detail_place.odb
$$(eval $$(call afresh_stage,$(1),7_cts,cts,build/$(1)/pnr/6_detail_place.odb))
$$(eval $$(call afresh_stage,$(1),8_shift_hold,shift_hold,build/$(1)/pnr/7_cts.odb))
$$(eval $$(call afresh_stage,$(1),9_global_route,global_route,build/$(1)/pnr/8_shift_hold.odb))
$$(eval $$(call afresh_stage,$(1),10_detail_route,detail_route,build/$(1)/pnr/9_global_route.odb))
$$(eval $$(call afresh_stage,$(1),11_eco,eco,build/$(1)/pnr/10_detail_route.odb flow/eco_extract.tcl))
$$(eval $$(call afresh_stage,$(1),12_final,final,build/$(1)/pnr/11_eco.odb))
build/$(1)/pnr/12_final.def build/$(1)/pnr/12_final.v: build/$(1)/pnr/12_final.odb

build/$(1)/pnr/reports/9_overflow.txt: build/$(1)/pnr/9_global_route.odb
	$$(ROUTE_OVERFLOW) build/$(1)/pnr/9_global_route.log > $$@ || { echo "global route: no congestion table in the log"; rm -f $$@; exit 1; }
	@test "$$$$(cat $$@)" = 0 || { echo "global route: $$$$(cat $$@) tracks of overflow"; rm -f $$@; exit 1; }
$(STAMPS)/$(1)_10_detail_route.hash: build/$(1)/pnr/reports/9_overflow.txt

$(STAMPS)/$(1)_report_placed.hash: build/$(1)/pnr/6_detail_place.odb FORCE
	$$(call stamp,$(1)_report_placed,flow/report_placed.tcl flow/common.tcl $$($(1)_CONSTRAINTS) $$<,$$($(1)_PNR_RUN))
build/$(1)/pnr/reports/6_placed_timing.txt: $(STAMPS)/$(1)_report_placed.hash
	$$($(1)_PNR_RUN) flow/report_placed.tcl > build/$(1)/pnr/6_report_placed.log 2>&1 || { tail -20 build/$(1)/pnr/6_report_placed.log; exit 1; }
	@cat $$@

$(STAMPS)/$(1)_gds.hash: build/$(1)/pnr/12_final.def FORCE
	$$(call stamp,$(1)_gds,flow/gds.py $$<,$$(GDS_RUN))
build/$(1)/pnr/12_final.gds: $(STAMPS)/$(1)_gds.hash
	$$(GDS_RUN) flow/gds.py build/$(1)/pnr/12_final.def $$@ > build/$(1)/pnr/gds.log 2>&1 || { tail -20 build/$(1)/pnr/gds.log; exit 1; }

.PHONY: $(1) $(1)-place
$(1)-place: build/$(1)/pnr/reports/6_placed_timing.txt
$(1): build/$(1)/pnr/12_final.gds
endef
$(eval $(call afresh_level,vlsu_900))
$(eval $(call afresh_level,vlsu_lp))
$(eval $(call afresh_stage,vlsu_lp,4_spares,spares,build/vlsu_lp/pnr/4_global_place.odb))

# ECO three in metal only on the low-power revision's routed database (vlsu_lp_eco3): the RTL
# and bench patched for the equivalence checks and the bench, and one layout stage that maps
# the change onto spare cells and routes it (flow/eco3.tcl), then the GDS.
ECO3_DIR := build/vlsu_lp_eco3
$(STAMPS)/vlsu_lp_eco3_rtl.hash: FORCE
	$(call stamp,vlsu_lp_eco3_rtl,$(RTL_FILES) $(wildcard eco/*.patch) scripts/eco_rtl.sh design.json,eco_rtl)
$(ECO3_DIR)/design.json: $(STAMPS)/vlsu_lp_eco3_rtl.hash
	sh scripts/eco_rtl.sh vlsu_lp_eco3

$(STAMPS)/vlsu_lp_eco3_synth.hash: $(ECO3_DIR)/design.json FORCE
	$(call stamp,vlsu_lp_eco3_synth,$(ECO3_DIR)/design.json $(ECO3_DIR)/rtl/*.sv tools/synth.tcl $(SDC_FILES),$(call LEVEL_SYNTH_RUN,vlsu_lp_eco3))
$(ECO3_DIR)/synth/vlsu.v: $(STAMPS)/vlsu_lp_eco3_synth.hash
	@mkdir -p $(ECO3_DIR)/synth
	$(call LEVEL_SYNTH_RUN,vlsu_lp_eco3) > $(ECO3_DIR)/synth.log 2>&1 || { tail -20 $(ECO3_DIR)/synth.log; exit 1; }
	@cat $(ECO3_DIR)/synth/summary.txt

$(STAMPS)/vlsu_lp_eco3_change.hash: $(LP_PNR)/12_final.odb FORCE
	$(call stamp,vlsu_lp_eco3_change,flow/eco3.tcl flow/eco_common.tcl $(FLOW_COMMON) $(LP_PNR)/12_final.odb,$(PNR_RUN))
$(ECO3_DIR)/pnr/final.odb $(ECO3_DIR)/pnr/final.def $(ECO3_DIR)/pnr/final.v $(ECO3_DIR)/pnr/registers.txt: $(STAMPS)/vlsu_lp_eco3_change.hash
	@mkdir -p $(ECO3_DIR)/pnr
	$(PNR_RUN) flow/eco3.tcl > $(ECO3_DIR)/pnr/eco3.log 2>&1 || { tail -20 $(ECO3_DIR)/pnr/eco3.log; exit 1; }
	@grep '^eco' $(ECO3_DIR)/pnr/eco3.log

$(STAMPS)/vlsu_lp_eco3_gds.hash: $(ECO3_DIR)/pnr/final.def FORCE
	$(call stamp,vlsu_lp_eco3_gds,flow/gds.py $<,$(GDS_RUN))
$(ECO3_DIR)/pnr/final.gds: $(STAMPS)/vlsu_lp_eco3_gds.hash
	$(GDS_RUN) flow/gds.py $(ECO3_DIR)/pnr/final.def $@ > $(ECO3_DIR)/pnr/gds.log 2>&1 || { tail -20 $(ECO3_DIR)/pnr/gds.log; exit 1; }

.PHONY: vlsu_lp_eco3
vlsu_lp_eco3: $(ECO3_DIR)/pnr/final.gds $(ECO3_DIR)/synth/vlsu.v

.PHONY: path-classes

# Worst setup paths by class of one stage's database, read and not built:
# make path-classes CLASS_STAGE=6_detail_place CLASS_LEVEL=vlsu, vlsu_900 or vlsu_lp, or
# CLASS_STAGE=final CLASS_LEVEL=vlsu_lp_eco3
CLASS_STAGE ?= 6_detail_place
CLASS_LEVEL ?= vlsu
CLASS_RUN_vlsu = $(PNR_RUN)
CLASS_RUN_vlsu_900 = $(GRADE_PNR_RUN)
CLASS_RUN_vlsu_lp = $(vlsu_lp_PNR_RUN)
CLASS_RUN_vlsu_lp_eco3 = PNR_DIR=$(ECO3_DIR)/pnr $(PNR_RUN)
path-classes:
	@$(if $(CLASS_RUN_$(CLASS_LEVEL)),true,echo "path-classes: CLASS_LEVEL is vlsu, vlsu_900, vlsu_lp or vlsu_lp_eco3, not '$(CLASS_LEVEL)'"; exit 1)
	@mkdir -p build
	CLASS_STAGE=$(CLASS_STAGE) $(CLASS_RUN_$(CLASS_LEVEL)) scripts/path_classes.tcl > build/path_classes.log 2>&1 || { tail -5 build/path_classes.log; exit 1; }
	@sed -n '/^path classes/,$$p' build/path_classes.log

# The whole sign-off of every level, from the GDS on: the project's checks of each, then the
# sign-off command on each even if a check failed, so that one run reports every miss, and a
# verdict line per level at the end. Levels run SIGNOFF_JOBS at a time, each with
# SIGNOFF_THREADS threads on the cores in SIGNOFF_CORES (scripts/signoff_level.sh), while the
# flow keeps its own thread count, so that its results repeat. SIGNOFF_FLAGS=--record renews
# each level's figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= vlsu vlsu_eco1 vlsu_eco2 vlsu_900 vlsu_lp vlsu_lp_eco3
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= $(CORES)
SIGNOFF_THREADS ?= $(THREADS)
signoff: $(FINAL_GDS) eco1 eco2 vlsu_900 vlsu_lp vlsu_lp_eco3
	@rm -f build/signoff/verdicts.txt
	@status=0; echo $(SIGNOFF_LEVELS) | tr ' ' '\n' | \
	 MAKE="$(MAKE)" CORES=$(SIGNOFF_CORES) THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	   xargs -P $(SIGNOFF_JOBS) -n 1 sh scripts/signoff_level.sh || status=1; \
	 for level in $(SIGNOFF_LEVELS); do \
	   echo "== $$level"; grep -v '^SIGNOFF' build/signoff/$$level.log | grep -v '^        ' | tail -n 45; \
	   grep '^SIGNOFF' build/signoff/$$level.log >> build/signoff/verdicts.txt || \
	     echo "SIGNOFF ERROR $$level: no verdict" >> build/signoff/verdicts.txt; \
	 done; \
	 cat build/signoff/verdicts.txt; exit $$status

model:
	sh model/run.sh

# ECO revisions: the frozen RTL with the patches of eco/ applied, under build/eco1 and build/eco2
.PHONY: eco-rtl
eco-rtl: build/eco1/design.json build/eco2/design.json

check-floorplan: $(PNR_DIR)/6_detail_place.odb
	CHECK_DB=$(PNR_DIR)/6_detail_place.odb $(PNR_RUN) scripts/check_floorplan.tcl

# first look at the grid's static drop, with estimated activity
ir-placed: $(PNR_DIR)/6_detail_place.odb
	$(PNR_RUN) flow/ir_placed.tcl

equivalence: $(PLACED_NETLIST)
	$(EQUIVALENCE_RUN) $(PLACED_NETLIST)

# Equivalence of a revision's final netlist with its patched RTL: make equivalence-eco1,
# equivalence-eco2, equivalence-vlsu_900 or equivalence-vlsu_lp. Like the checks, it reads what
# the flow has built and builds nothing.
EQ_NETLIST_vlsu_900 := build/vlsu_900/pnr/12_final.v
EQ_NETLIST_vlsu_lp := build/vlsu_lp/pnr/12_final.v
equivalence-%:
	@for file in $(or $(EQ_NETLIST_$*),build/$*/pnr/final.v) build/$*/synth/stages build/$*/design.json $(if $(filter vlsu_lp_eco3,$*),build/$*/pnr/registers.txt); do \
	   test -e $$file || { echo "equivalence: $$file is missing"; exit 1; }; done
	$(call LEVEL_EQUIVALENCE_RUN,$*) $(or $(EQ_NETLIST_$*),build/$*/pnr/final.v)

early: $(PLACED_DEF)
	$(EARLY_RUN) $(PLACED_DEF)

# Continuous integration, in four lanes on cores of their own. The base's function checks take
# longest, since the mutants are made, built and run after the bench, so they start at once;
# beside them each ECO level's lock, design and bench checks run on three cores, and so do those
# of ECO three on the low-power revision. The flow to detailed placement with its floorplan,
# equivalence and early checks, and the early checks of the other levels on their synthesized
# netlists, follow on the cores that those benches free. The 900 MHz grade's RTL is the ECO
# revision's, whose bench the eco2 lane runs, and the low-power revision's RTL is all in
# vlsu_lp_eco3's, so CI takes only the lock and design checks of those two; the release runs run
# their benches.
ci:
	@mkdir -p build/ci; rm -f build/ci/*.status
	@lane() { name=$$1; shift; "$$@" > build/ci/$$name.log 2>&1; echo $$? > build/ci/$$name.status; }; \
	 lane function $(MAKE) --no-print-directory ci-function CORES=0-5 THREADS=6 & \
	 lane eco1 $(MAKE) --no-print-directory ci-bench-vlsu_eco1 ci-flow CORES=6-8 THREADS=3 & \
	 lane eco2 $(MAKE) --no-print-directory ci-bench-vlsu_eco2 ci-early-vlsu_eco1 ci-early-vlsu_eco2 CORES=9-11 THREADS=3 & \
	 lane afresh $(MAKE) --no-print-directory ci-bench-vlsu_lp_eco3 ci-design-vlsu_lp ci-design-vlsu_900 ci-early-vlsu_900 ci-early-vlsu_lp ci-early-vlsu_lp_eco3 CORES=12-14 THREADS=3 & \
	 wait; status=0; \
	 for name in function eco1 eco2 afresh; do \
	   echo "== lane $$name: exit $$(cat build/ci/$$name.status)"; grep -v '^        ' build/ci/$$name.log; \
	   test "$$(cat build/ci/$$name.status)" = 0 || status=1; \
	 done; exit $$status

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-flow: place check-floorplan equivalence early

# One level's lock, design and bench checks, its lock and design checks alone, and its early
# checks on the synthesized netlist: make ci-bench-vlsu_eco1, ci-design-vlsu_900,
# ci-early-vlsu_eco1 (vlsu_eco1, vlsu_eco2, vlsu_900, vlsu_lp or vlsu_lp_eco3)
CI_DESIGN_vlsu_eco1 := build/eco1/design.json
CI_DESIGN_vlsu_eco2 := build/eco2/design.json
CI_DESIGN_vlsu_900 := $(GRADE_DIR)/design.json
CI_DESIGN_vlsu_lp := $(LP_DIR)/design.json
CI_DESIGN_vlsu_lp_eco3 := $(ECO3_DIR)/design.json
CI_NETLIST_vlsu_eco1 := build/eco1/synth/vlsu.v
CI_NETLIST_vlsu_eco2 := build/eco2/synth/vlsu.v
CI_NETLIST_vlsu_900 := $(GRADE_DIR)/synth/vlsu.v
CI_NETLIST_vlsu_lp := $(LP_DIR)/synth/vlsu.v
CI_NETLIST_vlsu_lp_eco3 := $(ECO3_DIR)/synth/vlsu.v
ci-bench-%:
	@test -n "$(CI_DESIGN_$*)" || { echo "ci: no level $*"; exit 1; }
	$(MAKE) --no-print-directory $(CI_DESIGN_$*)
	$(PIN) signoff run signoff/$*.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_$*
ci-design-%:
	@test -n "$(CI_DESIGN_$*)" || { echo "ci: no level $*"; exit 1; }
	$(MAKE) --no-print-directory $(CI_DESIGN_$*)
	$(PIN) signoff run signoff/$*.toml --only lock,design -j $(THREADS) --out build/signoff/ci_$*
ci-early-%:
	@test -n "$(CI_NETLIST_$*)" || { echo "ci: no level $*"; exit 1; }
	$(MAKE) --no-print-directory $(CI_NETLIST_$*)
	$(PIN) signoff run signoff/$*.toml -j $(THREADS) --out build/signoff/$*.early --early $(CI_NETLIST_$*)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(STAMPS) build/equivalence build/signoff

FORCE:
