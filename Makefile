DESIGN := kalymnos_vlc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: signoff

include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include tools/test.mk
include tools/cases.mk
-include scripts/checks.mk
-include tools/eco.mk

.PHONY: gds layout picture-final

gds: $(LAYOUT)/6_final.gds
layout: gds picture-final
picture-final: $(LAYOUT)/6_final.png

# GDS
# The DEF is streamed with the kit's layer map, and every cell and SRAM takes its layout from the kit's GDS
KIT = $(PDK_ROOT)/ihp-sg13g2
LAYER_MAP = $(KIT)/libs.tech/klayout/tech/sg13g2.map
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_LEFS = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
CELL_LAYOUTS = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
comma := ,
space := $(subst ,, )

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.def
	strm2gds --lefdef-map $(LAYER_MAP) --lefdef-no-implicit-lef \
	  --lefdef-lefs $(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(subst $(space),$(comma),$(CELL_LAYOUTS)) \
	  $< $@ > $(LAYOUT)/logs/6_final_gds.log 2>&1

# ROUTED PICTURE
$(LAYOUT)/6_final.png: $(LAYOUT)/6_final.def flow/picture.tcl
	PICTURE_DEF=$(LAYOUT)/6_final.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT)/logs/picture_final.log 2>&1

# CONTINUOUS INTEGRATION
# The function checks, the flow through placement with its checks, equivalence
# of the placed netlist, the early sign-off on the placed DEF and the unit and
# self tests. Any failure stops the run.
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-early ci-selftests tools-present

tools-present:
	@for tool in signoff verilator openroad tclsh python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	signoff run signoff/kalymnos_vlc.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(LAYOUT)/4_place.odb
	signoff run signoff/kalymnos_vlc.toml --early $(LAYOUT)/4_place.def \
	  --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

ci-selftests: check-floorplan-selftest packer-test packer-test-selftest cases-selftest

CI_STEPS = ci-function ci-flow equivalence-place ci-early ci-selftests

ci: tools-present $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Both revisions from their layouts: the sign-off command on each configuration, side by side, with the
# figures recorded in runs/signoff.csv, then the equivalence of the ECO's netlist with the RTL, the project's
# own checks of what the command does not measure on each, and the hand-off views of both. Every part runs, and any failure fails the target. The second run
# starts two minutes later, so that the two do not rewrite runs/signoff.csv at the same moment.
SIGNOFF_OUT = build/signoff/$(DESIGN)
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco
SIGNOFF_THREADS ?= 7
SIGNOFF_RECORD ?= --record
OWN_CHECKS = check-own scan-shift four-state idle-power

.PHONY: signoff

signoff: layout eco
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/kalymnos_vlc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1 & base=$$!; \
	sleep 120; \
	signoff run signoff/kalymnos_vlc_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; done; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) eco-checks ECO_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) hand-off VIEWS_PARASITICS=$(SIGNOFF_OUT)/parasitics ECO_VIEWS_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
	  || status=1; \
	exit $$status
