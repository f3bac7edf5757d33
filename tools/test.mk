# SCAN SHIFT AND FOUR-STATE SIMULATION
TEST_DIR = build/scan
TEST_SELFTEST_DIR = $(TEST_DIR)/selftest
TEST_THREADS ?= 2
TEST_TIMEOUT ?= 300
LAYOUT ?= $(BUILD)/layout
SCAN_NETLIST ?= $(LAYOUT)/6_final.v
SCAN_CHAINS ?= $(LAYOUT)/scan_chains.txt
XCHECK_NETLIST ?= $(LAYOUT)/6_final.v

TEST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST_LIBERTY = $(TEST_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TEST_SRAM_MODELS = $(addprefix $(TEST_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
TEST_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
TEST_CELLS = $(TEST_DIR)/cells.v

# Every flop and latch model drives Q 0.1 ns after its edge, so the flops behind the deeper branches of
# the zero-delay clock tree still sample the old value of their neighbours.
TEST_Q_DELAY_NS = 0.1

TEST_SIM = timeout $(TEST_TIMEOUT) poppy sim --seed 1 --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) \
  +define+FUNCTIONAL $(TEST_CELLS) $(TEST_SRAM_MODELS)
TEST_NETLIST_SIM = $(TEST_SIM) --timescale 1ns/1ps -nospecify
TEST_TRACE = tclsh scripts/scan_shift.tcl trace $(TEST_LIBERTY)

.PHONY: scan-shift scan-shift-selftest four-state four-state-rtl four-state-netlist four-state-selftest

# CELL MODELS
# The kit's own cell models are built on UDPs, so the cells are modelled from its Liberty instead
$(TEST_CELLS): scripts/liberty_models.tcl $(TEST_LIBERTY)
	@mkdir -p $(@D)
	tclsh scripts/liberty_models.tcl $(TEST_LIBERTY) $@ $(TEST_Q_DELAY_NS)

# $(1) name, $(2) log, $(3) line of a pass
define expect_test_pass
	@if ! grep -q '$(3)' $(2); then echo "$(1): no '$(3)' in $(2)"; tail -n 20 $(2); exit 1; fi
endef

# $(1) case, $(2) command, $(3) expected line
define expect_test_failure
	@if $(2) > $(TEST_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest $(1): the check passed a bad input"; exit 1; \
	fi
	@if ! grep -q -e '$(3)' $(TEST_SELFTEST_DIR)/$(1).log; then \
	  echo "selftest $(1): the check failed without '$(3)'"; tail -n 10 $(TEST_SELFTEST_DIR)/$(1).log; exit 1; \
	fi
	@echo "selftest $(1): failed as expected"; grep -e '$(3)' $(TEST_SELFTEST_DIR)/$(1).log | head -n 3
endef

# SCAN SHIFT
# The chain list from placement gives the lengths that the bench expects. The trace reads the same chains
# out of the netlist, and either one failing fails the target.
scan-shift: $(TEST_CELLS)
	@test -r $(SCAN_NETLIST) || { echo "scan-shift: cannot read $(SCAN_NETLIST)"; exit 1; }
	@rm -f $(TEST_DIR)/chains.args $(TEST_DIR)/scan_shift.log
	@start=$$(date +%s); \
	$(TEST_TRACE) $(SCAN_NETLIST) $(SCAN_CHAINS) $(TEST_DIR)/chains.args > $(TEST_DIR)/scan_trace.log 2>&1; \
	trace=$$?; \
	cat $(TEST_DIR)/scan_trace.log; \
	test -r $(TEST_DIR)/chains.args || exit 1; \
	$(TEST_NETLIST_SIM) $(SCAN_NETLIST) tb/kvlc_scan_tb.sv -f $(TEST_DIR)/chains.args --top kvlc_scan_tb \
	  > $(TEST_DIR)/scan_shift.log 2>&1; \
	simulation=$$?; \
	grep -E '^(chain|SCAN)' $(TEST_DIR)/scan_shift.log || tail -n 20 $(TEST_DIR)/scan_shift.log; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s, trace exit $$trace, simulation exit $$simulation"; \
	test $$trace -eq 0 -a $$simulation -eq 0
	$(call expect_test_pass,scan-shift,$(TEST_DIR)/scan_shift.log,^SCAN PASS)

# Two broken copies of the netlist: chain 3 with flops 100 and 200 swapping their scan inputs, which
# shortens it by 100, and chain 5 with the scan enable of flop 300 tied low, which the trace does not see
SWAPPED_LENGTH = $(shell awk '/^chain 3 / { print $$5 - 100 }' $(SCAN_CHAINS))

scan-shift-selftest: $(TEST_CELLS)
	@mkdir -p $(TEST_SELFTEST_DIR)
	@test -n "$(SWAPPED_LENGTH)" || { echo "scan-shift-selftest: no chain 3 in $(SCAN_CHAINS)"; exit 1; }
	tclsh scripts/scan_shift.tcl break swap $(SCAN_NETLIST) $(SCAN_CHAINS) $(TEST_SELFTEST_DIR)/swap.v 3 100 200
	$(call expect_test_failure,swap_trace,$(TEST_TRACE) $(TEST_SELFTEST_DIR)/swap.v $(SCAN_CHAINS) $(TEST_SELFTEST_DIR)/swap.args,^trace chain 3: $(SWAPPED_LENGTH) flops.*FAIL$$)
	$(call expect_test_failure,swap,$(TEST_NETLIST_SIM) $(TEST_SELFTEST_DIR)/swap.v tb/kvlc_scan_tb.sv -f $(TEST_SELFTEST_DIR)/swap.args --top kvlc_scan_tb,^chain 3: .* follows scan_in by $(SWAPPED_LENGTH) cycles. FAIL$$)
	tclsh scripts/scan_shift.tcl break enable $(SCAN_NETLIST) $(SCAN_CHAINS) $(TEST_SELFTEST_DIR)/enable.v 5 300
	$(TEST_TRACE) $(TEST_SELFTEST_DIR)/enable.v $(SCAN_CHAINS) $(TEST_SELFTEST_DIR)/enable.args > $(TEST_SELFTEST_DIR)/enable_trace.log
	$(call expect_test_failure,enable,$(TEST_NETLIST_SIM) $(TEST_SELFTEST_DIR)/enable.v tb/kvlc_scan_tb.sv -f $(TEST_SELFTEST_DIR)/enable.args --top kvlc_scan_tb,^chain 5: .* FAIL$$)
	@echo "selftest: the scan shift check failed every broken chain"

# FOUR-STATE RESET CHECK
four-state: four-state-rtl four-state-netlist

four-state-rtl: $(TEST_CELLS)
	@rm -f $(TEST_DIR)/xcheck_rtl.log
	$(TEST_SIM) $(TEST_RTL) tb/kvlc_xcheck_tb.sv --top kvlc_xcheck_tb > $(TEST_DIR)/xcheck_rtl.log 2>&1 \
	  || { tail -n 30 $(TEST_DIR)/xcheck_rtl.log; exit 1; }
	$(call expect_test_pass,four-state-rtl,$(TEST_DIR)/xcheck_rtl.log,^XCHECK PASS)
	@grep '^XCHECK' $(TEST_DIR)/xcheck_rtl.log

four-state-netlist: $(TEST_CELLS)
	@test -r $(XCHECK_NETLIST) || { echo "four-state-netlist: cannot read $(XCHECK_NETLIST)"; exit 1; }
	@rm -f $(TEST_DIR)/xcheck_netlist.log
	$(TEST_NETLIST_SIM) $(XCHECK_NETLIST) tb/kvlc_xcheck_tb.sv --top kvlc_xcheck_tb > $(TEST_DIR)/xcheck_netlist.log 2>&1 \
	  || { tail -n 30 $(TEST_DIR)/xcheck_netlist.log; exit 1; }
	$(call expect_test_pass,four-state-netlist,$(TEST_DIR)/xcheck_netlist.log,^XCHECK PASS)
	@grep '^XCHECK' $(TEST_DIR)/xcheck_netlist.log

# The stream valid register loses its reset, in a copy of the RTL and in a copy of the netlist. The bench
# holds the stream sink not ready after reset, so the register stays unknown.
XCHECK_BAD_RTL = $(TEST_SELFTEST_DIR)/kvlc_asm.sv
XCHECK_BAD_NETLIST = $(TEST_SELFTEST_DIR)/no_valid_reset.v

four-state-selftest: $(TEST_CELLS)
	@mkdir -p $(TEST_SELFTEST_DIR)
	@test -r $(XCHECK_NETLIST) || { echo "four-state-selftest: cannot read $(XCHECK_NETLIST)"; exit 1; }
	sed '/if (!rst_n) begin/{n;/^      out_valid <= 1.b0;$$/d}' rtl/kvlc_asm.sv > $(XCHECK_BAD_RTL)
	! cmp -s rtl/kvlc_asm.sv $(XCHECK_BAD_RTL)
	$(call expect_test_failure,no_valid_reset_rtl,$(TEST_SIM) $(patsubst rtl/kvlc_asm.sv,$(XCHECK_BAD_RTL),$(TEST_RTL)) tb/kvlc_xcheck_tb.sv --top kvlc_xcheck_tb,m_axis_tvalid is x)
	awk '/u_asm\.out_valid\$$_/ { found = 1 } found && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)") { found = 0 } { print }' \
	  $(XCHECK_NETLIST) > $(XCHECK_BAD_NETLIST)
	! cmp -s $(XCHECK_NETLIST) $(XCHECK_BAD_NETLIST)
	$(call expect_test_failure,no_valid_reset_netlist,$(TEST_NETLIST_SIM) $(XCHECK_BAD_NETLIST) tb/kvlc_xcheck_tb.sv --top kvlc_xcheck_tb,m_axis_tvalid is x)
	@echo "selftest: the four-state check failed both registers left without a reset"
