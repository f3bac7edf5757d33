LAYOUT ?= $(BUILD)/layout
# The grade's mode constraints; the top-level Makefile sets the folder by GRADE
MODE_SDC_DIR ?= constraints
CHECKS_BUILD ?= build/checks
CHECK_DEF ?= $(LAYOUT)/6_final.def
CHECK_GDS ?= $(LAYOUT)/6_final.gds
CHECK_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLOCK_SLEW_MODES ?= func shift

CHECK_OPENROAD = THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(CHECK_THREADS)

# Reading three corners' Liberty makes OpenROAD list every cell it holds twice, which hides the figures
CHECK_QUIET = sed -e '/^  sg13g2_/d' -e '/^  RM_IHPSG13_/d' -e '/^\[INFO ODB-0/d'

.PHONY: check-own check-clock-tree check-outline check-tm2 check-clock-slew check-power-sources power-sources check-scan-hop checks-selftest

check-own: check-clock-tree check-outline check-tm2 check-clock-slew check-power-sources check-scan-hop

# CLOCK TREE
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(MODE_SDC_DIR)/func.sdc CHECK_PARASITICS=$(CHECK_PARASITICS) \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_tree.log | $(CHECK_QUIET)

# OUTLINE
check-outline:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/check_outline.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/outline.log | $(CHECK_QUIET)

# TOPMETAL2 SPACING
check-tm2:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/check_tm2.py $(CHECK_GDS) --top $(DESIGN) 2>&1 \
	  | tee $(CHECKS_BUILD)/tm2.log

