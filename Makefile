# ==============================================================================
# Makefile : build flow of the jauja_bc engine
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build/flow
NUM_CORES   ?= 4
PYTHON      ?= python3
OPENROAD    ?= openroad

# The platform's list, given here on the command line since the platform sets
# it after the design configuration. DFFHQx4 has no scan twin. Scan flops stay
# usable, so that repair can size them after the swap, and so do the HB delay
# cells, which hold repair needs far fewer of than buffers.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* N*xp*_ASAP7* \
            M*xp*_ASAP7* X*xp*_ASAP7* HA*xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(BUILD_DIR) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
        WORK_HOME=$(BUILD_DIR) \
        NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS="$(DONT_USE)"

RESULTS := $(BUILD_DIR)/results/asap7/jauja_bc/base

# ORFS decides by dates; stages whose inputs kept their content are dated
# again after a new checkout, and each finished stage is stamped.
STAMPS := $(PYTHON) $(PROJECT_DIR)/scripts/stage_stamps.py
LOGS    := $(BUILD_DIR)/logs/asap7/jauja_bc/base
REPORTS := $(BUILD_DIR)/reports/asap7/jauja_bc/base

.PHONY: all synth floorplan place cts route gds eco eco-vt check-floorplan check-place clock-report floorplan-size \
        cases clean-flow $(addprefix redo-,synth floorplan place cts route gds)

all: gds

$(BUILD_DIR):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: | $(BUILD_DIR)
	$(STAMPS) restore
	$(ORFS) synth
	$(STAMPS) record

floorplan: | $(BUILD_DIR)
	$(STAMPS) restore
	$(ORFS) floorplan
	$(STAMPS) record

# Through global placement and scan stitching, then the placement checks
place: | $(BUILD_DIR)
	$(STAMPS) restore
	$(ORFS) 3_3_place_gp
	$(STAMPS) record
	$(MAKE) --no-print-directory check-place check-floorplan

cts: place
	$(STAMPS) restore
	$(ORFS) cts
	$(STAMPS) record

route: cts
	$(STAMPS) restore
	$(ORFS) route
	$(STAMPS) record

gds: route
	$(STAMPS) restore
	$(ORFS) finish
	$(STAMPS) record

# Repair round on the routed database, finished as the flow variant eco
ECO_HOLD_MARGIN_PS ?= 3
eco: gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_RESULTS_DIR=$(BUILD_DIR)/results/asap7/jauja_bc/eco \
	  JBC_ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Threshold-voltage swaps on the routed database (scripts/eco_vt.tcl): LVT
# cells on the worst paths take their SLVT twins of the same footprint for
# the last picoseconds of setup, and cells with slack to spare go one step
# higher for leakage, RVT included, which the flow itself does not use. No
# wire moves and the router is not run; finished as the flow variant eco
# like the repair round, and every later step that reads its database
# loads the RVT twins too. It fails when the setup margin or any hold
# slack is missed.
ECO_SETUP_MARGIN_PS   ?= 3
ECO_LEAKAGE_MARGIN_PS ?= 10
ECO_VT                := LVT SLVT RVT
eco-vt:
	rm -rf $(BUILD_DIR)/results/asap7/jauja_bc/eco $(BUILD_DIR)/logs/asap7/jauja_bc/eco \
	  $(BUILD_DIR)/reports/asap7/jauja_bc/eco
	$(ORFS) ASAP7_USE_VT="$(ECO_VT)" run RUN_SCRIPT=$(PROJECT_DIR)/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=7_eco_vt \
	  ECO_RESULTS_DIR=$(BUILD_DIR)/results/asap7/jauja_bc/eco \
	  JBC_ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) JBC_ECO_LEAKAGE_MARGIN_PS=$(ECO_LEAKAGE_MARGIN_PS)
	$(ORFS) ASAP7_USE_VT="$(ECO_VT)" FLOW_VARIANT=eco do-6_report do-gds

