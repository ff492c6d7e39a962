# Physical stages, included by the top Makefile

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/evb_slice.synth.v
PNR_SDC ?= constraints/func.sdc
NUM_THREADS ?= 12
PNR_QUICK ?= 0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

PNR_SCRIPTS := flow/pnr
PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) FLOW_DIR=$(PNR_SCRIPTS) PNR_DIR=$(PNR_DIR) \
	PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_QUICK=$(PNR_QUICK)

.PHONY: floorplan place place_estimate cts test_hold grt route eco_test eco eco_route eco_vt eco_vt_test eco_fix_test eco_fix eco_fix_route \
	finish check-floorplan \
	pnr-clean FORCE

floorplan: $(PNR_DIR)/pdn.odb
# A quick placement (PNR_QUICK=1) leaves out the congestion estimate, whose global route takes about 20 minutes
place: $(PNR_DIR)/place.odb $(PNR_DIR)/place.png $(if $(filter 1,$(PNR_QUICK)),,place_estimate)
place_estimate: $(PNR_DIR)/place_congestion.png
cts: $(PNR_DIR)/cts.odb
test_hold: $(PNR_DIR)/test_hold.odb
grt: $(PNR_DIR)/grt.odb $(PNR_DIR)/grt_congestion.png
route: $(PNR_DIR)/route.odb
eco_test: $(PNR_DIR)/eco_test.odb
eco: $(PNR_DIR)/eco.odb
eco_route: $(PNR_DIR)/eco_route.odb
eco_vt: $(PNR_DIR)/eco_vt.odb
eco_vt_test: $(PNR_DIR)/eco_vt_test.odb
eco_fix_test: $(PNR_DIR)/eco_fix_test.odb
eco_fix: $(PNR_DIR)/eco_fix.odb
eco_fix_route: $(PNR_DIR)/eco_fix_route.odb
finish: $(PNR_DIR)/evb_slice.gds $(PNR_DIR)/final.png place_estimate

# Stage inputs by content
# Each stage's .inputs file holds a hash of what the stage reads, and is rewritten only when that hash
# changes, so a stage reruns when its inputs change and not when they are merely touched.
define pnr_inputs
$(PNR_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(PNR_DIR)
	@cat $(2) | sha256sum > $$@.new
	@echo "$(PNR_ENV)" | sha256sum >> $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

PNR_COMMON := $(PNR_SCRIPTS)/setup.tcl $(PNR_SDC)
$(eval $(call pnr_inputs,floorplan,$(PNR_COMMON) $(PNR_SCRIPTS)/floorplan.tcl $(PNR_NETLIST)))
$(eval $(call pnr_inputs,scan,$(PNR_COMMON) $(PNR_SCRIPTS)/scan.tcl $(PNR_DIR)/floorplan.odb))
$(eval $(call pnr_inputs,pdn,$(PNR_COMMON) $(PNR_SCRIPTS)/pdn.tcl $(PNR_DIR)/scan.odb))
$(eval $(call pnr_inputs,place,$(PNR_COMMON) $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/chains.tcl $(PNR_DIR)/pdn.odb))
$(eval $(call pnr_inputs,place_estimate,$(PNR_COMMON) $(PNR_SCRIPTS)/place_estimate.tcl $(PNR_DIR)/place.odb))
$(eval $(call pnr_inputs,cts,$(PNR_COMMON) $(PNR_SCRIPTS)/cts.tcl $(PNR_DIR)/place.odb))
$(eval $(call pnr_inputs,test_hold,$(PNR_COMMON) $(PNR_SCRIPTS)/test_hold.tcl constraints/shift.sdc $(PNR_DIR)/cts.odb))
$(eval $(call pnr_inputs,grt,$(PNR_COMMON) $(PNR_SCRIPTS)/grt.tcl $(PNR_DIR)/test_hold.odb))
$(eval $(call pnr_inputs,route,$(PNR_COMMON) $(PNR_SCRIPTS)/route.tcl $(PNR_DIR)/grt.odb))
ECO_COMMON := $(PNR_COMMON) $(PNR_SCRIPTS)/eco_common.tcl
$(eval $(call pnr_inputs,eco_test,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_test.tcl constraints/shift.sdc $(PNR_DIR)/route.odb))
$(eval $(call pnr_inputs,eco,$(ECO_COMMON) $(PNR_SCRIPTS)/eco.tcl $(PNR_DIR)/eco_test.odb))
$(eval $(call pnr_inputs,eco_route,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_route.tcl $(PNR_DIR)/eco.odb))
$(eval $(call pnr_inputs,eco_vt,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_vt.tcl $(PNR_DIR)/eco_route.odb \
	$(PNR_DIR)/eco_routed.spef))
$(eval $(call pnr_inputs,eco_vt_test,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_vt_test.tcl constraints/shift.sdc \
	$(PNR_DIR)/eco_vt.odb $(PNR_DIR)/eco_vt_swaps.txt))
$(eval $(call pnr_inputs,eco_fix_test,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_fix_test.tcl constraints/shift.sdc \
	$(PNR_DIR)/eco_vt_test.odb $(PNR_DIR)/eco_routed.spef))
$(eval $(call pnr_inputs,eco_fix,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_fix.tcl $(PNR_DIR)/eco_fix_test.odb \
	$(PNR_DIR)/eco_routed.spef))
$(eval $(call pnr_inputs,eco_fix_route,$(ECO_COMMON) $(PNR_SCRIPTS)/eco_fix_route.tcl $(PNR_DIR)/eco_fix.odb))
$(eval $(call pnr_inputs,final,$(PNR_COMMON) $(PNR_SCRIPTS)/finish.tcl $(PNR_DIR)/eco_fix_route.odb))

# Run one stage
# The log keeps the whole run, and its tail is shown when the stage fails.
define pnr_stage
	@echo "pnr: $(1)"
	@$(PNR_ENV) openroad -no_splash -exit $(PNR_SCRIPTS)/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -q "^\[ERROR" $(PNR_DIR)/$(1).log && { grep "^\[ERROR" $(PNR_DIR)/$(1).log; exit 1; } || true
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call pnr_stage,floorplan)