# CLOCK SLEW
# No mode's constraints set a clock-path slew limit (set_max_transition -clock_path) yet, so each mode
# reports that and passes. Once a mode sets one, the same target reads the slew at every pin of the clock
# tree at each corner and fails where one is over.
check-clock-slew:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; for mode in $(CLOCK_SLEW_MODES); do \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(MODE_SDC_DIR)/$$mode.sdc CHECK_MODE=$$mode CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    $(CHECK_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_slew_$$mode.log | $(CHECK_QUIET) || exit 1; \
	done

# SCAN HOP
# Shift mode times clk and pclk as one synchronous pair, and the hop through the lockup latch at the head of
# chain 0 is reported at the slow and fast corners, with sign-off's parasitics
check-scan-hop:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(MODE_SDC_DIR)/shift.sdc CHECK_CORNER=$$corner CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    CHECK_REPORT=$(CHECKS_BUILD)/scan_hop_$$corner.rpt $(CHECK_OPENROAD) scripts/scan_hop.tcl 2>&1 \
	    | tee $(CHECKS_BUILD)/scan_hop_$$corner.log | $(CHECK_QUIET) | grep -v '^\[' || exit 1; \
	done

# FINAL REPORT
# A report, not a check: the routed layout extracted with OpenRCX as sign-off extracts it, the clock tree as
# the own check reads it, and the endpoint classes of the functional mode at each grade, setup at slow and
# hold at fast, with sign-off's Liberty. The router's own final report reads the tree early (run r012).
FINAL_REPORT = $(LAYOUT)/final_report
FINAL_REPORT_GRADES = constraints constraints/160

.PHONY: final-report

final-report: $(LAYOUT)/6_final.def
	@mkdir -p $(FINAL_REPORT)
	EXTRACT_DEF=$(LAYOUT)/6_final.def EXTRACT_DIR=$(FINAL_REPORT)/parasitics $(CHECK_OPENROAD) scripts/extract.tcl \
	  > $(FINAL_REPORT)/extract.log 2>&1 || { tail -n 20 $(FINAL_REPORT)/extract.log; exit 1; }
	set -o pipefail; CHECK_DEF=$(LAYOUT)/6_final.def CHECK_SDC=constraints/func.sdc \
	  CHECK_PARASITICS=$(FINAL_REPORT)/parasitics $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(FINAL_REPORT)/clock_tree.log | grep -E '^(PASS|FAIL)'
	set -o pipefail; for constraints in $(FINAL_REPORT_GRADES); do \
	  grade=$$(basename $$constraints); \
	  for run in "slow_1p08V_125C max 1.2 setup" "fast_1p32V_m40C min 0.2 hold"; do \
	    set -- $$run; \
	    REPORT_DEF=$(LAYOUT)/6_final.def REPORT_SDC=$$constraints/func.sdc REPORT_PARASITICS=$(FINAL_REPORT)/parasitics \
	      REPORT_CORNER=$$1 REPORT_DELAY=$$2 REPORT_LIMIT=$$3 REPORT_FILE=$(FINAL_REPORT)/$${grade}_$$4.rpt \
	      $(CHECK_OPENROAD) scripts/endpoint_report.tcl > $(FINAL_REPORT)/$${grade}_$$4.log 2>&1 || exit 1; \
	    echo "$$constraints/func.sdc, $$4 at $$1:"; sed -n '3,5p' $(FINAL_REPORT)/$${grade}_$$4.rpt; \
	  done; \
	done

# SUPPLY FEED POINTS
# The top joins the TopMetal1 straps from TopMetal2 straps 10 um wide, VDD and VSS each at a 200 um pitch and
# 100 um apart. Sign-off feeds the supplies at those crossings, which signoff/kalymnos_vlc.power.toml lists.
POWER_SOURCES = signoff/kalymnos_vlc.power.toml
POWER_SOURCE_ARGS = --pitch 200 --width 10 --offset VDD=50 --offset VSS=150

power-sources:
	$(CHECK_PYTHON) scripts/power_sources.py $(CHECK_DEF) $(POWER_SOURCE_ARGS) > $(POWER_SOURCES)

check-power-sources:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/power_sources.py $(CHECK_DEF) $(POWER_SOURCE_ARGS) > $(CHECKS_BUILD)/power_sources.toml
	@if cmp -s $(CHECKS_BUILD)/power_sources.toml $(POWER_SOURCES); then \
	  echo "PASS power sources: $(POWER_SOURCES) lists the crossings of $(CHECK_DEF)"; \
	else \
	  echo "FAIL power sources: $(POWER_SOURCES) differs from the crossings of $(CHECK_DEF)"; \
	  diff $(POWER_SOURCES) $(CHECKS_BUILD)/power_sources.toml | head -n 6; exit 1; \
	fi

# SELF-TEST
# Each case builds a bad input in the build folder and expects its check to exit non-zero with a given
# line. The placed layout stands in for a layout before its clock tree, and the SRAM view for a small GDS.
SELFTEST_BUILD = $(CHECKS_BUILD)/selftest
SELFTEST_DEF ?= $(LAYOUT)/4_place.def
SELFTEST_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
NO_PARASITICS = $(SELFTEST_BUILD)/no_parasitics

# $(1) case, $(2) command, $(3) expected line
define expect_failure
	@if $(2) > $(SELFTEST_BUILD)/$(1).log 2>&1; then \
	  echo "selftest $(1): the check passed a bad input"; exit 1; \
	fi
	@if ! grep -q -e '$(3)' $(SELFTEST_BUILD)/$(1).log; then \
	  echo "selftest $(1): the check failed without '$(3)'"; tail -5 $(SELFTEST_BUILD)/$(1).log; exit 1; \
	fi
	@echo "selftest $(1): failed as expected"; grep -e '$(3)' $(SELFTEST_BUILD)/$(1).log | head -3
endef

# Two TopMetal2 lines, 10 um and 2 um wide and 100 um long, at a given space
DRAW_LINES = $(CHECK_PYTHON) -c "import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); shapes = layout.top_cell().shapes(layout.layer(134, 0)); \
  space = float(sys.argv[3]); shapes.insert(db.DBox(0, 0, 100, 10)); shapes.insert(db.DBox(0, 10 + space, 100, 12 + space)); \
  layout.write(sys.argv[2])"

TREE_CASE = CHECK_SDC=constraints/func.sdc CHECK_PARASITICS=$(NO_PARASITICS) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl
OUTLINE_CASE = $(CHECK_OPENROAD) scripts/check_outline.tcl
SLEW_CASE = CHECK_MODE=func CHECK_PARASITICS=$(NO_PARASITICS) $(CHECK_OPENROAD) scripts/check_clock_slew.tcl
TM2_CASE = $(CHECK_PYTHON) scripts/check_tm2.py

checks-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	@test -r $(SELFTEST_DEF) || { echo "selftest: no $(SELFTEST_DEF)"; exit 1; }
	@test -r $(SELFTEST_GDS) || { echo "selftest: no $(SELFTEST_GDS)"; exit 1; }
	sed -e '0,/ B_CLK )/s/( [^()]* B_CLK )//' $(SELFTEST_DEF) > $(SELFTEST_BUILD)/unclocked_sram.def
	$(call expect_failure,unclocked_sram,CHECK_DEF=$(SELFTEST_BUILD)/unclocked_sram.def $(TREE_CASE),^FAIL SRAM clock pin .*B_CLK is not reached)
	cp $(LAYOUT)/4_place.def $(SELFTEST_BUILD)/no_clock_tree.def
	$(call expect_failure,no_clock_tree,CHECK_DEF=$(SELFTEST_BUILD)/no_clock_tree.def $(TREE_CASE),^FAIL slow_1p08V_125C: )
	awk '/^DIEAREA/ { top = $$8 } /^ROW / && $$5 > top / 2 { next } { print }' $(SELFTEST_DEF) > $(SELFTEST_BUILD)/half_rows.def
	$(call expect_failure,half_rows,CHECK_DEF=$(SELFTEST_BUILD)/half_rows.def $(OUTLINE_CASE),^FAIL utilization)
	awk '/^DIEAREA/ { $$8 = 2 * $$8 } { print }' $(SELFTEST_DEF) > $(SELFTEST_BUILD)/tall_die.def
	$(call expect_failure,tall_die,CHECK_DEF=$(SELFTEST_BUILD)/tall_die.def $(OUTLINE_CASE),^FAIL die aspect)
	$(DRAW_LINES) $(SELFTEST_GDS) $(SELFTEST_BUILD)/close_lines.gds 3
	$(call expect_failure,close_lines,$(TM2_CASE) $(SELFTEST_BUILD)/close_lines.gds,^FAIL TM2.bR: 1 spacing error)
	$(DRAW_LINES) $(SELFTEST_GDS) $(SELFTEST_BUILD)/spaced_lines.gds 6
	$(TM2_CASE) $(SELFTEST_BUILD)/spaced_lines.gds > $(SELFTEST_BUILD)/spaced_lines.log
	@grep '^PASS TM2.bR: 2 TopMetal2 shapes' $(SELFTEST_BUILD)/spaced_lines.log
	{ cat constraints/func.sdc; echo 'set_max_transition -clock_path 0.05 [get_clocks clk]'; } > $(SELFTEST_BUILD)/clock_slew_limit.sdc
	$(call expect_failure,clock_slew_limit,CHECK_DEF=$(SELFTEST_DEF) CHECK_SDC=$(SELFTEST_BUILD)/clock_slew_limit.sdc $(SLEW_CASE),^FAIL func slow_1p08V_125C clk: worst clock slew)
	{ cat constraints/shift.sdc; echo 'set_clock_latency -source 25.0 [get_clocks clk]'; } > $(SELFTEST_BUILD)/late_clk.sdc
	$(call expect_failure,late_clk,CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(SELFTEST_BUILD)/late_clk.sdc CHECK_CORNER=fast_1p32V_m40C \
	  CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORT=$(SELFTEST_BUILD)/late_clk.rpt $(CHECK_OPENROAD) scripts/scan_hop.tcl,^FAIL scan hop fast_1p32V_m40C hold out of)
	sed -e '/TopMetal1 5000 + SHAPE STRIPE/s/( \([0-9]*\) /( 1\1 /g' $(CHECK_DEF) > $(SELFTEST_BUILD)/moved_straps.def
	$(call expect_failure,moved_straps,$(MAKE) --no-print-directory check-power-sources CHECK_DEF=$(SELFTEST_BUILD)/moved_straps.def,^FAIL power sources)
	@echo "selftest: every check failed its bad input"
