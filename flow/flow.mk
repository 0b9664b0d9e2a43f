# Physical flow for lphy, synthesis through placement

FLOW_BUILD ?= build/lphy
export FLOW_BUILD
FLOW_LOGS := $(FLOW_BUILD)/logs
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL, package first; STUB_DIR supplies stand-ins for units not yet in rtl/
RTL_FILES := rtl/lphy_pkg.sv $(filter-out rtl/lphy_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifneq ($(STUB_DIR),)
RTL_FILES += $(filter-out $(addprefix $(STUB_DIR)/,$(notdir $(RTL_FILES))),$(sort $(wildcard $(STUB_DIR)/*.sv)))
endif
export RTL_FILES

FLOW_SETTINGS := flow/settings.tcl flow/scripts/load.tcl
FLOW_TIMING := flow/sdc/lphy_func.sdc flow/scripts/read_sdc.tcl flow/calibration/layer_rc.tcl flow/scripts/check_constraints.tcl
FLOW_CORNERS := $(FLOW_SETTINGS) flow/route_settings.tcl flow/scripts/corners.tcl

.PHONY: synth floorplan global_place place cts global_route route final views flow-check-bad FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/7_scan_swap.odb
global_place: $(FLOW_BUILD)/8_global_place.odb
place: $(FLOW_BUILD)/10_place.odb
cts: $(FLOW_BUILD)/11_cts.odb
global_route: $(FLOW_BUILD)/12_global_route.odb
route: $(FLOW_BUILD)/13_detail_route.odb
final: $(FLOW_BUILD)/final.gds

# Stage inputs
$(FLOW_BUILD)/1_synth_netlist.stamp: $(RTL_FILES) flow/settings.tcl flow/scripts/synth.tcl
$(FLOW_BUILD)/1_synth.stamp: $(FLOW_BUILD)/1_synth.v $(FLOW_SETTINGS) $(FLOW_TIMING) flow/scripts/synth_odb.tcl
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.odb $(FLOW_SETTINGS) flow/scripts/floorplan.tcl
$(FLOW_BUILD)/3_pins.stamp: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETTINGS) flow/scripts/pins.tcl
$(FLOW_BUILD)/4_macros.stamp: $(FLOW_BUILD)/3_pins.odb $(FLOW_SETTINGS) flow/scripts/macros.tcl
$(FLOW_BUILD)/5_taps.stamp: $(FLOW_BUILD)/4_macros.odb $(FLOW_SETTINGS) flow/scripts/taps.tcl
$(FLOW_BUILD)/6_pdn.stamp: $(FLOW_BUILD)/5_taps.odb $(FLOW_SETTINGS) flow/scripts/pdn.tcl
$(FLOW_BUILD)/7_scan_swap.stamp: $(FLOW_BUILD)/6_pdn.odb $(FLOW_SETTINGS) flow/scripts/scan_swap.tcl
$(FLOW_BUILD)/8_global_place.stamp: $(FLOW_BUILD)/7_scan_swap.odb $(FLOW_SETTINGS) $(FLOW_TIMING) flow/scripts/global_place.tcl
$(FLOW_BUILD)/9_scan_stitch.stamp: $(FLOW_BUILD)/8_global_place.odb $(FLOW_SETTINGS) $(FLOW_TIMING) flow/scripts/scan_stitch.tcl
$(FLOW_BUILD)/10_place.stamp: $(FLOW_BUILD)/9_scan_stitch.odb $(FLOW_SETTINGS) $(FLOW_TIMING) flow/scripts/place.tcl
$(FLOW_BUILD)/11_cts.stamp: $(FLOW_BUILD)/10_place.odb $(FLOW_CORNERS) $(FLOW_TIMING) $(wildcard flow/scripts/cts*.tcl)
$(FLOW_BUILD)/12_global_route.stamp: $(FLOW_BUILD)/11_cts.odb $(FLOW_CORNERS) $(FLOW_TIMING) $(wildcard flow/scripts/global_route*.tcl) flow/scripts/clock_guard.tcl
$(FLOW_BUILD)/13_detail_route.stamp: $(FLOW_BUILD)/12_global_route.odb $(FLOW_CORNERS) $(FLOW_TIMING) $(wildcard flow/scripts/detail_route*.tcl)
$(FLOW_BUILD)/14_eco.stamp: $(FLOW_BUILD)/13_detail_route.odb $(FLOW_CORNERS) $(FLOW_TIMING) $(wildcard flow/scripts/eco*.tcl) flow/scripts/clock_guard.tcl
$(FLOW_BUILD)/15_finish.stamp: $(FLOW_BUILD)/14_eco.odb $(FLOW_CORNERS) $(FLOW_TIMING) $(wildcard flow/scripts/finish*.tcl)

# Hash the inputs; the stamp is rewritten, and the stage redone, only when the hash changes
$(FLOW_BUILD)/%.stamp: FORCE
	@mkdir -p $(FLOW_LOGS)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Synthesize
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth_netlist.stamp
	@echo "Running 1_synth"
	@$(YOSYS) -c flow/scripts/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	@grep "^Synthesized" $(FLOW_LOGS)/1_synth.log

# Link the netlist and check its constraints
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/1_synth.stamp
	@echo "Running 1_synth_odb"
	@$(OPENROAD) -no_init -no_splash -exit flow/scripts/synth_odb.tcl > $(FLOW_LOGS)/1_synth_odb.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth_odb.log; exit 1)
	@grep -h "^Constraints" $(FLOW_LOGS)/1_synth_odb.log

# Run one OpenROAD stage script, named after the stage without its number
$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.stamp
	@echo "Running $*"
	@$(OPENROAD) -no_init -no_splash -exit flow/scripts/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl > $(FLOW_LOGS)/$*.log 2>&1 || (tail -20 $(FLOW_LOGS)/$*.log; exit 1)
	@grep -h "^[A-Z][a-z].*[0-9]" $(FLOW_LOGS)/$*.log | grep -v "^\[\|:  " | tail -20 || true

# Stream the finished layout with the platform's layer map
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/15_finish.odb flow/route_settings.tcl $(wildcard flow/scripts/gds*)
	@echo "Running gds"
	@$(PYTHON_EXE) flow/scripts/gds.py > $(FLOW_LOGS)/gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/gds.log; exit 1)

# Views for chip integration, each corner's timing models in sessions of their own
VIEWS_DIR ?= build/views
export VIEWS_DIR
VIEW_FILES := lphy.gds lphy.v lphy.lef lphy_slow.spef lphy_fast.spef lphy_func.sdc lphy_shift.sdc \
  lphy_slow.lib lphy_slow_early.lib lphy_fast.lib lphy_fast_early.lib
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Keep the views from being taken as intermediate files under .SECONDARY. While they
# are missing, make would otherwise remake the whole flow from synthesis.
.NOTINTERMEDIATE: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

$(VIEWS_DIR)/lphy.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/lphy.v: $(FLOW_BUILD)/15_finish.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final.v $@

$(VIEWS_DIR)/lphy.lef: $(FLOW_BUILD)/15_finish.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final.lef $@

$(VIEWS_DIR)/lphy_%.spef: $(FLOW_BUILD)/15_finish.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final_$*.spef $@

$(VIEWS_DIR)/lphy_%.sdc: $(FLOW_BUILD)/15_finish.odb flow/sdc/lphy_%.sdc flow/scripts/read_sdc.tcl flow/scripts/views_constraints.tcl
	@echo "Writing the $* constraints"
	@VIEW_MODE=$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/views_constraints.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*.log; exit 1)

# Write the late model of a corner, then the early one from it
$(VIEWS_DIR)/lphy_%.lib $(VIEWS_DIR)/lphy_%_early.lib: $(FLOW_BUILD)/15_finish.odb flow/sdc/lphy_func.sdc flow/scripts/read_sdc.tcl flow/scripts/views_delays.tcl flow/scripts/views_derate.py flow/scripts/views_model.tcl flow/scripts/views_early.tcl
	@echo "Writing the $* timing models"
	@VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/views_delays.tcl > $(FLOW_LOGS)/views_$*_delays.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*_delays.log; exit 1)
	@$(PYTHON) flow/scripts/views_derate.py $*
	@VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/views_model.tcl > $(FLOW_LOGS)/views_$*_model.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*_model.log; exit 1)
	@VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/views_early.tcl > $(FLOW_LOGS)/views_$*_early.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*_early.log; exit 1)
	@grep -h "^Rebuilding\|^Wrote" $(FLOW_LOGS)/views_$*_model.log $(FLOW_LOGS)/views_$*_early.log

# Show that the flow's checks fail on bad constraints and a bad floorplan
flow-check-bad: $(FLOW_BUILD)/10_place.odb
	OPENROAD=$(OPENROAD) tests/flow/bad_cases.sh

# Keep every checkpoint
.SECONDARY:
