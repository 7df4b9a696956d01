# Tool command lines of the flow, included by the Makefile. Each run takes at most
# THREADS threads, pinned to the cores in CORES.
THREADS ?= 4
CORES ?= 0-3
PIN = taskset -c $(CORES)

# synthesis: gatesyn with tools/synth.tcl, file list and constraints from the Makefile
SYNTH_RUN = RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	$(PIN) gatesyn tools/synth.tcl

# layout: one laypnr session for each stage script in flow/. laypnr's tree builder spends
# skew on timing unless -max_skew bounds it, and 40 ps keeps the port registers near the mean
# arrival. Each bank must keep the one leaf buffer of its own, so no clock gate is copied.
TREE_OPTIONS = -max_skew 40 -no_gate_clones
PNR_RUN = THREADS=$(THREADS) TREE_OPTIONS="$(TREE_OPTIONS)" $(PIN) laypnr -exit

# overflow of a global route: the last figure of the Total line of laypnr's last congestion
# table in a stage's log, which counts tracks over the adjusted capacity on every layer
ROUTE_OVERFLOW = awk '/Final congestion report/ { table = 1 } table && /^Total/ { overflow = $$NF } \
	END { if (overflow == "") exit 1; print overflow }'

# layout picture: laypnr draws none, so openroad reads the DEF
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -threads $(THREADS) -exit

# equivalence of the placed netlist with the RTL: gatesyn's reference, then eqcheck, in
# build/equivalence
EQUIVALENCE_RUN = RTL_FILES="$(RTL_FILES)" EQ_WORK=build/equivalence THREADS=$(THREADS) $(PIN) tclsh tools/eqcheck.tcl

# equivalence of a revision's final netlist with its patched RTL: $(call LEVEL_EQUIVALENCE_RUN,LEVEL)
# with the revision's design description, synthesis hints and job folder under build/LEVEL
LEVEL_EQUIVALENCE_RUN = RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/design.json)" \
	EQ_WORK=build/$(1)/equivalence EQ_STAGES=build/$(1)/synth/stages \
	$(if $(filter vlsu_lp_eco3,$(1)),EQ_REGISTERS=build/$(1)/pnr/registers.txt) THREADS=$(THREADS) $(PIN) tclsh tools/eqcheck.tcl

# synthesis of a revision's patched RTL: $(call LEVEL_SYNTH_RUN,LEVEL), file list from its design
# description, which is read as the command is expanded
LEVEL_SYNTH_RUN = RTL_FILES="$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/design.json 2>/dev/null)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=build/$(1)/synth THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl

# control outputs after reset, four-state in Poppy, on the RTL and the synthesized netlist
RESET_X_RUN = $(PIN) sh tools/reset_x.sh

# sign-off: checks chosen by the Makefile, and the early checks on the placed DEF
SIGNOFF_RUN = $(PIN) signoff run signoff/vlsu.toml -j $(THREADS)
EARLY_RUN = $(SIGNOFF_RUN) --out build/signoff/vlsu.early --early

# hand-off views: one laypnr session for each corner with flow/views.tcl. laypnr's
# write_timing_model is known to count the driving cell of the clock port into every arc. With
# 0.25.0 the typical model of this block came out the same with and without the drivers, and
# the Makefile leaves them out all the same, so that no other version can add them.
VIEWS_RUN = THREADS=$(THREADS) $(PIN) laypnr -exit

# an ECO's added logic: gatesyn with tools/eco_logic.tcl, top, source and netlist from the Makefile
ECO_LOGIC_RUN = THREADS=$(THREADS) $(PIN) gatesyn tools/eco_logic.tcl

# synthesis of the 900 MHz grade: gatesyn with tools/synth.tcl on the grade's own copy of the RTL
GRADE_SYNTH_RUN = RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC) SYNTH_DIR=$(GRADE_DIR)/synth THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl

# layout of the grade: the base's stage scripts on the grade's folder, netlist and constraints,
# with the base's pins. Sign-off read the grade's worst bank input 2.9 ps below the last
# repair's 3 ps pad, so its pad is 5 ps.
GRADE_PNR_RUN = PNR_DIR=$(GRADE_DIR)/pnr SYNTH_NETLIST=$(GRADE_DIR)/synth/vlsu.v FUNC_SDC=$(GRADE_SDC) \
	FROZEN_PINS=$(PNR_DIR)/1_pins.txt HOLD_PAD=5 $(PNR_RUN)
