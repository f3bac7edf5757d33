# ECO REVISION
# The stream moves to the north edge by a script on the base's routed database. Its outputs stand in their
# own folder, and the base's are only read.
ECO ?= $(BUILD)/eco
ECO_SDC = constraints/eco/160/flow.sdc
ECO_INPUTS = $(LAYOUT)/6_final.def $(LAYOUT)/6_final.spef flow/eco.tcl $(SETTINGS_FILES) $(ECO_SDC) \
  constraints/kalymnos_vlc.sdc constraints/common.tcl
ECO_PARASITICS ?= build/signoff/$(DESIGN)_eco/parasitics
ECO_SIGNOFF_JOBS ?= 8

.PHONY: port-slack eco eco-equivalence eco-checks eco-check eco-budgets eco-checks-selftest eco-signoff

eco: $(ECO)/6_final.gds $(ECO)/6_final.png $(ECO)/6_final_corner.png

# STAGE
$(ECO)/6_final.sum: $(LAYOUT)/6_final.odb FORCE
	$(call content_sum,$(ECO_INPUTS))

$(ECO)/6_final.odb: $(ECO)/6_final.sum
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	LAYOUT_DIR=$(ECO) BASE_LAYOUT_DIR=$(LAYOUT) SDC=$(ECO_SDC) \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(ECO)/logs/6_final.log; \
	status=$${PIPESTATUS[0]}; \
	echo "eco $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO)/logs/times.txt; \
	exit $$status
	@grep -E 'GRT-(1279|9010|9011|9012|0115|0118)' $(ECO)/logs/6_final.log > $(ECO)/reports/eco_global_route.txt || true
	@sed -n '/^ECO SUMMARY/,$$p' $(ECO)/logs/6_final.log

$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_final.odb
	@test -f $@

# GDS AND PICTURE
$(ECO)/6_final.gds: $(ECO)/6_final.def
	strm2gds --lefdef-map $(LAYER_MAP) --lefdef-no-implicit-lef \
	  --lefdef-lefs $(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(subst $(space),$(comma),$(CELL_LAYOUTS)) \
	  $< $@ > $(ECO)/logs/6_final_gds.log 2>&1

$(ECO)/6_final.png: $(ECO)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO)/logs/picture_final.log 2>&1

$(ECO)/6_final_corner.png: $(ECO)/6_final.def flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/eco_picture.tcl > $(ECO)/logs/picture_corner.log 2>&1

# EQUIVALENCE
# As for the placed netlist: the scan outputs come off both sides and shift is held off
ECO_EQUIVALENCE = $(ECO)/eqcheck

eco-equivalence: $(ECO)/6_final.v $(SYNTH_DIR)/kalymnos_vlc.v
	rm -rf $(ECO_EQUIVALENCE)
	mkdir -p $(ECO_EQUIVALENCE)/in
	$(SYNTH_PIN) gatesyn ref --top kalymnos_vlc $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQUIVALENCE)/in/ref.findings -o $(ECO_EQUIVALENCE)/in/ref.v $(SYNTH_RTL)
	tclsh tools/eqcheck/drop_ports.tcl $(ECO)/6_final.v $(ECO_EQUIVALENCE)/in/kalymnos_vlc.v scan_out
	cp -r $(SYNTH_DIR)/stages $(ECO_EQUIVALENCE)/in/stages
	sed -e 's|@KIT@|$(SYNTH_KIT)|g' -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/place.yaml > $(ECO_EQUIVALENCE)/job.yaml
	cd "$$(readlink -f $(ECO_EQUIVALENCE))" && $(SYNTH_PIN) eqcheck --config job.yaml

# OWN CHECKS
# The base's checks run on the ECO layout, its netlist and the parasitics of its sign-off run. The clock
# tree and clock slew checks read the base's mode constraints, whose clocks the ECO's share.
ECO_CHECKS = $(ECO)/checks$(GRADE_SUFFIX)
ECO_MOVED_PINS = m_axis_*
ECO_CHECK_OPTIONS = --moved-pins '$(ECO_MOVED_PINS)' --fill 'sg13g2_fill_*' --macros 'RM_IHPSG13_*'

eco-check:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_eco.py $(LAYOUT)/6_final.def $(ECO)/6_final.def $(ECO_CHECK_OPTIONS) | tee $(ECO_CHECKS)/eco.log

# Each ECO mode against the base's mode of the same name
ECO_MODES = func shift
ECO_BUDGETS = THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) \
  scripts/check_eco_budgets.tcl

eco-budgets:
	@mkdir -p $(ECO_CHECKS)
	for mode in $(ECO_MODES); do \
	  CHECK_DEF=$(ECO)/6_final.def CHECK_BASE_SDC=$(MODE_SDC_DIR)/$$mode.sdc CHECK_ECO_SDC=$(ECO_MODE_SDC_DIR)/$$mode.sdc \
	    $(ECO_BUDGETS) 2>&1 | tee $(ECO_CHECKS)/budgets_$$mode.log | $(CHECK_QUIET) || exit 1; \
	done

# The power rules read the netlist and DEF of a layout folder, so the ECO's are linked into one of their own,
# whose database the base flow is told to leave alone
ECO_POWER_LAYOUT = $(ECO)/power$(GRADE_SUFFIX)/layout

