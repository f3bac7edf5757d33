# METAL REVISION 2 IN POPPY
# The known-answer cases on revision 2's copy, then on a further copy with the
# new row's threshold moved from class_value 31 to 32. The mutant's run must
# fail and name a revision-2 case.
REVISION2_MUTANT_DIR = $(BUILD)/revision2_mutant

revision2_sim = timeout 300 poppy sim --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  +define+KVLC_METAL_REVISION=2 $(CASES_SRAM_MODELS) $(addprefix $(1)/,$(CASES_CELL_MODELS) $(CASES_RTL) $(CASES_BENCH)) \
  --top kvlc_tb +test=cases +period_ns=7.2727

.PHONY: revision2-cases revision2-mutant

revision2-cases: revision2-sources
	$(call revision2_sim,$(REVISION2_DIR)) > $(REVISION2_DIR)/cases.log 2>&1 || { tail -n 20 $(REVISION2_DIR)/cases.log; exit 1; }
	@tail -n 1 $(REVISION2_DIR)/cases.log | grep -qx 'BENCH PASS' || { tail -n 20 $(REVISION2_DIR)/cases.log; exit 1; }
	@grep -E '^(known-answer|slices checked)' $(REVISION2_DIR)/cases.log

revision2-mutant: revision2-cases
	@rm -rf $(REVISION2_MUTANT_DIR) && mkdir -p $(REVISION2_MUTANT_DIR)
	cp -r $(REVISION2_DIR)/rtl $(REVISION2_DIR)/tb $(REVISION2_MUTANT_DIR)/
	sed -i "s/(class_value < 17'd31)/(class_value < 17'd32)/" $(REVISION2_MUTANT_DIR)/rtl/kvlc_codebook.sv
	[ "$$(diff $(REVISION2_DIR)/rtl/kvlc_codebook.sv $(REVISION2_MUTANT_DIR)/rtl/kvlc_codebook.sv | grep -c '^>')" = 1 ]
	@if $(call revision2_sim,$(REVISION2_MUTANT_DIR)) > $(REVISION2_MUTANT_DIR)/cases.log 2>&1; then \
	  echo "revision2-mutant: the run passed with the mutant in the new row"; exit 1; fi
	@grep -q '^BENCH FAIL' $(REVISION2_MUTANT_DIR)/cases.log || \
	  { echo "revision2-mutant: no BENCH FAIL"; tail -n 10 $(REVISION2_MUTANT_DIR)/cases.log; exit 1; }
	@grep -q 'CHECK FAILED.*case rev2_' $(REVISION2_MUTANT_DIR)/cases.log || \
	  { echo "revision2-mutant: no failure names a revision-2 case"; tail -n 10 $(REVISION2_MUTANT_DIR)/cases.log; exit 1; }
	@grep -E '^(CHECK FAILED|BENCH FAIL)' $(REVISION2_MUTANT_DIR)/cases.log
	@echo "revision2-mutant: the cases run caught class_value >= 32 in place of >= 31"
