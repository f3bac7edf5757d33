DESIGN := kalymnos_vlc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: signoff

# GRADES
# 137 is the specification's 137.5 MHz; 160 is the 160 MHz grade. A grade's mode constraints stand in a
# folder of its own, and its own checks and power reports in folders of their own.
GRADE ?= 137
GRADE_SUFFIX = $(if $(filter 160,$(GRADE)),_160)
MODE_SDC_DIR = constraints$(if $(filter 160,$(GRADE)),/160)
ECO_MODE_SDC_DIR = constraints/eco$(if $(filter 160,$(GRADE)),/160)
GRADE_PERIOD = $(if $(filter 160,$(GRADE)),6.25,7.2727)

include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include tools/test.mk
include tools/cases.mk
-include scripts/checks.mk
-include tools/eco.mk
-include scripts/spares.mk
-include tools/metal.mk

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
	signoff run signoff/kalymnos_vlc_160.toml --only lock --out build/signoff/ci-lock-160 -j $(SIGNOFF_JOBS)

ci-early: $(LAYOUT)/4_place.odb
	signoff run signoff/kalymnos_vlc.toml --early $(LAYOUT)/4_place.def \
	  --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

ci-selftests: check-floorplan-selftest packer-test packer-test-selftest cases-selftest

CI_STEPS = ci-function ci-flow equivalence-place ci-early ci-selftests

ci: tools-present $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Both revisions at both grades from their layouts: the sign-off command on each of the four configurations,
# side by side, each pinned to its own cores with as many threads, with the figures recorded in runs/signoff.csv; then the
# equivalence of the ECO's netlist with the RTL, the project's own checks of what the command does not measure
# on each revision at each grade, and the hand-off views of both. Every part runs, and any failure fails the
# target. The runs start two minutes apart, so that no two rewrite runs/signoff.csv at the same moment.
SIGNOFF_CONFIGS = $(DESIGN) $(DESIGN)_eco $(DESIGN)_160 $(DESIGN)_eco_160
SIGNOFF_CORE_SETS ?= 0-3 4-7 8-11 12-14
SIGNOFF_RECORD ?= --record
OWN_CHECKS = check-own idle-power
GRADES = 137 160

.PHONY: signoff signoff-runs grade-checks

signoff: layout eco
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	for check in scan-shift four-state; do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-equivalence || status=1; \
	for grade in $(GRADES); do $(MAKE) grade-checks GRADE=$$grade || status=1; done; \
	$(MAKE) hand-off VIEWS_PARASITICS=build/signoff/$(DESIGN)/parasitics \
	  ECO_VIEWS_PARASITICS=build/signoff/$(DESIGN)_eco/parasitics || status=1; \
	exit $$status

signoff-runs:
	@mkdir -p build/signoff
	status=0; pids=; \
	set -- $(SIGNOFF_CORE_SETS); \
	for config in $(SIGNOFF_CONFIGS); do \
	  threads=$$(( $${1#*-} - $${1%-*} + 1 )); \
	  taskset -c $$1 signoff run signoff/$$config.toml -j $$threads $(SIGNOFF_RECORD) --out build/signoff/$$config \
	    > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; shift; \
	  [ $$config = $(lastword $(SIGNOFF_CONFIGS)) ] || sleep 120; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^SIGNOFF' $(SIGNOFF_CONFIGS:%=build/signoff/%.log); \
	exit $$status

# The own checks of both revisions at one grade, against the grade's constraints and the parasitics of its
# sign-off runs
grade-checks:
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_PARASITICS=build/signoff/$(DESIGN)$(GRADE_SUFFIX)/parasitics \
	  CHECKS_BUILD=build/checks$(GRADE_SUFFIX) || status=1; \
	$(MAKE) eco-checks ECO_PARASITICS=build/signoff/$(DESIGN)_eco$(GRADE_SUFFIX)/parasitics || status=1; \
	exit $$status
