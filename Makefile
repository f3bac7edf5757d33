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

.PHONY: ci ci-function ci-early ci-selftests ci-spares tools-present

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

ci-selftests: check-floorplan-selftest packer-test packer-test-selftest cases-selftest ci-spares

# The spare report on the placed layout, and its self-test
ci-spares: $(LAYOUT)/4_place.odb
	$(MAKE) --no-print-directory check-spares check-spares-selftest SPARES_DEF=$(LAYOUT)/4_place.def \
	  SPARES_BUILD=$(LAYOUT)/spares_placed SPARES_REPORT=$(LAYOUT)/spares_placed/spares.rpt

CI_STEPS = ci-function ci-flow equivalence-place ci-early ci-selftests

ci: tools-present $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Both revisions and the trial metal revision at both grades: the sign-off command on each of the six
# configurations, with the figures recorded in runs/signoff.csv, the four of the two revisions side by side and
# then the two of the metal revision, each run pinned to its own cores with as many threads; then the
# equivalence of the ECO's netlist with the RTL, the project's own checks of what the command does not
# measure on each layout at each grade, the spare report and base-layer digest of each layout, the final
# report, and the hand-off views of both revisions. Every part runs, and any failure fails the target. Runs
# of a batch start two minutes apart, so that no two rewrite runs/signoff.csv at the same moment.
SIGNOFF_BATCHES ?= $(DESIGN):0-3,$(DESIGN)_eco:4-7,$(DESIGN)_160:8-11,$(DESIGN)_eco_160:12-14 \
  $(DESIGN)_metal:0-7,$(DESIGN)_metal_160:8-14
SIGNOFF_CONFIGS = $(foreach batch,$(SIGNOFF_BATCHES),$(foreach run,$(subst $(comma), ,$(batch)),$(firstword $(subst :, ,$(run)))))
SIGNOFF_RECORD ?= --record
OWN_CHECKS = check-own idle-power
GRADES = 137 160
METAL_DIR = $(BUILD)/metal

.PHONY: signoff signoff-runs signoff-batch grade-checks layout-records metal-checks

signoff: layout eco metal synth-metal
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	for check in scan-shift four-state; do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-equivalence || status=1; \
	for grade in $(GRADES); do $(MAKE) grade-checks GRADE=$$grade || status=1; done; \
	$(MAKE) layout-records || status=1; \
	$(MAKE) final-report || status=1; \
	$(MAKE) hand-off VIEWS_PARASITICS=build/signoff/$(DESIGN)/parasitics \
	  ECO_VIEWS_PARASITICS=build/signoff/$(DESIGN)_eco/parasitics || status=1; \
	exit $$status

signoff-runs:
	@mkdir -p build/signoff
	status=0; \
	for batch in $(SIGNOFF_BATCHES); do $(MAKE) --no-print-directory signoff-batch BATCH=$$batch || status=1; done; \
	grep -h '^SIGNOFF' $(SIGNOFF_CONFIGS:%=build/signoff/%.log); \
	exit $$status

signoff-batch:
	status=0; pids=; \
	for run in $(subst $(comma), ,$(BATCH)); do \
	  config=$${run%%:*}; cores=$${run#*:}; \
	  threads=$$(( $${cores#*-} - $${cores%-*} + 1 )); \
	  [ -z "$$pids" ] || sleep 120; \
	  taskset -c $$cores signoff run signoff/$$config.toml -j $$threads $(SIGNOFF_RECORD) --out build/signoff/$$config \
	    > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Spare report and base-layer digest of each layout. The digests of the base and the ECO must equal those
# recorded with the release, and the metal revision's must equal the base's.
BASE_DIGEST_RECORDS = $(LAYOUT):runs/base_layers.txt $(BUILD)/eco:runs/base_layers_eco.txt $(METAL_DIR):runs/base_layers.txt

# The trial's change names the spare gate that it takes
METAL_USED_SPARES = $(shell sed -n 's/^set revision_spare //p' flow/metal_change.tcl)

layout-records:
	status=0; \
	for layout in $(LAYOUT) $(BUILD)/eco; do \
	  $(MAKE) --no-print-directory check-spares SPARES_DEF=$$layout/6_final.def SPARES_BUILD=$$layout/spares \
	    SPARES_REPORT=$$layout/spares/spares.rpt || status=1; \
	done; \
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(METAL_DIR)/6_final.def SPARES_BUILD=$(METAL_DIR)/spares \
	  SPARES_REPORT=$(METAL_DIR)/spares/spares.rpt SPARES_USED='$(METAL_USED_SPARES)' || status=1; \
	for pair in $(BASE_DIGEST_RECORDS); do \
	  $(MAKE) --no-print-directory base-digest-check BASE_GDS=$${pair%%:*}/6_final.gds BASE_DIGEST_RECORD=$${pair#*:} \
	    || status=1; \
	done; \
	exit $$status

# The own checks of both revisions at one grade, against the grade's constraints and the parasitics of its
# sign-off runs
grade-checks:
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_PARASITICS=build/signoff/$(DESIGN)$(GRADE_SUFFIX)/parasitics \
	  CHECKS_BUILD=build/checks$(GRADE_SUFFIX) || status=1; \
	$(MAKE) eco-checks ECO_PARASITICS=build/signoff/$(DESIGN)_eco$(GRADE_SUFFIX)/parasitics || status=1; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

# The own checks of the metal revision, on its layout, netlist and the parasitics of its sign-off run. The power
# rules read the netlist and DEF of a layout folder, so the revision's are linked into one of their own, whose
# database the base flow is told to leave alone.
METAL_PARASITICS = build/signoff/$(DESIGN)_metal$(GRADE_SUFFIX)/parasitics
METAL_POWER_LAYOUT = $(METAL_DIR)/power$(GRADE_SUFFIX)/layout

metal-checks: $(METAL_DIR)/6_final.gds
	status=0; \
	$(MAKE) -k check-own CHECK_DEF=$(METAL_DIR)/6_final.def CHECK_GDS=$(METAL_DIR)/6_final.gds \
	  CHECK_PARASITICS=$(METAL_PARASITICS) CHECKS_BUILD=$(METAL_DIR)/checks$(GRADE_SUFFIX) || status=1; \
	mkdir -p $(METAL_POWER_LAYOUT); \
	ln -sf ../../6_final.v ../../6_final.def $(METAL_POWER_LAYOUT)/; \
	$(MAKE) idle-power LAYOUT=$(METAL_POWER_LAYOUT) POWER_DIR=$(METAL_DIR)/power$(GRADE_SUFFIX) \
	  POWER_SPEF=$(METAL_PARASITICS)/typ_1p20V_25C.spef -o $(METAL_POWER_LAYOUT)/6_final.odb || status=1; \
	exit $$status
