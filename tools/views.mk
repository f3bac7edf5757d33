.PHONY: idle-power idle-power-selftest views views-selftest

# IDLE POWER
POWER_DIR ?= build/power
POWER_SPEF ?= $(LAYOUT)/6_final.spef
POWER_THREADS ?= 3
POWER_OPENROAD = THREADS=$(POWER_THREADS) timeout 1800 $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS)
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS = $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
POWER_BENCH = tb/kvlc_model.sv tb/kvlc_stimulus.sv tb/kvlc_tb.sv
POWER_LOG = $(POWER_DIR)/workload.log

# The workload runs on the routed netlist in poppy, with the kit's cell and SRAM models and no timing, and
# dumps every net. The dump is about 0.8 GB, so it is removed once the two windows are cut from it.
$(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd &: $(LAYOUT)/6_final.v rtl/kvlc_pkg.sv $(POWER_BENCH) scripts/vcd_window.awk
	@mkdir -p $(POWER_DIR)
	poppy sim -DFUNCTIONAL $(POWER_MODELS) rtl/kvlc_pkg.sv $(LAYOUT)/6_final.v $(POWER_BENCH) \
	  --top kvlc_tb -nospecify --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	  -vcd $(POWER_DIR)/workload.vcd +test=workload > $(POWER_LOG) 2>&1 || { tail -n 20 $(POWER_LOG); exit 1; }
	@tail -n 1 $(POWER_LOG) | grep -qx 'BENCH PASS' || { tail -n 20 $(POWER_LOG); exit 1; }
	grep '^FIGURE' $(POWER_LOG)
	awk -f scripts/vcd_window.awk -v windows="load idle" -v out=$(POWER_DIR) $(POWER_LOG) $(POWER_DIR)/workload.vcd
	rm $(POWER_DIR)/workload.vcd

# $(1) log, $(2) load window, $(3) idle window, $(4) parasitics, $(5) scope of the design in the dump
define idle_power
	POWER_DEF=$(LAYOUT)/6_final.def POWER_SDC=constraints/func.sdc POWER_SPEF=$(4) POWER_LOG=$(POWER_LOG) \
	  LOAD_VCD=$(2) IDLE_VCD=$(3) VCD_SCOPE=$(or $(5),kvlc_tb/dut) $(POWER_OPENROAD) scripts/idle_power.tcl > $(1) 2>&1
endef

idle-power: $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(LAYOUT)/6_final.def
	$(call idle_power,$(POWER_DIR)/idle_power.log,$(POWER_DIR)/load.vcd,$(POWER_DIR)/idle.vcd,$(POWER_SPEF)) \
	  || { grep -v 'ODB-0' $(POWER_DIR)/idle_power.log | tail -n 20; exit 1; }
	@sed -n '/^IDLE POWER/,$$p' $(POWER_DIR)/idle_power.log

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
VIEWS ?= $(BUILD)/views
VIEWS_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
VIEWS_THREADS ?= 3
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_PNR = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS) $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) flow/views.tcl
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(VIEW_CORNERS:%=$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(DESIGN)_%.spef) $(VIEW_MODES:%=$(DESIGN)_%.sdc)

# A mode's constraints with constraints/common.tcl written in place, less the lines that match $(2)
# $(1) mode, $(2) pattern of dropped lines
define inline_constraints
	awk -v drop='$(2)' '$$1 == "source" && $$2 == "constraints/common.tcl" { \
	  while ((getline line < $$2) > 0) if (drop == "" || line !~ drop) print line; next } { print }' constraints/$(1).sdc
endef

$(VIEWS)/$(DESIGN).gds: $(LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_PARASITICS)/%.spef $(LAYOUT)/6_final.def
	@mkdir -p $(@D)
	@test $< -nt $(LAYOUT)/6_final.def || { echo "views: $< is older than the layout"; exit 1; }
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/common.tcl
	@mkdir -p $(@D)
	$(call inline_constraints,$*,) > $@
	@! grep -q '^source constraints/' $@

$(VIEWS)/work/func_no_driver.sdc: constraints/func.sdc constraints/common.tcl
	@mkdir -p $(@D)
	$(call inline_constraints,func,^set_driving_cell) > $@
	@! grep -q 'set_driving_cell\|^source constraints/' $@

$(VIEWS)/$(DESIGN).lef: $(LAYOUT)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW=lef $(VIEW_PNR) > $(VIEWS)/logs/lef.log 2>&1 || { tail -n 20 $(VIEWS)/logs/lef.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(LAYOUT)/6_final.odb $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/work/func_no_driver.sdc flow/views.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW=$* VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef VIEW_SDC=$(VIEWS)/work/func_no_driver.sdc \
	  $(VIEW_PNR) > $(VIEWS)/logs/$*.log 2>&1 || { tail -n 20 $(VIEWS)/logs/$*.log; exit 1; }

VIEW_CHECK = VIEW_NETLIST=$(LAYOUT)/6_final.v VIEW_DESIGN=$(DESIGN) VIEW_FILES="$(VIEW_FILES)" tclsh scripts/check_views.tcl

views: $(VIEW_FILES:%=$(VIEWS)/%)
	VIEWS_DIR=$(VIEWS) $(VIEW_CHECK)

# A view folder with the GDS missing, an empty SPEF, and one port taken out of the LEF and of the slow timing
# model must fail the check, which must name all four faults
VIEWS_SELFTEST = $(VIEWS)/selftest
VIEWS_FAULTS = '^FAIL $(DESIGN).gds is missing' '^FAIL $(DESIGN)_typ_1p20V_25C.spef is empty' \
  '^FAIL $(DESIGN).lef has no pin coef_data\[5\]' '^FAIL $(DESIGN)_slow_1p08V_125C.lib has no pin coef_data\[5\]'

views-selftest: views
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	for file in $(filter-out $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow_1p08V_125C.lib,$(VIEW_FILES)); do \
	  ln -s $(abspath $(VIEWS))/$$file $(VIEWS_SELFTEST)/$$file; done
	rm $(VIEWS_SELFTEST)/$(DESIGN)_typ_1p20V_25C.spef && touch $(VIEWS_SELFTEST)/$(DESIGN)_typ_1p20V_25C.spef
	awk '/^  PIN coef_data\[5\]$$/ { skip = 1 } !skip { print } skip && /^  END coef_data\[5\]$$/ { skip = 0 }' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEWS_SELFTEST)/$(DESIGN).lef
	sed 's/pin("coef_data\[5\]")/pin("coef_data_5")/' $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib \
	  > $(VIEWS_SELFTEST)/$(DESIGN)_slow_1p08V_125C.lib
	@if VIEWS_DIR=$(VIEWS_SELFTEST) $(VIEW_CHECK) > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	  echo "selftest: the view check passed a bad folder"; exit 1; fi
	@for fault in $(VIEWS_FAULTS); do \
	  grep -q -e "$$fault" $(VIEWS_SELFTEST)/check.log || \
	    { echo "selftest: the view check did not report $$fault"; cat $(VIEWS_SELFTEST)/check.log; exit 1; }; \
	done
	@grep '^FAIL' $(VIEWS_SELFTEST)/check.log
	@echo "selftest: the view check failed the bad folder and named every fault"
