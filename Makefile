# Hornero-LPHY build

SIGNOFF ?= signoff
STA ?= sta
CONFIG := signoff/lphy.toml
PYTHON ?= python3
JOBS ?= 8
# SIGNOFF_ARGS=--record makes `make signoff` write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: rc-compare bench-quality mutant-proofs views-check layout-checks check-clock check-trunk check-layout check-scan check-gate scan-sim gate-xprop bumps picture picture-route all ci bench sim xprop model model-check vectors vectors-check units signoff signoff-early flow-check macro-window clean

all: ci

include flow/flow.mk

# Reference model and vectors
model-check:
	$(PYTHON) tests/model/test_datapath.py

vectors:
	$(PYTHON) model/gen_vectors.py --out tb/vectors

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

# Murphi model of the sideband protocol, outside CI
model:
	model/murphi/run.sh

# Unit tests of the RTL
units:
	tests/tx/run.sh
	tests/rx/run.sh
	tests/sideband/run.sh
	tests/train/run.sh
	tests/resets/run.sh

# Bench runs outside signoff, for debugging: make sim RUNS="+test=workload"
sim:
	tests/bench/run.sh $(RUNS)

# Four-state reset check (DR-3)
xprop:
	tests/xprop/run.sh

# Sign-off of the sources: lock, design, bench, coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS)

# Coverage and mutants of the bench alone
bench-quality:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out build/signoff/quality -j $(JOBS)

# Equivalence proofs of the surviving mutants, and the runs that must end in a counterexample
mutant-proofs:
	tests/mutants/equiv.sh 1 1-train 4 7 102 102-train
	tests/mutants/equiv.sh --counterexample 1-open 7-open 102-open 1-train-reach 102-train-reach 13-open tests/cases/equiv_response_ignored.proof

# Constraints and taps on the placed database
signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/10_place.odb --out build/signoff/early -j $(JOBS)

# Floorplan and scan targets on the placed database, and the bump map against the grid
flow-check: place
	$(OPENROAD) -no_init -no_splash -exit tests/flow/check_floorplan.tcl
	BUMPS_ODB=$(FLOW_BUILD)/6_pdn.odb BUMPS_OUT=$(FLOW_BUILD)/lphy.bumps.toml $(OPENROAD) -no_init -no_splash -exit flow/scripts/bumps.tcl
	diff signoff/lphy.bumps.toml $(FLOW_BUILD)/lphy.bumps.toml

# Run two commands side by side and fail if either fails
side_by_side = $(1) & first=$$!; $(2); second=$$?; wait $$first && [ $$second -eq 0 ]

# Scan shift through every chain of the placed netlist, beside its bad cases. The two
# simulation builds take two threads each, four together as before.
scan-sim: place
	SCAN_ODB=$(FLOW_BUILD)/10_place.odb tests/scan/run.sh prepare
	export SCAN_JOBS=2; $(call side_by_side,SCAN_NETLIST=build/scan/lphy_top.v SCAN_BUILD=build/scan/shift tests/scan/run.sh,tests/scan/bad_case.sh)

# Four-state reset check of the placed netlist (DR-3), beside its bad cases
gate-xprop: place
	GATE_ODB=$(FLOW_BUILD)/10_place.odb tests/gatesim/run.sh prepare
	$(call side_by_side,GATE_NETLIST=build/scan/gatesim/lphy_top.v GATE_BUILD=build/scan/gatesim/check tests/gatesim/run.sh,tests/gatesim/bad_case.sh)

# Regenerate the bump map from the power grid
bumps: $(FLOW_BUILD)/6_pdn.odb
	BUMPS_ODB=$(FLOW_BUILD)/6_pdn.odb BUMPS_OUT=signoff/lphy.bumps.toml $(OPENROAD) -no_init -no_splash -exit flow/scripts/bumps.tcl

# Everything CI runs. With make -j 2 the flow and its checks run beside the bench's sign-off,
# longest steps first. The steps after placement take the placed database as it is, so that
# their makes never rewrite the stage stamps at the same time.
CI_STEPS := place bench scan-sim signoff-early gate-xprop flow-check-bad flow-check model-check vectors-check xprop
CI_PLACED := signoff-early flow-check flow-check-bad scan-sim gate-xprop
CI_TIMES := build/ci
.PHONY: $(addprefix ci-,$(CI_STEPS))

ci: $(addprefix ci-,$(CI_STEPS))
	@echo "Step times"
	@cat $(addprefix $(CI_TIMES)/,$(addsuffix .time,$(CI_STEPS)))

$(addprefix ci-,$(CI_PLACED)): ci-place