# Restart from a stage whose scripts or settings changed
redo-synth:
	$(ORFS) clean_synth
	$(MAKE) --no-print-directory synth
redo-floorplan:
	$(ORFS) clean_floorplan
	$(MAKE) --no-print-directory floorplan
redo-place:
	$(ORFS) clean_place
	$(MAKE) --no-print-directory place
redo-cts:
	$(ORFS) clean_cts
	$(MAKE) --no-print-directory cts
redo-route:
	$(ORFS) clean_route
	$(MAKE) --no-print-directory route
redo-gds:
	$(ORFS) clean_finish
	$(MAKE) --no-print-directory gds

clean-flow:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Outline lines for flow/config.mk from the synthesized netlist
floorplan-size:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/floorplan_size.tcl RUN_LOG_NAME_STEM=floorplan_size

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-place:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place

# Insertion delays, port-register spread and clock-pin slews at SS, TT and
# FF (CLOCK_ODB, default the tree stage; CLOCK_SPEF for extracted wires)
clock-report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

# ------------------------------------------------------------------------------
# Test command and sign-off
# ------------------------------------------------------------------------------

.PHONY: test signoff signoff-steps own-checks

# Model tests, bench, coverage and mutants, the flow through placement with
# its checks, and the early sign-off run on the placed database
test:
	scripts/test_all.sh

# The project's own checks on the final database. Each runs even after an
# earlier one failed; the target names the failed ones and fails.
OWN_CHECKS := "$(PYTHON) scripts/fourstate_sim.py" "$(PYTHON) scripts/gating_share.py" \
              "$(PYTHON) scripts/vt_share.py" "$(PYTHON) scripts/history_latency.py" \
              "scripts/scan_shift_sim.sh" "$(PYTHON) scripts/power_ratio.py"
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "$$check"; $$check || failed="$$failed $${check##* }"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi

# From a clean build folder to GDS at 12 threads (pinned, so that the run
# repeats exactly), the metal-free repair round (eco-vt, the flow variant
# eco, which sign-off judges), then signoff-steps on that layout. The repair
# round with rerouting (make eco) is not part of it: its router stopped
# with DRT-1231 on run R1 (runs/r1_eco.rst) and did not converge on run R3
# (runs/r3_closure.rst, section 6). A failed flow stage or repair round
# stops the run, since nothing after it has a layout to judge.
ECO_ODB := $(BUILD_DIR)/results/asap7/jauja_bc/eco/6_final.odb
signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) --no-print-directory gds NUM_CORES=12
	$(MAKE) --no-print-directory eco-vt NUM_CORES=12
	$(MAKE) --no-print-directory signoff-steps

