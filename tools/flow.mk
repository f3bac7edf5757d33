-include tools/synth.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# TOOLS
PNR_CPUS ?= 7-14
PNR ?= taskset -c $(PNR_CPUS) laypnr
OPENROAD ?= openroad
PNR_FLAGS = -exit -no_splash -threads $(THREADS)

# FILES
LAYOUT ?= $(BUILD)/layout
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
# The layout is built against the 160 MHz grade's constraints and signs off at both grades
SDC ?= constraints/160/$(DESIGN).sdc
PICTURE_WIDTH ?= 1200

export DESIGN NETLIST SDC THREADS PDK_ROOT FLOW_HOME
export LAYOUT_DIR := $(LAYOUT)

# The stages from the clock tree on read this through apply_tool_settings. It stops the buffering against
# crosstalk, which no limit of the design asks for.
export LAYOUT_TOOL_SETTINGS := set_signoff_parts -noise_cures 0

# Revision B reads its own settings over the common ones
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
SETTINGS_FILES = flow/settings.tcl $(LAYOUT_SETTINGS)

# A stage's sum changes only with the content of its inputs, so a stage reruns only then
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LAYOUT)/logs
	@start=$$(date +%s); \
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl 2>&1 | tee $(LAYOUT)/logs/$(2).log; \
	status=$${PIPESTATUS[0]}; \
	echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(LAYOUT)/logs/times.txt; \
	exit $$status
endef

.PHONY: floorplan pdn place cts route repair final picture check-floorplan check-floorplan-selftest ci-flow FORCE

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/4_place.odb
cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb
repair: $(LAYOUT)/6_repair.odb
final: $(LAYOUT)/6_final.odb
picture: $(LAYOUT)/4_place.png

# FLOORPLAN
$(LAYOUT)/1_floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(NETLIST) $(SDC) $(SETTINGS_FILES) flow/floorplan.tcl)

$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.sum
	$(call run_stage,floorplan,1_floorplan)

# POWER GRID
$(LAYOUT)/2_pdn.sum: $(LAYOUT)/1_floorplan.odb FORCE
	$(call content_sum,$(LAYOUT)/1_floorplan.def $(SETTINGS_FILES) flow/pdn.tcl)

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/2_pdn.sum
	$(call run_stage,pdn,2_pdn)

# PLACEMENT
$(LAYOUT)/4_place.sum: $(LAYOUT)/2_pdn.odb FORCE
	$(call content_sum,$(LAYOUT)/2_pdn.def $(SDC) $(SETTINGS_FILES) flow/place.tcl flow/spares.tcl flow/control_trees.tcl)

$(LAYOUT)/4_place.odb: $(LAYOUT)/4_place.sum
	$(call run_stage,place,4_place)
	@sed -n '/GRT-0096/,/^Total /p' $(LAYOUT)/logs/4_place.log > $(LAYOUT)/reports/4_place_route.txt
	@grep -E 'GRT-(0018|9010|9011|9012|0115)' $(LAYOUT)/logs/4_place.log >> $(LAYOUT)/reports/4_place_route.txt || true
	@cat $(LAYOUT)/reports/4_place_route.txt

# CLOCK TREE
$(LAYOUT)/5_cts.sum: $(LAYOUT)/4_place.odb FORCE
	$(call content_sum,$(LAYOUT)/4_place.def $(SDC) $(SETTINGS_FILES) flow/cts.tcl flow/scan_order.tcl)

$(LAYOUT)/5_cts.odb: $(LAYOUT)/5_cts.sum
	$(call run_stage,cts,5_cts)

# ROUTING
$(LAYOUT)/6_route.sum: $(LAYOUT)/5_cts.odb FORCE
	$(call content_sum,$(LAYOUT)/5_cts.def $(SDC) $(SETTINGS_FILES) flow/route.tcl)

$(LAYOUT)/6_route.odb: $(LAYOUT)/6_route.sum
	$(call run_stage,route,6_route)

# REPAIR ON EXTRACTED PARASITICS
$(LAYOUT)/6_repair.sum: $(LAYOUT)/6_route.odb FORCE
	$(call content_sum,$(LAYOUT)/6_route.def $(SDC) $(SETTINGS_FILES) flow/repair.tcl flow/endpoint_classes.tcl)

$(LAYOUT)/6_repair.odb: $(LAYOUT)/6_repair.sum
	$(call run_stage,repair,6_repair)

# FINISHING
$(LAYOUT)/6_final.sum: $(LAYOUT)/6_repair.odb FORCE
	$(call content_sum,$(LAYOUT)/6_repair.def $(SDC) $(SETTINGS_FILES) flow/finish.tcl)

$(LAYOUT)/6_final.odb: $(LAYOUT)/6_final.sum
	$(call run_stage,finish,6_final)

# The stage writes these beside its database; the recipe makes make read
# their new dates, so the GDS, picture and views that follow them rebuild
$(LAYOUT)/6_final.def $(LAYOUT)/6_final.v $(LAYOUT)/6_final.spef: $(LAYOUT)/6_final.odb
	@test -f $@

# PICTURE
# The place and route tool draws no pictures, so OpenROAD draws the DEF
$(LAYOUT)/4_place.png: $(LAYOUT)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT)/4_place.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT)/logs/picture.log 2>&1

# FLOORPLAN CHECK
CHECK = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT)/4_place.odb
	CHECK_DEF=$(LAYOUT)/1_floorplan.def CHECK_STAGE=floorplan $(CHECK) 2>&1 | grep -v 'ODB-0' | tee $(LAYOUT)/logs/check_floorplan.log
	CHECK_DEF=$(LAYOUT)/4_place.def CHECK_STAGE=placed $(CHECK) 2>&1 | grep -v 'ODB-0' | tee -a $(LAYOUT)/logs/check_floorplan.log

SELFTEST = $(LAYOUT)/selftest

check-floorplan-selftest: $(LAYOUT)/4_place.odb
	@mkdir -p $(SELFTEST)
	awk '!done && /RM_IHPSG13_1P_256x64.*FIXED.* N ;/ { sub(/ N ;/, " FS ;"); done = 1 } { print }' \
	  $(LAYOUT)/4_place.def > $(SELFTEST)/flipped_macro.def
	awk '/^DIEAREA/ { east = $$7 } /^    - coef_data\[0\] / { pin = 1 } \
	  pin && /PLACED|FIXED/ { sub(/\( [0-9]+ /, "( " east " "); sub(/\) [NSEW] ;/, ") W ;"); pin = 0 } { print }' \
	  $(LAYOUT)/4_place.def > $(SELFTEST)/moved_pin.def
	@for case in flipped_macro:'upper MX' moved_pin:'pin coef_data\[0\]'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if CHECK_DEF=$(SELFTEST)/$$name.def CHECK_STAGE=placed $(CHECK) > $(SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: the check passed $$name.def"; exit 1; \
	  fi; \
	  if ! grep -q "MISS.*$$expected" $(SELFTEST)/$$name.log; then \
	    echo "selftest: the check failed $$name.def without naming it"; exit 1; \
	  fi; \
	  grep "MISS\|FAILED" $(SELFTEST)/$$name.log; \
	done
	@echo "selftest: the check failed both bad inputs as it should"

# CI
ci-flow: synth check-floorplan
