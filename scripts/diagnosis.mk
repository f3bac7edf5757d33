# DIAGNOSIS OF ADDED CELLS
# A report, and a check on its count of the cells added after synthesis. DIAG_BUILD holds layout/.
DIAG_BUILD ?= $(BUILD)
DIAG_OUT ?= $(DIAG_BUILD)/diagnosis
DIAG_DEF = $(DIAG_BUILD)/layout/6_final.def
# The build's own netlist, or for a folder of revision B without one (release 1.5 laid out revision A's), the
# netlist of the revision A folder beside it
DIAG_SYNTH ?= $(if $(filter $(BUILD),$(DIAG_BUILD)),$(NETLIST),$(firstword $(wildcard $(DIAG_BUILD)/synth/$(DESIGN).v) \
  $(patsubst %_b/,%/synth/$(DESIGN).v,$(dir $(DIAG_BUILD)/))))
# The flow's extraction, or a folder of sign-off's with a SPEF a corner
DIAG_SPEF ?= $(DIAG_BUILD)/layout/6_final.spef
DIAG_VCD_DIR ?= $(POWER_DIR)
DIAG_VCD_SCOPE ?= kvlc_tb/dut
DIAG_SDC ?= $(SDC)
DIAG_POWER_SDC ?= $(MODE_SDC_DIR)/func.sdc
DIAG_CPUS ?= 0-3
DIAG_THREADS ?= 2
DIAG_TIMEOUT ?= 900
DIAG_PYTHON ?= $(or $(PYTHON_EXE),python3)
DIAG_OPENROAD = THREADS=$(DIAG_THREADS) timeout $(DIAG_TIMEOUT) taskset -c $(DIAG_CPUS) $(OPENROAD) -exit -no_splash \
  -threads $(DIAG_THREADS)
# The route stage's database is read by the router, on the same cores
DIAG_ROUTER = THREADS=$(DIAG_THREADS) timeout $(DIAG_TIMEOUT) $(PNR) -exit -no_splash -threads $(DIAG_THREADS)
DIAG_CONGESTION = $(DIAG_BUILD)/layout/reports/6_route_congestion.rpt
DIAG_QUIET = grep -v -e '^\[INFO ODB-0' -e '^  sg13g2_' -e '^  RM_IHPSG13_'

# The check has no limit of its own: revision B's is half of release 1.3's count (run r018). DIAG_COUNT names
# the count it reads: added (ADDED CELLS) or function (FUNCTION COUNT).
DIAG_COUNT_LIMIT ?=
DIAG_COUNT ?= added
DIAG_CHECK = $(DIAG_PYTHON) scripts/diagnosis.py check --report
DIAG_SELFTEST_LIMIT ?= 1000
DIAG_SELFTEST = $(DIAG_OUT)/selftest

.PHONY: diagnosis diagnosis-check diagnosis-selftest

# COUNT
$(DIAG_OUT)/added_cells.rpt: scripts/diagnosis.py $(DIAG_DEF) $(DIAG_SYNTH)
	@mkdir -p $(DIAG_OUT)
	$(DIAG_PYTHON) scripts/diagnosis.py cells --build $(DIAG_BUILD) --synthesis $(DIAG_SYNTH) --lef $(LAYOUT_LEFS) \
	  --clock-port clk pclk --reset-sync u_core_reset_sync --out $(DIAG_OUT) > $(DIAG_OUT)/cells.log 2>&1 \
	  || { tail -n 5 $(DIAG_OUT)/cells.log; exit 1; }
	@grep -e '^ADDED CELLS [0-9]' -e '^FUNCTION COUNT [0-9]' $@

# GLOBAL ROUTE
$(DIAG_OUT)/route.tsv: PNR_CPUS = $(DIAG_CPUS)
$(DIAG_OUT)/route.tsv: scripts/diagnosis.tcl $(DIAG_BUILD)/layout/5_cts.odb
	@mkdir -p $(DIAG_OUT)
	@rm -f $@
	DIAG_PART=route SDC=$(DIAG_SDC) LAYOUT_DIR=$(DIAG_BUILD)/layout DIAG_DEF=$(DIAG_DEF) DIAG_SPEF=$(DIAG_SPEF) \
	  DIAG_OUT=$(DIAG_OUT) $(DIAG_ROUTER) scripts/diagnosis.tcl > $(DIAG_OUT)/route.log 2>&1 \
	  || { echo "diagnosis: the global route failed"; $(DIAG_QUIET) $(DIAG_OUT)/route.log | tail -n 5; exit 1; }
	@grep '^edges' $@