eco-checks: $(ECO)/6_final.gds
	status=0; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) eco-budgets || status=1; \
	$(MAKE) -k check-own CHECK_DEF=$(ECO)/6_final.def CHECK_GDS=$(ECO)/6_final.gds \
	  CHECK_PARASITICS=$(ECO_PARASITICS) CHECKS_BUILD=$(ECO_CHECKS) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO)/6_final.v SCAN_CHAINS=$(LAYOUT)/scan_chains.txt TEST_DIR=$(ECO)/scan \
	  || status=1; \
	$(MAKE) four-state-netlist XCHECK_NETLIST=$(ECO)/6_final.v TEST_DIR=$(ECO)/scan || status=1; \
	mkdir -p $(ECO_POWER_LAYOUT); \
	ln -sf ../../6_final.v ../../6_final.def $(ECO_POWER_LAYOUT)/; \
	$(MAKE) idle-power LAYOUT=$(ECO_POWER_LAYOUT) POWER_DIR=$(ECO)/power$(GRADE_SUFFIX) POWER_SPEF=$(ECO)/6_final.spef \
	  -o $(ECO_POWER_LAYOUT)/6_final.odb || status=1; \
	$(MAKE) port-slack || status=1; \
	exit $$status

# PORT SLACK
# A report, not a check: the worst setup and hold path of the stream outputs, m_axis_tready and the
# coefficient inputs of the ECO at the slow and fast corners, timed on the parasitics of its sign-off run
# against the grade's ECO constraints. Sign-off's slack check is what judges them.
port-slack:
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_DEF=$(ECO)/6_final.def CHECK_SDC=$(ECO_MODE_SDC_DIR)/func.sdc CHECK_PARASITICS=$(ECO_PARASITICS) \
	    CHECK_CORNER=$$corner THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/port_slack.tcl 2>&1 | grep -v '^\[\|^  sg13g2_\|^  RM_' || exit 1; \
	done | tee $(ECO_CHECKS)/port_slack.log

# SELF-TEST
# Three bad layouts for the pin and instance check (a stream pin on the north edge's west half, a coefficient
# pin moved along the west edge, a tenth of the cells moved one site east), and two bad sets of constraints
# for the budget check (the base's own, and the ECO's with one size output changed)
ECO_SELFTEST = $(ECO_CHECKS)/selftest

# $(1) case, $(2) command, $(3) expected line
define eco_case
	@if $(2) > $(ECO_SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): the check passed a bad input"; exit 1; fi
	@grep -q -e '$(3)' $(ECO_SELFTEST)/$(1).log || \
	  { echo "selftest $(1): no '$(3)'"; tail -n 5 $(ECO_SELFTEST)/$(1).log; exit 1; }
	@echo "selftest $(1): failed as expected"; grep -m 3 -e '$(3)' $(ECO_SELFTEST)/$(1).log
endef

ECO_LAYOUT_CASE = python3 scripts/check_eco.py $(LAYOUT)/6_final.def $(ECO_SELFTEST)/$(1).def $(ECO_CHECK_OPTIONS)
ECO_BUDGET_CASE = CHECK_DEF=$(ECO)/6_final.def CHECK_BASE_SDC=constraints/func.sdc CHECK_ECO_SDC=$(1) $(ECO_BUDGETS)

eco-checks-selftest: $(ECO)/6_final.def
	@mkdir -p $(ECO_SELFTEST)
	awk '/^DIEAREA/ { west = int($$7 / 4) } /^    - m_axis_tvalid / { pin = 1 } \
	  pin && /PLACED|FIXED/ { sub(/\( [0-9]+ /, "( " west " "); pin = 0 } { print }' \
	  $(ECO)/6_final.def > $(ECO_SELFTEST)/west_stream_pin.def
	$(call eco_case,west_stream_pin,$(call ECO_LAYOUT_CASE,west_stream_pin),^FAIL pin m_axis_tvalid .* is not on the east half of the north edge)
	awk '/^    - coef_data\[0\] / { pin = 1 } \
	  pin && /PLACED|FIXED/ { $$5 = $$5 + 4200; pin = 0 } { print }' \
	  $(ECO)/6_final.def > $(ECO_SELFTEST)/moved_coefficient_pin.def
	$(call eco_case,moved_coefficient_pin,$(call ECO_LAYOUT_CASE,moved_coefficient_pin),^FAIL pin coef_data\[0\] moved)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_fill_/ && ++count % 10 == 0 && match($$0, /PLACED \( [0-9]+/) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 9) + 480; $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " x substr($$0, RSTART + RLENGTH) } \
	  { print }' $(ECO)/6_final.def > $(ECO_SELFTEST)/moved_cells.def
	$(call eco_case,moved_cells,$(call ECO_LAYOUT_CASE,moved_cells),^FAIL cells added$(comma) moved or removed: .* (limit 5%))
	$(call eco_case,base_budgets,$(call ECO_BUDGET_CASE,constraints/func.sdc),^FAIL coef_data\[0\] input delay -max is 2.9 ns$(comma) the ECO.s budget is 3.6 ns)
	{ cat constraints/eco/func.sdc; echo 'set_output_delay {*}$$outside -max 3.0 [get_ports {size_valid[0]}]'; } \
	  > $(ECO_SELFTEST)/changed_size_budget.sdc
	$(call eco_case,changed_size_budget,$(call ECO_BUDGET_CASE,$(ECO_SELFTEST)/changed_size_budget.sdc),^FAIL size_valid\[0\] output delay -max is 3.0 ns$(comma) the base.s is 3.3 ns)
	@echo "selftest: the ECO checks failed every bad input"

# SIGN-OFF
eco-signoff: $(ECO)/6_final.gds
	signoff run signoff/kalymnos_vlc_eco.toml -j $(ECO_SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_eco
