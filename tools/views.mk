.PHONY: idle-power idle-power-selftest clock-power views eco-views hand-off views-selftest

# IDLE POWER
POWER_DIR ?= build/power$(GRADE_SUFFIX)
POWER_SPEF ?= $(LAYOUT)/6_final.spef
POWER_THREADS ?= 3
POWER_OPENROAD = THREADS=$(POWER_THREADS) timeout 1800 $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS)
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS = $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
# A metal revision that changes function runs its own patched copy of the package and bench, with its macro
POWER_SOURCE ?= .
POWER_DEFINES ?=
POWER_BENCH = $(addprefix $(POWER_SOURCE)/,tb/kvlc_model.sv tb/kvlc_stimulus.sv tb/kvlc_tb.sv)
POWER_LOG = $(POWER_DIR)/workload.log

# The workload runs on the routed netlist in poppy, with the kit's cell and SRAM models and no timing, and
# dumps every net. The dump is about 0.8 GB, so it is removed once the two windows are cut from it.
$(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd &: $(LAYOUT)/6_final.v $(POWER_SOURCE)/rtl/kvlc_pkg.sv $(POWER_BENCH) scripts/vcd_window.awk
	@mkdir -p $(POWER_DIR)
	poppy sim -DFUNCTIONAL $(POWER_DEFINES) $(POWER_MODELS) $(POWER_SOURCE)/rtl/kvlc_pkg.sv $(LAYOUT)/6_final.v $(POWER_BENCH) \
	  --top kvlc_tb -nospecify --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	  -vcd $(POWER_DIR)/workload.vcd +test=workload +period_ns=$(GRADE_PERIOD) > $(POWER_LOG) 2>&1 || { tail -n 20 $(POWER_LOG); exit 1; }
	@tail -n 1 $(POWER_LOG) | grep -qx 'BENCH PASS' || { tail -n 20 $(POWER_LOG); exit 1; }
	grep '^FIGURE' $(POWER_LOG)
	awk -f scripts/vcd_window.awk -v windows="load idle" -v out=$(POWER_DIR) $(POWER_LOG) $(POWER_DIR)/workload.vcd
	rm $(POWER_DIR)/workload.vcd

# $(1) log, $(2) load window, $(3) idle window, $(4) parasitics, $(5) scope of the design in the dump
define idle_power
	POWER_DEF=$(LAYOUT)/6_final.def POWER_SDC=$(MODE_SDC_DIR)/func.sdc POWER_SPEF=$(4) POWER_LOG=$(POWER_LOG) \
	  LOAD_VCD=$(2) IDLE_VCD=$(3) VCD_SCOPE=$(or $(5),kvlc_tb/dut) $(POWER_OPENROAD) scripts/idle_power.tcl > $(1) 2>&1
endef

idle-power: $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(LAYOUT)/6_final.def
	$(call idle_power,$(POWER_DIR)/idle_power.log,$(POWER_DIR)/load.vcd,$(POWER_DIR)/idle.vcd,$(POWER_SPEF)) \
	  || { grep -v 'ODB-0' $(POWER_DIR)/idle_power.log | tail -n 20; exit 1; }
	@sed -n '/^IDLE POWER/,$$p' $(POWER_DIR)/idle_power.log

# CLOCK POWER
# A report, not a check: the standard-cell power of each part of the clock network in both windows, and the
# registers that take clock edges in the idle window
clock-power: $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(LAYOUT)/6_final.def
	POWER_DEF=$(LAYOUT)/6_final.def POWER_SDC=$(MODE_SDC_DIR)/func.sdc POWER_SPEF=$(POWER_SPEF) POWER_LOG=$(POWER_LOG) \
	  LOAD_VCD=$(POWER_DIR)/load.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd VCD_SCOPE=kvlc_tb/dut \
	  CLOCK_POWER_REPORT=$(POWER_DIR)/clock_power.rpt $(POWER_OPENROAD) scripts/clock_power.tcl \
	  > $(POWER_DIR)/clock_power.log 2>&1 || { grep -v 'ODB-0' $(POWER_DIR)/clock_power.log | tail -n 20; exit 1; }
	@cat $(POWER_DIR)/clock_power.rpt

# Each case must fail with its line: the load window given as the idle one (a ratio of 100%), parasitics
# of a single net, and a dump read under a scope that matches no pin.
POWER_SELFTEST = $(POWER_DIR)/selftest

# $(1) case, $(2) expected line
define power_case_failed
	@if [ "$$(cat $(POWER_SELFTEST)/$(1).status)" = 0 ]; then echo "selftest $(1): the check passed"; exit 1; fi
	@grep -q -e '$(2)' $(POWER_SELFTEST)/$(1).log || \
	  { echo "selftest $(1): no '$(2)'"; tail -n 5 $(POWER_SELFTEST)/$(1).log; exit 1; }
	@echo "selftest $(1): failed as expected"; grep -e '$(2)' $(POWER_SELFTEST)/$(1).log
endef

idle-power-selftest: $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(LAYOUT)/6_final.def
	@mkdir -p $(POWER_SELFTEST)
	$(call idle_power,$(POWER_SELFTEST)/busy_idle.log,$(POWER_DIR)/load.vcd,$(POWER_DIR)/load.vcd,$(POWER_SPEF)); \
	  echo $$? > $(POWER_SELFTEST)/busy_idle.status
	$(call power_case_failed,busy_idle,^FAIL idle power .* is 100.0% of full load)
	awk '/^\*D_NET/ { nets++ } { print } nets == 1 && /^\*END/ { exit }' $(POWER_SPEF) > $(POWER_SELFTEST)/one_net.spef
	$(call idle_power,$(POWER_SELFTEST)/one_net.log,$(POWER_DIR)/load.vcd,$(POWER_DIR)/idle.vcd,$(POWER_SELFTEST)/one_net.spef); \
	  echo $$? > $(POWER_SELFTEST)/one_net.status
	$(call power_case_failed,one_net,drivers with loads have no parasitics)
	$(call idle_power,$(POWER_SELFTEST)/wrong_scope.log,$(POWER_DIR)/load.vcd,$(POWER_DIR)/idle.vcd,$(POWER_SPEF),kvlc_tb/missing); \
	  echo $$? > $(POWER_SELFTEST)/wrong_scope.status
	$(call power_case_failed,wrong_scope,pins take an activity)
	@echo "selftest: the idle power check failed every bad input"

# HAND-OFF VIEWS
# Each revision's views come from its own layout, constraints and sign-off parasitics. `make views` writes
# the base's, `make eco-views` the ECO's and `make hand-off` both. A revision's views need its sign-off run
# first, since the SPEF files are that run's extraction.
VIEWS ?= $(BUILD)/views
VIEWS_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO_VIEWS_LAYOUT ?= $(BUILD)/eco
ECO_VIEWS ?= $(BUILD)/eco/views
ECO_VIEWS_CONSTRAINTS ?= constraints/eco
ECO_VIEWS_PARASITICS ?= build/signoff/$(DESIGN)_eco/parasitics
METAL_VIEWS_PARASITICS ?= build/signoff/$(DESIGN)_metal/parasitics
ECO_METAL_VIEWS_PARASITICS ?= build/signoff/$(DESIGN)_eco_metal/parasitics
VIEWS_THREADS ?= 3
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_PNR = THREADS=$(VIEWS_THREADS) $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) flow/views.tcl
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pin_order.txt $(VIEW_CORNERS:%=$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(DESIGN)_%.spef) $(VIEW_MODES:%=$(DESIGN)_%.sdc) $(VIEW_MODES:%=$(DESIGN)_%_160.sdc) \
  $(DESIGN)_spares.rpt
