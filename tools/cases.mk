# KNOWN-ANSWER CASES
# The bench's cases run in Poppy, and a self-test on a copy of tests/cases in
# which one expected byte is changed. The run must fail and name that byte.
CASES_DIR ?= $(BUILD)/cases
CASES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES_SRAM_MODELS = $(addprefix $(CASES_KIT)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
CASES_CELL_MODELS = tb/sg13g2_slgcp_1.sv tb/sg13g2_tiehi.sv tb/sg13g2_tielo.sv
CASES_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
CASES_BENCH := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
CASES_SIM = timeout 300 poppy sim --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  $(CASES_SRAM_MODELS) $(CASES_CELL_MODELS) $(CASES_RTL) $(CASES_BENCH) --top kvlc_tb +test=cases +period_ns=7.2727

# Byte 9 of dc_steps is 0x7E, the second byte of the second line
CASES_FLIPPED = $(CASES_DIR)/flipped
CASES_FAILURE = CHECK FAILED.*case dc_steps byte 9: expected 7f, stream has 7e

.PHONY: cases cases-selftest

cases:
	@mkdir -p $(CASES_DIR)
	$(CASES_SIM) > $(CASES_DIR)/cases.log 2>&1 || { tail -n 20 $(CASES_DIR)/cases.log; exit 1; }
	@tail -n 1 $(CASES_DIR)/cases.log | grep -qx 'BENCH PASS' || { tail -n 20 $(CASES_DIR)/cases.log; exit 1; }
	@grep -E '^(known-answer|slices checked)' $(CASES_DIR)/cases.log

cases-selftest:
	@rm -rf $(CASES_FLIPPED) && mkdir -p $(CASES_FLIPPED)
	cp tests/cases/* $(CASES_FLIPPED)/
	sed -i '2s/^01 7E /01 7F /' $(CASES_FLIPPED)/dc_steps.bytes
	! cmp -s tests/cases/dc_steps.bytes $(CASES_FLIPPED)/dc_steps.bytes
	@if $(CASES_SIM) +cases=$(CASES_FLIPPED) > $(CASES_DIR)/flipped.log 2>&1; then \
	  echo "cases-selftest: the run passed a wrong expected byte"; exit 1; fi
	@grep -q '^BENCH FAIL' $(CASES_DIR)/flipped.log || { echo "cases-selftest: no BENCH FAIL"; tail -n 10 $(CASES_DIR)/flipped.log; exit 1; }
	@grep -q '$(CASES_FAILURE)' $(CASES_DIR)/flipped.log || { echo "cases-selftest: no failure naming byte 9"; tail -n 10 $(CASES_DIR)/flipped.log; exit 1; }
	@grep -E '^(CHECK FAILED|BENCH FAIL)' $(CASES_DIR)/flipped.log
	@echo "selftest: the cases run failed on byte 9 of dc_steps"
