SYNTH_DIR ?= $(BUILD)/synth
EQCHECK_DIR = $(BUILD)/eqcheck
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
SYNTH_PIN = taskset -c $(SYNTH_CPUS)
# Revision B's netlist leaves fan-out trees to placement, which buffers by location
SYNTH_FIGURES ?= $(if $(filter b,$(REV)),hand_over 0)
SYNTH_OPTIONS ?= $(if $(filter b,$(REV)),-effort max)

SYNTH_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SYNTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-metal eqcheck eqcheck-place

# SYNTHESIS
synth: $(SYNTH_DIR)/kalymnos_vlc.v

# Redone when the content of an input or an option changes, not its date, so that a source edited while
# synthesis runs is read again
SYNTH_INPUTS = tools/synth.tcl constraints/160/kalymnos_vlc.sdc constraints/kalymnos_vlc.sdc constraints/common.tcl

define synth_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "options $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/kalymnos_vlc.sum: $(SYNTH_INPUTS) $(SYNTH_RTL) FORCE
	$(call synth_sum,$(SYNTH_INPUTS) $(SYNTH_RTL),$(SYNTH_FIGURES) $(SYNTH_OPTIONS))

$(SYNTH_DIR)/kalymnos_vlc.v: $(SYNTH_DIR)/kalymnos_vlc.sum
	mkdir -p $(SYNTH_DIR)
	SYNTH_FIGURES='$(SYNTH_FIGURES)' SYNTH_OPTIONS='$(SYNTH_OPTIONS)' $(SYNTH_PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04[06]\]|cells [0-9]+, area|without buffers|standard cells)' $(SYNTH_DIR)/synth.log

# METAL REVISION 2
# Revision 2's patched copy of the sources with the macros of the metal revisions' design file. The copy is
# written first, so that the netlist's prerequisites exist when it is judged.
SYNTH_METAL_DIR = $(BUILD)/synth_metal
SYNTH_METAL_RTL := $(shell python3 -c 'import json; print(*json.load(open("design_metal.json"))["files"])')
SYNTH_METAL_DEFINES := $(shell python3 -c 'import json; print(*("+define+" + d for d in json.load(open("design_metal.json"))["defines"]))')

synth-metal:
	$(MAKE) --no-print-directory revision2-sources
	$(MAKE) --no-print-directory $(SYNTH_METAL_DIR)/kalymnos_vlc.v

$(SYNTH_METAL_DIR)/kalymnos_vlc.sum: $(SYNTH_INPUTS) design_metal.json $(SYNTH_METAL_RTL) FORCE
	$(call synth_sum,$(SYNTH_INPUTS) design_metal.json $(SYNTH_METAL_RTL),$(SYNTH_METAL_DEFINES))

$(SYNTH_METAL_DIR)/kalymnos_vlc.v: $(SYNTH_METAL_DIR)/kalymnos_vlc.sum
	mkdir -p $(SYNTH_METAL_DIR)
	$(SYNTH_PIN) gatesyn tools/synth.tcl $(SYNTH_METAL_DIR) $(SYNTH_THREADS) $(SYNTH_METAL_DEFINES) $(SYNTH_METAL_RTL) \
	  > $(SYNTH_METAL_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_METAL_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04[06]\]|cells [0-9]+, area|without buffers|standard cells)' $(SYNTH_METAL_DIR)/synth.log

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each job runs in the
# resolved folder with its inputs in in/ below it.
eqcheck: $(SYNTH_DIR)/kalymnos_vlc.v
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth/in
	$(SYNTH_PIN) gatesyn ref --top kalymnos_vlc $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --findings $(EQCHECK_DIR)/synth/in/ref.findings -o $(EQCHECK_DIR)/synth/in/ref.v $(SYNTH_RTL)
	cp $(SYNTH_DIR)/kalymnos_vlc.v $(EQCHECK_DIR)/synth/in/kalymnos_vlc.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/stages
	sed -e 's|@KIT@|$(SYNTH_KIT)|g' -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/synth.yaml > $(EQCHECK_DIR)/synth/job.yaml
	cd "$$(readlink -f $(EQCHECK_DIR)/synth)" && $(SYNTH_PIN) eqcheck --config job.yaml

# The placement stage writes its netlist beside the database.
eqcheck-place: $(BUILD)/layout/4_place.odb $(SYNTH_DIR)/kalymnos_vlc.v
	rm -rf $(EQCHECK_DIR)/place
	mkdir -p $(EQCHECK_DIR)/place/in
	$(SYNTH_PIN) gatesyn ref --top kalymnos_vlc $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/place/in/ref.findings -o $(EQCHECK_DIR)/place/in/ref.v $(SYNTH_RTL)
	tclsh tools/eqcheck/drop_ports.tcl $(BUILD)/layout/4_place.v $(EQCHECK_DIR)/place/in/kalymnos_vlc.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/place/in/stages
	sed -e 's|@KIT@|$(SYNTH_KIT)|g' -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/place.yaml > $(EQCHECK_DIR)/place/job.yaml
	cd "$$(readlink -f $(EQCHECK_DIR)/place)" && $(SYNTH_PIN) eqcheck --config job.yaml

# Tool-neutral names for the equivalence targets
.PHONY: equivalence equivalence-place
equivalence: eqcheck
equivalence-place: eqcheck-place