VIEW_CHECK = VIEW_DESIGN=$(DESIGN) VIEW_FILES="$(VIEW_FILES)" tclsh scripts/check_views.tcl
PIN_CHECK = VIEW_DESIGN=$(DESIGN) tclsh scripts/check_pins.tcl
VIEW_SOURCED = $(wildcard constraints/*.sdc constraints/*.tcl constraints/160/*.sdc constraints/eco/*.sdc constraints/eco/160/*.sdc) \
  scripts/expand_sdc.tcl

# The ECO's constraint files set its budgets and source the base's, which source constraints/common.tcl.
# Every such source line is written out in the SDC views, and the Liberty views are timed without
# set_driving_cell, which the model would otherwise add to every arc.
# $(1) revision, $(2) layout folder, $(3) views folder, $(4) constraint folder, $(5) parasitics folder, $(6) spares
# that a metal revision takes
define revision_views
$(3)/$(DESIGN).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(DESIGN).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The spare report of the layout, which make signoff writes beside it
$(3)/$(DESIGN)_spares.rpt: $(2)/6_final.def
	@mkdir -p $$(@D)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(2)/6_final.def SPARES_BUILD=$(2)/spares \
	  SPARES_REPORT=$(2)/spares/spares.rpt SPARES_USED='$(6)'
	cp $(2)/spares/spares.rpt $$@

$(3)/$(DESIGN)_%.spef: $(5)/%.spef $(2)/6_final.def
	@mkdir -p $$(@D)
	@test $$< -nt $(2)/6_final.def || { echo "views: $$< is older than the layout"; exit 1; }
	cp $$< $$@

$(3)/$(DESIGN)_%.sdc: $(4)/%.sdc $(VIEW_SOURCED)
	@mkdir -p $$(@D)
	tclsh scripts/expand_sdc.tcl $$< > $$@
	@! grep -q '^ *source constraints/' $$@

# The 160 MHz grade's mode constraints stand in a folder below each revision's
$(3)/$(DESIGN)_%_160.sdc: $(4)/160/%.sdc $(VIEW_SOURCED)
	@mkdir -p $$(@D)
	tclsh scripts/expand_sdc.tcl $$< > $$@
	@! grep -q '^ *source constraints/' $$@

$(3)/work/func_no_driver.sdc: $(4)/func.sdc $(VIEW_SOURCED)
	@mkdir -p $$(@D)
	tclsh scripts/expand_sdc.tcl $$< '^ *set_driving_cell' > $$@
	@! grep -q '^ *set_driving_cell\|^ *source constraints/' $$@

$(3)/$(DESIGN).lef: $(2)/6_final.odb flow/views.tcl
	@mkdir -p $(3)/logs
	VIEW=lef LAYOUT_DIR=$(2) VIEWS_DIR=$(3) $(VIEW_PNR) > $(3)/logs/lef.log 2>&1 || { tail -n 20 $(3)/logs/lef.log; exit 1; }

$(3)/$(DESIGN)_pin_order.txt: $(2)/6_final.odb flow/views.tcl
	@mkdir -p $(3)/logs
	VIEW=pins LAYOUT_DIR=$(2) VIEWS_DIR=$(3) $(VIEW_PNR) > $(3)/logs/pins.log 2>&1 || { tail -n 20 $(3)/logs/pins.log; exit 1; }

$(3)/$(DESIGN)_%.lib: $(2)/6_final.odb $(3)/$(DESIGN)_%.spef $(3)/work/func_no_driver.sdc flow/views.tcl
	@mkdir -p $(3)/logs
	VIEW=$$* VIEW_SPEF=$(3)/$(DESIGN)_$$*.spef VIEW_SDC=$(3)/work/func_no_driver.sdc LAYOUT_DIR=$(2) VIEWS_DIR=$(3) \
	  $(VIEW_PNR) > $(3)/logs/$$*.log 2>&1 || { tail -n 20 $(3)/logs/$$*.log; exit 1; }

$(1)-views: $(VIEW_FILES:%=$(3)/%) $(2)/6_final.def scripts/check_views.tcl scripts/check_pins.tcl
	VIEWS_DIR=$(3) VIEW_NETLIST=$(2)/6_final.v $(VIEW_CHECK)
	$(PIN_CHECK) $(2)/6_final.def $(3)/$(DESIGN).lef $(3)/$(DESIGN)_pin_order.txt
endef

$(eval $(call revision_views,base,$(LAYOUT),$(VIEWS),constraints,$(VIEWS_PARASITICS)))
$(eval $(call revision_views,eco,$(ECO_VIEWS_LAYOUT),$(ECO_VIEWS),$(ECO_VIEWS_CONSTRAINTS),$(ECO_VIEWS_PARASITICS)))
$(eval $(call revision_views,metal,$(BUILD)/metal,$(BUILD)/metal/views,constraints,$(METAL_VIEWS_PARASITICS),$$(METAL_USED_SPARES)))
$(eval $(call revision_views,eco-metal,$(BUILD)/eco_metal,$(BUILD)/eco_metal/views,$(ECO_VIEWS_CONSTRAINTS),$(ECO_METAL_VIEWS_PARASITICS),$$(METAL_USED_SPARES)))

.PHONY: base-views

views: base-views

hand-off: base-views eco-views metal-views eco-metal-views

# A view folder with the GDS missing, an empty SPEF, and one port taken out of the LEF and of the slow timing
# model must fail the view check, which must name all four faults. A pin-order file with two coefficient pins
# swapped and the scan input of chain 3 left out, and a LEF with m_axis_tlast moved 5 um along its edge, must
# fail the pin check, which must name the three faults.
VIEWS_SELFTEST = $(VIEWS)/selftest
VIEWS_FAULTS = '^FAIL $(DESIGN).gds is missing' '^FAIL $(DESIGN)_typ_1p20V_25C.spef is empty' \
  '^FAIL $(DESIGN).lef has no pin coef_data\[5\]' '^FAIL $(DESIGN)_slow_1p08V_125C.lib has no pin coef_data\[5\]'
PIN_FAULTS = '^FAIL pin order on the west edge: the file has coef_data\[9\] where the layout has coef_data\[8\]' \
  '^FAIL pin order on the west edge: the file has coef_data\[8\] where the layout has coef_data\[9\]' \
  '^FAIL pin-order file has no row for scan_in\[3\]' '^FAIL LEF pin m_axis_tlast is at '

# $(1) log, $(2) expected lines
define named_faults
	@for fault in $(2); do \
	  grep -q -e "$$fault" $(1) || { echo "selftest: the check did not report $$fault"; cat $(1); exit 1; }; \
	done
	@grep '^FAIL' $(1)
endef

views-selftest: base-views
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	for file in $(filter-out $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow_1p08V_125C.lib,$(VIEW_FILES)); do \
	  ln -s $(abspath $(VIEWS))/$$file $(VIEWS_SELFTEST)/$$file; done
	rm $(VIEWS_SELFTEST)/$(DESIGN)_typ_1p20V_25C.spef && touch $(VIEWS_SELFTEST)/$(DESIGN)_typ_1p20V_25C.spef
	awk '/^  PIN coef_data\[5\]$$/ { skip = 1 } !skip { print } skip && /^  END coef_data\[5\]$$/ { skip = 0 }' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEWS_SELFTEST)/$(DESIGN).lef
	sed 's/pin("coef_data\[5\]")/pin("coef_data_5")/' $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib \
	  > $(VIEWS_SELFTEST)/$(DESIGN)_slow_1p08V_125C.lib
	@if VIEWS_DIR=$(VIEWS_SELFTEST) VIEW_NETLIST=$(LAYOUT)/6_final.v $(VIEW_CHECK) > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	  echo "selftest: the view check passed a bad folder"; exit 1; fi
	$(call named_faults,$(VIEWS_SELFTEST)/check.log,$(VIEWS_FAULTS))
	@echo "selftest: the view check failed the bad folder and named every fault"
	awk '$$3 == "coef_data[8]" { held = $$0; next } $$3 == "coef_data[9]" { print; print held; next } \
	  $$3 != "scan_in[3]" { print }' $(VIEWS)/$(DESIGN)_pin_order.txt > $(VIEWS_SELFTEST)/swapped_pin_order.txt
	awk '/^  PIN m_axis_tlast$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 5; $$5 += 5; $$0 = "        " $$0 } \
	  /^  END m_axis_tlast$$/ { pin = 0 } { print }' $(VIEWS)/$(DESIGN).lef > $(VIEWS_SELFTEST)/moved_pin.lef
	@if $(PIN_CHECK) $(LAYOUT)/6_final.def $(VIEWS_SELFTEST)/moved_pin.lef $(VIEWS_SELFTEST)/swapped_pin_order.txt \
	  > $(VIEWS_SELFTEST)/pins.log 2>&1; then echo "selftest: the pin check passed a bad pin order and LEF"; exit 1; fi
	$(call named_faults,$(VIEWS_SELFTEST)/pins.log,$(PIN_FAULTS))
	@echo "selftest: the pin check failed the bad pin order and LEF and named every fault"