# Run one step, label its lines and log its time
$(addprefix ci-,$(CI_STEPS)): SHELL := /bin/bash
$(addprefix ci-,$(CI_STEPS)): .SHELLFLAGS := -o pipefail -c
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@mkdir -p $(CI_TIMES)
	@echo "$*: started at $$(date +%T)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(if $(filter $*,$(CI_PLACED)),-o $(FLOW_BUILD)/10_place.odb) $* 2>&1 | sed -u 's/^/$*: /'; \
	status=$$?; \
	verdict=passed; [ $$status -eq 0 ] || verdict=FAILED; \
	printf '%-15s %5d s  %s  load %s\n' $* $$(( $$(date +%s) - start )) $$verdict "$$(cut -d ' ' -f 1-3 /proc/loadavg)" | tee $(CI_TIMES)/$*.time; \
	exit $$status

# Own checks on the finished layout: clock tree, trunk layers, layout targets,
# scan shift and the four-state reset check, each with its bad cases
FINAL_ODB := $(FLOW_BUILD)/15_finish.odb
layout-checks: check-clock check-trunk check-layout check-scan check-gate

check-clock: final
	CHECK_CLOCK_ODB=$(FINAL_ODB) CHECK_CLOCK_SPEF=$(FLOW_BUILD)/final_slow.spef $(OPENROAD) -no_init -no_splash -exit tests/clock/check_clock.tcl

check-trunk: final
	CHECK_TRUNK_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -no_splash -exit tests/clock/check_trunk.tcl
	tests/clock/bad_cases.sh

check-layout: final
	LAYOUT_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -no_splash -exit tests/layout/check_layout.tcl
	tests/layout/bad_cases.sh

check-scan: final
	SCAN_ODB=$(FINAL_ODB) SCAN_BUILD=build/scan-final tests/scan/run.sh
	SCAN_BUILD=build/scan-final tests/scan/bad_case.sh

check-gate: final
	GATE_ODB=$(FINAL_ODB) GATE_BUILD=build/gate-final tests/gatesim/run.sh
	GATE_BUILD=build/gate-final tests/gatesim/bad_case.sh

# Read back every view for chip integration, compare the model arcs with the block's
# own timing, and run the bad cases
views-check: views
	STA=$(STA) tests/views/check_views.sh
	STA=$(STA) tests/views/arcs.sh
	STA=$(STA) tests/views/bad_cases.sh

# Macro clock offsets and slacks at SS, TT and FF on a routed build, the window that
# they allow, and the script's bad cases: make macro-window MACRO_WINDOW_BUILD=<build>/lphy
MACRO_WINDOW_BUILD ?= $(FLOW_BUILD)
# Estimated wire parasitics against those extracted from the detailed route
rc-compare: route
	@mkdir -p $(FLOW_BUILD)/rc_compare
	RC_STAGE=estimate RC_OUT=$(FLOW_BUILD)/rc_compare $(OPENROAD) -no_init -no_splash -exit flow/calibration/rc_compare.tcl > $(FLOW_LOGS)/rc_compare_estimate.log 2>&1
	RC_STAGE=route RC_OUT=$(FLOW_BUILD)/rc_compare $(OPENROAD) -no_init -no_splash -exit flow/calibration/rc_compare.tcl > $(FLOW_LOGS)/rc_compare_route.log 2>&1
	$(PYTHON) flow/calibration/rc_compare.py --placement $(FLOW_BUILD)/rc_compare/placement.spef \
	  --global-route $(FLOW_BUILD)/rc_compare/global_route.spef --extracted $(FLOW_BUILD)/13_detail_route.spef \
	  --def $(FLOW_BUILD)/rc_compare/route.def --layer-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl,flow/calibration/layer_rc.tcl \
	  | tee $(FLOW_BUILD)/rc_compare.txt

macro-window:
	MACRO_WINDOW_BUILD=$(MACRO_WINDOW_BUILD) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) tests/clock/macro_window.sh
	MACRO_WINDOW_BUILD=$(MACRO_WINDOW_BUILD) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) tests/clock/macro_window_bad.sh

# Full sign-off from a clean checkout: the layout, the own checks and every signoff check.
# The own checks run to the end with -k and a failure among them fails the target only
# after the signoff run, so that one pass reports every miss.
signoff: final views
	@status=0; \
	$(MAKE) -k layout-checks || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf build/lphy build/tb build/signoff build/views build/views-check build/views-bad build/views-arcs

# Layout pictures for the README, reduced from the ones the placement and finish stages write
picture: $(FLOW_BUILD)/10_place.odb
	convert $(FLOW_BUILD)/place.png -resize 640x -colors 64 runs/lphy_place.png

picture-route: $(FLOW_BUILD)/final.gds
	convert $(FLOW_BUILD)/final.png -resize 640x -colors 64 runs/lphy_route.png