# REPORT
# The timing and power parts run side by side, each on its own threads
diagnosis: $(DIAG_OUT)/added_cells.rpt $(DIAG_OUT)/route.tsv scripts/diagnosis.tcl
	@rm -f $(DIAG_OUT)/timing.tsv $(DIAG_OUT)/power.tsv $(DIAG_OUT)/diagnosis.rpt
	export SDC=$(DIAG_SDC) LAYOUT_DIR=$(DIAG_BUILD)/layout DIAG_DEF=$(DIAG_DEF) DIAG_SPEF=$(DIAG_SPEF) \
	  DIAG_OUT=$(DIAG_OUT) DIAG_VCD_DIR=$(DIAG_VCD_DIR) DIAG_VCD_SCOPE=$(DIAG_VCD_SCOPE) \
	  DIAG_POWER_SDC=$(DIAG_POWER_SDC); \
	DIAG_PART=timing $(DIAG_OPENROAD) scripts/diagnosis.tcl > $(DIAG_OUT)/timing.log 2>&1 & timing=$$!; \
	DIAG_PART=power $(DIAG_OPENROAD) scripts/diagnosis.tcl > $(DIAG_OUT)/power.log 2>&1 & power=$$!; \
	status=0; \
	wait $$timing || { echo "diagnosis: the timing part failed"; $(DIAG_QUIET) $(DIAG_OUT)/timing.log | tail -n 5; status=1; }; \
	wait $$power || { echo "diagnosis: the power part failed"; $(DIAG_QUIET) $(DIAG_OUT)/power.log | tail -n 5; status=1; }; \
	exit $$status
	$(DIAG_PYTHON) scripts/diagnosis.py report --out $(DIAG_OUT) --def $(DIAG_DEF) --spef $(DIAG_SPEF) \
	  --sdc $(DIAG_SDC) --power-sdc $(DIAG_POWER_SDC) --vcd-dir $(DIAG_VCD_DIR) --lef $(LAYOUT_LEFS) \
	  --congestion $(DIAG_CONGESTION) > $(DIAG_OUT)/report.log 2>&1 \
	  || { tail -n 5 $(DIAG_OUT)/report.log; exit 1; }
	@echo "diagnosis: $(DIAG_OUT)/diagnosis.rpt"
	@grep -e '^ADDED CELLS [0-9]' -e '^FUNCTION COUNT [0-9]' $(DIAG_OUT)/diagnosis.rpt

# CHECK
diagnosis-check: $(DIAG_OUT)/added_cells.rpt
	$(DIAG_CHECK) $< --limit '$(DIAG_COUNT_LIMIT)' --count $(DIAG_COUNT)

# The check must fail on the given build with a limit below its count, naming the count, and on a report
# whose count line is taken out, for each count
diagnosis-selftest: $(DIAG_OUT)/added_cells.rpt
	@mkdir -p $(DIAG_SELFTEST)
	@if $(DIAG_CHECK) $< --limit $(DIAG_SELFTEST_LIMIT) > $(DIAG_SELFTEST)/over_limit.log 2>&1; then \
	  echo "selftest: the check passed $< at the limit $(DIAG_SELFTEST_LIMIT)"; exit 1; fi
	@grep -q '^FAIL added cells [0-9]* exceed the limit $(DIAG_SELFTEST_LIMIT)$$' $(DIAG_SELFTEST)/over_limit.log || \
	  { echo "selftest: the check failed without naming the count"; cat $(DIAG_SELFTEST)/over_limit.log; exit 1; }
	@cat $(DIAG_SELFTEST)/over_limit.log
	@grep -v '^ADDED CELLS' $< > $(DIAG_SELFTEST)/no_count.rpt
	@if $(DIAG_CHECK) $(DIAG_SELFTEST)/no_count.rpt --limit 100000 > $(DIAG_SELFTEST)/no_count.log 2>&1; then \
	  echo "selftest: the check passed a report without a count"; exit 1; fi
	@grep -q 'holds 0 lines ADDED CELLS' $(DIAG_SELFTEST)/no_count.log || \
	  { echo "selftest: the check failed a report without a count for another reason"; cat $(DIAG_SELFTEST)/no_count.log; exit 1; }
	@cat $(DIAG_SELFTEST)/no_count.log
	@if $(DIAG_CHECK) $< --limit $(DIAG_SELFTEST_LIMIT) --count function > $(DIAG_SELFTEST)/function_over_limit.log 2>&1; then \
	  echo "selftest: the function count check passed $< at the limit $(DIAG_SELFTEST_LIMIT)"; exit 1; fi
	@grep -q '^FAIL function count [0-9]* exceeds the limit $(DIAG_SELFTEST_LIMIT)$$' $(DIAG_SELFTEST)/function_over_limit.log || \
	  { echo "selftest: the function count check failed without naming the count"; \
	    cat $(DIAG_SELFTEST)/function_over_limit.log; exit 1; }
	@cat $(DIAG_SELFTEST)/function_over_limit.log
	@grep -v '^FUNCTION COUNT' $< > $(DIAG_SELFTEST)/no_function_count.rpt
	@if $(DIAG_CHECK) $(DIAG_SELFTEST)/no_function_count.rpt --limit 100000 --count function \
	  > $(DIAG_SELFTEST)/no_function_count.log 2>&1; then \
	  echo "selftest: the function count check passed a report without its count"; exit 1; fi
	@grep -q 'holds 0 lines FUNCTION COUNT' $(DIAG_SELFTEST)/no_function_count.log || \
	  { echo "selftest: the function count check failed a report without its count for another reason"; \
	    cat $(DIAG_SELFTEST)/no_function_count.log; exit 1; }
	@cat $(DIAG_SELFTEST)/no_function_count.log
	@echo "selftest: the check failed every bad input as it should"