$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.inputs
	$(call pnr_stage,scan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs
	$(call pnr_stage,pdn)

$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/place.inputs
	$(call pnr_stage,place)

$(PNR_DIR)/place_segments.txt: $(PNR_DIR)/place_estimate.inputs
	$(call pnr_stage,place_estimate)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	$(call pnr_stage,cts)

$(PNR_DIR)/test_hold.odb: $(PNR_DIR)/test_hold.inputs
	$(call pnr_stage,test_hold)

$(PNR_DIR)/grt.odb $(PNR_DIR)/grt_segments.txt &: $(PNR_DIR)/grt.inputs
	$(call pnr_stage,grt)

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.inputs
	$(call pnr_stage,route)

$(PNR_DIR)/eco_test.odb: $(PNR_DIR)/eco_test.inputs
	$(call pnr_stage,eco_test)

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.inputs
	$(call pnr_stage,eco)

# The ECO reroutes a net that the router finds no pin access to, so an error that it mended stays in its log
$(PNR_DIR)/eco_route.odb: $(PNR_DIR)/eco_route.inputs
	@echo "pnr: eco_route"
	@$(PNR_ENV) openroad -no_splash -exit $(PNR_SCRIPTS)/eco_route.tcl > $(PNR_DIR)/eco_route.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/eco_route.log; exit 1; }
	@grep "^\[ERROR" $(PNR_DIR)/eco_route.log | grep -v "DRT-1231" && exit 1 || true

$(PNR_DIR)/eco_routed.spef: $(PNR_DIR)/eco_route.odb

$(PNR_DIR)/eco_vt.odb $(PNR_DIR)/eco_vt_swaps.txt &: $(PNR_DIR)/eco_vt.inputs
	$(call pnr_stage,eco_vt)

$(PNR_DIR)/eco_vt_test.odb: $(PNR_DIR)/eco_vt_test.inputs
	$(call pnr_stage,eco_vt_test)

$(PNR_DIR)/eco_fix_test.odb: $(PNR_DIR)/eco_fix_test.inputs
	$(call pnr_stage,eco_fix_test)

$(PNR_DIR)/eco_fix.odb: $(PNR_DIR)/eco_fix.inputs
	$(call pnr_stage,eco_fix)

# The router reroutes a net that it finds no pin access to, so an error that it mended stays in the log
$(PNR_DIR)/eco_fix_route.odb: $(PNR_DIR)/eco_fix_route.inputs
	@echo "pnr: eco_fix_route"
	@$(PNR_ENV) openroad -no_splash -exit $(PNR_SCRIPTS)/eco_fix_route.tcl > $(PNR_DIR)/eco_fix_route.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/eco_fix_route.log; exit 1; }
	@grep "^\[ERROR" $(PNR_DIR)/eco_fix_route.log | grep -v "DRT-1231" && exit 1 || true

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/evb_slice.final.v &: $(PNR_DIR)/final.inputs
	$(call pnr_stage,finish)

# Stream the GDS and draw the pictures
$(PNR_DIR)/evb_slice.gds: $(PNR_DIR)/final.def $(PNR_SCRIPTS)/stream_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) $(PNR_SCRIPTS)/stream_gds.py $< $@

$(PNR_DIR)/%_congestion.png: $(PNR_DIR)/%_segments.txt $(PNR_DIR)/place.def $(PNR_SCRIPTS)/congestion_image.py
	$(PYTHON_EXE) $(PNR_SCRIPTS)/congestion_image.py $< $(PNR_DIR)/place.def $@

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def $(PNR_SCRIPTS)/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) $(PNR_SCRIPTS)/layout_image.py $< $@

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/place.def $(PNR_DIR)/scan_chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/check_floorplan.py --def $(PNR_DIR)/place.def \
		--chains $(PNR_DIR)/scan_chains.txt --scripts $(PNR_SCRIPTS)

pnr-clean:
	rm -rf $(PNR_DIR)
