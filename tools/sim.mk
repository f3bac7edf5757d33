# SIMULATION
# Unit test of the bit packer (R3 and R4 of the design review), in the
# simulator and in Verilator, and a self-test on a packer whose position adder
# drops bit 6 of the code length, which the bench must reject.
UNIT_DIR = $(BUILD)/unit
PACKER_TB = tb/kvlc_packer_tb.sv

.PHONY: packer-test packer-test-selftest

packer-test: rtl/kvlc_packer.sv $(PACKER_TB)
	mkdir -p $(UNIT_DIR)
	poppy sim rtl/kvlc_packer.sv $(PACKER_TB) --top kvlc_packer_tb --seed 1 > $(UNIT_DIR)/packer_poppy.log 2>&1 || true
	tail -n 1 $(UNIT_DIR)/packer_poppy.log | grep -qx 'BENCH PASS' || { tail -n 20 $(UNIT_DIR)/packer_poppy.log; exit 1; }
	verilator --binary --timing -j 2 --assert -Wno-fatal --top-module kvlc_packer_tb -Mdir $(UNIT_DIR)/obj_packer \
	  rtl/kvlc_packer.sv $(PACKER_TB) > $(UNIT_DIR)/packer_build.log 2>&1
	$(UNIT_DIR)/obj_packer/Vkvlc_packer_tb > $(UNIT_DIR)/packer_verilator.log 2>&1 || true
	grep -qx 'BENCH PASS' $(UNIT_DIR)/packer_verilator.log || { tail -n 20 $(UNIT_DIR)/packer_verilator.log; exit 1; }
	grep -h 'FIGURE' $(UNIT_DIR)/packer_poppy.log $(UNIT_DIR)/packer_verilator.log

packer-test-selftest: rtl/kvlc_packer.sv $(PACKER_TB)
	mkdir -p $(UNIT_DIR)
	sed "s/{1'b0, code_length}/{2'b0, code_length[5:0]}/" rtl/kvlc_packer.sv > $(UNIT_DIR)/bad_packer.sv
	grep -q "code_length\[5:0\]" $(UNIT_DIR)/bad_packer.sv
	poppy sim $(UNIT_DIR)/bad_packer.sv $(PACKER_TB) --top kvlc_packer_tb --seed 1 > $(UNIT_DIR)/bad_packer.log 2>&1 || true
	! grep -qx 'BENCH PASS' $(UNIT_DIR)/bad_packer.log
	grep -m1 'BENCH FAIL' $(UNIT_DIR)/bad_packer.log