# ECO LAYOUTS
# The ECO's incremental global route stores no congestion of its own, and its layout has no stage layouts of its
# own. So each layout's final placement is routed globally again from nothing, and the cells part reads the
# base's stage layouts with the ECO's final layout and netlist through a folder of links, for the networks.
ROUTE_OVERFLOW_LAYOUTS ?= $(LAYOUT) $(BUILD)/eco
ECO_DIAG_LAYOUTS = $(BUILD)/eco/diagnosis_layouts
ECO_DIAG_OUT = $(BUILD)/eco/diagnosis

.PHONY: route-overflow eco-networks

route-overflow:
	@for layout in $(ROUTE_OVERFLOW_LAYOUTS); do \
	  test -r $$layout/6_final.odb || { echo "route-overflow: no $$layout/6_final.odb"; exit 1; }; \
	  mkdir -p $$layout/reports; \
	  ROUTE_DB=$$layout/6_final.odb ROUTE_REPORT=$$layout/reports/route_overflow.rpt \
	    $(PNR) $(PNR_FLAGS) scripts/route_overflow.tcl > $$layout/reports/route_overflow.log 2>&1 \
	    || { tail -n 5 $$layout/reports/route_overflow.log; exit 1; }; \
	  grep '^ROUTE OVERFLOW' $$layout/reports/route_overflow.log || exit 1; \
	done

eco-networks: $(BUILD)/eco/6_final.def
	rm -rf $(ECO_DIAG_LAYOUTS)
	mkdir -p $(ECO_DIAG_LAYOUTS)/layout/logs $(ECO_DIAG_OUT)
	for stage in 3_global_place 4_place 5_cts 6_route 6_repair; do \
	  ln -s $(abspath $(LAYOUT))/$$stage.def $(ECO_DIAG_LAYOUTS)/layout/$$stage.def; done
	for stage in 4_place 5_cts 6_route 6_repair; do \
	  ln -s $(abspath $(LAYOUT))/logs/$$stage.log $(ECO_DIAG_LAYOUTS)/layout/logs/$$stage.log; done
	ln -s $(abspath $(BUILD))/eco/6_final.def $(ECO_DIAG_LAYOUTS)/layout/6_final.def
	ln -s $(abspath $(BUILD))/eco/6_final.v $(ECO_DIAG_LAYOUTS)/layout/6_final.v
	$(DIAG_PYTHON) scripts/diagnosis.py cells --build $(ECO_DIAG_LAYOUTS) --synthesis $(NETLIST) --lef $(LAYOUT_LEFS) \
	  --clock-port clk pclk --reset-sync u_core_reset_sync --out $(ECO_DIAG_OUT) > $(ECO_DIAG_OUT)/cells.log 2>&1 \
	  || { tail -n 5 $(ECO_DIAG_OUT)/cells.log; exit 1; }
	@awk -F'\t' '$$1 == "sink" && $$2 == "core reset" { count++; if ($$4 > deepest) deepest = $$4 } \
	  END { if (count == 0) { print "eco-networks: no sink of the core reset"; exit 1 } \
	        printf "ECO CORE RESET: %d sinks, at most %d stages after the test-mode multiplexer\n", count, deepest }' \
	  $(ECO_DIAG_OUT)/networks.tsv
	@grep '^FUNCTION COUNT' $(ECO_DIAG_OUT)/added_cells.rpt