# The steps that judge and describe the final layout: the hand-off views,
# the full sign-off run, the project's own checks and the power reports.
# Every step runs, so that every figure is reported, even after an earlier
# one failed; the sign-off run counts as passed only with SIGNOFF PASS as
# its verdict (OPEN and PARTIAL exit 0). The target then names each failed
# step and fails, so that make exits non-zero.
SIGNOFF_TOML ?= signoff/jauja_bc.toml
SIGNOFF_LOG  ?= $(PROJECT_DIR)/build/signoff/jauja_bc.out
signoff-steps:
	@failed=""; \
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO_ODB) || failed="$$failed handoff"; \
	mkdir -p $(dir $(SIGNOFF_LOG)); \
	signoff run $(SIGNOFF_TOML) -j 8 --out build/signoff/jauja_bc >$(SIGNOFF_LOG) 2>&1; \
	status=$$?; cat $(SIGNOFF_LOG); \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -n 1); \
	case "$$status:$$verdict" in 0:"SIGNOFF PASS"*) ;; *) failed="$$failed signoff-run($$status:$${verdict:-no verdict})";; esac; \
	FLOW_VARIANT=eco $(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	FLOW_VARIANT=eco $(MAKE) --no-print-directory power-reports HANDOFF_ODB=$(ECO_ODB) || failed="$$failed power-reports"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Layout picture of the README (PNG, reduced to 640 pixels and 32 colours)
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(BUILD_DIR)/layout.png \
	  xvfb-run -a $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	convert $(BUILD_DIR)/layout.png -resize 640x -colors 32 PNG8:doc/figures/jauja_bc_layout.png

# ------------------------------------------------------------------------------
# Hand-off to chip integration
# ------------------------------------------------------------------------------

.PHONY: handoff power-reports

# Views of HANDOFF_ODB for the chip in HANDOFF_DIR: the GDS that sign-off
# reads, abstract LEF, netlist, SPEF, the SDC of both modes and a Liberty
# model per mode at SS and FF, each model read back and compared with the
# block, and every output's transition in the models at the constraints'
# load held to their output limit (scripts/output_transitions.py). A routed
# database without its own SPEF is extracted afresh. The four models are
# made side by side, two threads each.
HANDOFF_ODB    ?= $(RESULTS)/6_final.odb
HANDOFF_DIR    ?= $(PROJECT_DIR)/build/handoff
HANDOFF_STEM   := $(basename $(HANDOFF_ODB))
HANDOFF_SPEF   := $(wildcard $(HANDOFF_STEM).spef)
HANDOFF_MODELS := $(foreach mode,func shift,$(foreach corner,ss ff,jauja_bc_$(mode)_$(corner)))
HANDOFF_VIEWS  := jauja_bc.gds jauja_bc.lef jauja_bc.v jauja_bc.spef jauja_bc_func.sdc jauja_bc_shift.sdc \
                  $(addsuffix .lib,$(HANDOFF_MODELS))
HANDOFF_RUN    := $(MAKE) --no-print-directory -C $(HANDOFF_DIR) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(HANDOFF_DIR)/work NUM_CORES=2 \
                  ASAP7_USE_VT="$(ECO_VT)" DONT_USE_CELLS="$(DONT_USE)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) run

handoff:
	rm -rf $(HANDOFF_DIR)/check $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_SPEF=$(HANDOFF_SPEF)
	pids=""; for mode in func shift; do for corner in slow fast; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner >$(HANDOFF_DIR)/handoff_$${mode}_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h -E '^(FAIL|MODEL|REF)' $(HANDOFF_DIR)/handoff_*_*.out; exit $$failed
	for model in $(HANDOFF_MODELS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_$$model \
	    HANDOFF_MODEL=$$model || echo $$model >>$(HANDOFF_DIR)/check/failed; done
	$(PYTHON) scripts/output_transitions.py $(HANDOFF_DIR) || { mkdir -p $(HANDOFF_DIR)/check; echo output_transitions >>$(HANDOFF_DIR)/check/failed; }
	test -f $(HANDOFF_STEM).gds || { echo "FAIL  missing $(HANDOFF_STEM).gds"; exit 1; }
	cp $(HANDOFF_STEM).gds $(HANDOFF_DIR)/jauja_bc.gds
	cmp $(HANDOFF_STEM).gds $(HANDOFF_DIR)/jauja_bc.gds
	cmp $(HANDOFF_STEM).v $(HANDOFF_DIR)/jauja_bc.v
	test -z "$(HANDOFF_SPEF)" || cmp $(HANDOFF_SPEF) $(HANDOFF_DIR)/jauja_bc.spef
	for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "FAIL  missing $$view"; exit 1; }; done
	test ! -e $(HANDOFF_DIR)/check/failed || { echo "FAIL  model check of" $$(cat $(HANDOFF_DIR)/check/failed); exit 1; }

# Power of the idle, quarter and workload runs at the power check's corner,
# from scripts/power_ratio.py's runs on the same database (made if missing)
power-reports:
	$(PYTHON) scripts/power_reports.py $(HANDOFF_ODB) --out $(HANDOFF_DIR)
