DESIGN := kalymnos_vlc

# REVISIONS
# Revision A is the released layout. Revision B lays out the same RTL again from a netlist of its own, in a
# build folder of its own and with its own settings read over the common ones (make REV=b ...).
REV ?= a
ifeq ($(REV),b)
BUILD ?= build/$(DESIGN)_b
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_SETTINGS = flow/revision_b.tcl
POWER_DIR = $(BUILD)/power$(GRADE_SUFFIX)
else
# The settings file and the netlist reach the flow through the environment, so a make of revision A called from
# one of revision B (the count check's self-test) must not inherit revision B's
LAYOUT_SETTINGS =
NETLIST = $(BUILD)/synth/$(DESIGN).v
endif
BUILD ?= build/$(DESIGN)
REV_SUFFIX = $(if $(filter b,$(REV)),_b)
CHECKS_ROOT = $(if $(REV_SUFFIX),$(BUILD)/checks,build/checks)
TEST_ROOT = $(if $(REV_SUFFIX),$(BUILD)/scan,build/scan)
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
-include eco/revision2.mk
-include tools/revision2.mk
-include scripts/diagnosis.mk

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

.PHONY: ci ci-function ci-early ci-selftests ci-spares ci-revision2 ci-revision-b tools-present

tools-present:
	@for tool in signoff verilator openroad tclsh python3 patch; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	signoff run signoff/kalymnos_vlc.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function -j $(SIGNOFF_JOBS)
	signoff run signoff/kalymnos_vlc_160.toml --only lock --out build/signoff/ci-lock-160 -j $(SIGNOFF_JOBS)

ci-early: $(LAYOUT)/4_place.odb
	signoff run signoff/$(DESIGN)$(REV_SUFFIX).toml --early $(LAYOUT)/4_place.def \
	  --out build/signoff/ci-early$(REV_SUFFIX) -j $(SIGNOFF_JOBS)

ci-selftests: check-floorplan-selftest packer-test packer-test-selftest cases-selftest ci-spares ci-revision2

# The spare report on the placed layout, and its self-test
ci-spares: $(LAYOUT)/4_place.odb
	$(MAKE) --no-print-directory check-spares check-spares-selftest SPARES_DEF=$(LAYOUT)/4_place.def \
	  SPARES_BUILD=$(LAYOUT)/spares_placed SPARES_REPORT=$(LAYOUT)/spares_placed/spares.rpt

# Revision 2's sources, cases and mutant of the new row, and the frozen layer lists of the metal configurations
ci-revision2:
	$(MAKE) --no-print-directory revision2-sources revision2-sources-selftest revision2-cases revision2-mutant \
	  metal-layers-list metal-layers-list-selftest

# Revision B through placement, with the floorplan check, equivalence and the early sign-off
ci-revision-b:
	$(MAKE) --no-print-directory REV=b ci-flow equivalence-place ci-early

CI_STEPS = ci-function ci-flow equivalence-place ci-early ci-selftests ci-revision-b

ci: tools-present $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Revision A's base and ECO revision and the metal revision 2 of each, and revision B's base and ECO revision,
# at both grades: the sign-off command on each of the twelve configurations, with the figures recorded in
# runs/signoff.csv, in batches of four side by side, each run pinned to its own cores with as many threads;
# then for each revision the equivalence of the ECO's netlist with the RTL, the project's own checks of what
# the command does not measure on each layout at each grade, the spare report and layer digests of each
# layout, the final report, and the hand-off views. Every part runs, and any failure fails the target. Runs of
# a batch start two minutes apart, so that no two rewrite runs/signoff.csv at the same moment.
SIGNOFF_BATCHES ?= $(DESIGN):0-3,$(DESIGN)_eco:4-7,$(DESIGN)_160:8-11,$(DESIGN)_eco_160:12-14 \
  $(DESIGN)_metal:0-3,$(DESIGN)_eco_metal:4-7,$(DESIGN)_metal_160:8-11,$(DESIGN)_eco_metal_160:12-14 \
  $(DESIGN)_b:0-3,$(DESIGN)_b_eco:4-7,$(DESIGN)_b_160:8-11,$(DESIGN)_b_eco_160:12-14
SIGNOFF_CONFIGS = $(foreach batch,$(SIGNOFF_BATCHES),$(foreach run,$(subst $(comma), ,$(batch)),$(firstword $(subst :, ,$(run)))))
SIGNOFF_RECORD ?= --record
OWN_CHECKS = check-own idle-power
GRADES = 137 160
METAL_DIR = $(BUILD)/metal
ECO_METAL_DIR = $(BUILD)/eco_metal

.PHONY: signoff signoff-runs signoff-batch revision-checks grade-checks layout-records metal-checks metal-revision-checks

signoff: layout eco metal eco-metal synth-metal
	status=0; \
	$(MAKE) REV=b layout eco || status=1; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) revision-checks || status=1; \
	$(MAKE) REV=b revision-checks || status=1; \
	exit $$status

# REVISION B'S BUFFERS, INVERTERS AND DELAY CELLS
# Counted by cell function, whoever made them, the clock tree and the spare groups apart: at most release 1.5's
# revision B under the same rule (9,538, run r022). The same check on revision A's build (12,444) must fail.
REVISION_B_COUNT_LIMIT = 9538

.PHONY: revision-b-count revision-b-count-selftest

revision-b-count:
	$(MAKE) --no-print-directory REV=b diagnosis-check DIAG_COUNT=function DIAG_COUNT_LIMIT=$(REVISION_B_COUNT_LIMIT)

revision-b-count-selftest:
	@mkdir -p build/$(DESIGN)/diagnosis
	@if $(MAKE) --no-print-directory REV=a diagnosis-check DIAG_BUILD=build/$(DESIGN) DIAG_COUNT=function \
	  DIAG_COUNT_LIMIT=$(REVISION_B_COUNT_LIMIT) > build/$(DESIGN)/diagnosis/count_selftest.log 2>&1; then \
	  echo "selftest: revision B's count check passed revision A's build"; exit 1; fi
	@grep '^FAIL function count' build/$(DESIGN)/diagnosis/count_selftest.log || \
	  { echo "selftest: the check failed revision A's build without naming its count"; \
	    tail -n 5 build/$(DESIGN)/diagnosis/count_selftest.log; exit 1; }
	@echo "selftest: revision B's count check failed revision A's build as it should"

# Everything after the sign-off runs, for the revision that REV names
revision-checks:
	status=0; \
	for check in scan-shift four-state; do $(MAKE) $$check TEST_DIR=$(TEST_ROOT) || status=1; done; \
	$(MAKE) eco-equivalence || status=1; \
	for grade in $(GRADES); do $(MAKE) grade-checks GRADE=$$grade || status=1; done; \
	$(MAKE) layout-records || status=1; \
	$(MAKE) route-overflow eco-networks || status=1; \
	$(if $(REV_SUFFIX),$(MAKE) revision-b-count revision-b-count-selftest || status=1;) \
	$(MAKE) final-report || status=1; \
	$(MAKE) $(if $(REV_SUFFIX),base-views eco-views,hand-off) VIEWS_PARASITICS=build/signoff/$(DESIGN)$(REV_SUFFIX)/parasitics \
	  ECO_VIEWS_PARASITICS=build/signoff/$(DESIGN)$(REV_SUFFIX)_eco/parasitics || status=1; \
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

# Spare report and digests of each layout. The base layers of the base and the ECO revision must equal those
# recorded with release 1.3, and every layer of each must equal its per-layer record. Each metal revision may
# differ from its start's record only on the layers that the change file declares.
# Revision B has per-layer records of its own, and no base digest or metal revision.
BASE_DIGEST_RECORDS = $(if $(REV_SUFFIX),,$(LAYOUT):runs/base_layers.txt $(BUILD)/eco:runs/base_layers_eco.txt)
LAYER_RECORDS = $(LAYOUT):runs/layers$(REV_SUFFIX)_base.txt $(BUILD)/eco:runs/layers$(REV_SUFFIX)_eco.txt
METAL_LAYER_RECORDS = $(if $(REV_SUFFIX),,$(METAL_DIR):runs/layers_base.txt $(ECO_METAL_DIR):runs/layers_eco.txt)

# The change file names the spares that it takes, by lane
METAL_USED_SPARES = $(shell echo 'source $(METAL_CHANGE); dict for {use names} $$metal_used_spares \
  {foreach name $$names {puts -nonewline "$$use:$$name "}}' | tclsh)

layout-records:
	status=0; \
	for layout in $(LAYOUT) $(BUILD)/eco; do \
	  $(MAKE) --no-print-directory check-spares SPARES_DEF=$$layout/6_final.def SPARES_BUILD=$$layout/spares \
	    SPARES_REPORT=$$layout/spares/spares.rpt || status=1; \
	done; \
	for layout in $(if $(REV_SUFFIX),,$(METAL_DIR) $(ECO_METAL_DIR)); do \
	  $(MAKE) --no-print-directory check-spares SPARES_DEF=$$layout/6_final.def SPARES_BUILD=$$layout/spares \
	    SPARES_REPORT=$$layout/spares/spares.rpt SPARES_USED='$(METAL_USED_SPARES)' || status=1; \
	done; \
	for pair in $(BASE_DIGEST_RECORDS); do \
	  $(MAKE) --no-print-directory base-digest-check BASE_GDS=$${pair%%:*}/6_final.gds BASE_DIGEST_RECORD=$${pair#*:} \
	    || status=1; \
	done; \
	for pair in $(LAYER_RECORDS); do \
	  $(MAKE) --no-print-directory layer-digest-check LAYER_GDS=$${pair%%:*}/6_final.gds LAYER_RECORD=$${pair#*:} \
	    || status=1; \
	done; \
	for pair in $(METAL_LAYER_RECORDS); do \
	  $(MAKE) --no-print-directory layer-digest-check LAYER_GDS=$${pair%%:*}/6_final.gds LAYER_RECORD=$${pair#*:} \
	    LAYER_DECLARED=$(METAL_DECLARED) || status=1; \
	done; \
	$(if $(REV_SUFFIX),,$(MAKE) --no-print-directory metal-layers-list || status=1;) \
	exit $$status

# The own checks of both revisions at one grade, against the grade's constraints and the parasitics of its
# sign-off runs
grade-checks:
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_PARASITICS=build/signoff/$(DESIGN)$(REV_SUFFIX)$(GRADE_SUFFIX)/parasitics \
	  CHECKS_BUILD=$(CHECKS_ROOT)$(GRADE_SUFFIX) || status=1; \
	$(MAKE) eco-checks ECO_PARASITICS=build/signoff/$(DESIGN)$(REV_SUFFIX)_eco$(GRADE_SUFFIX)/parasitics || status=1; \
	$(if $(REV_SUFFIX),,$(MAKE) metal-checks || status=1;) \
	exit $$status

# The own checks of each metal revision, on its layout, netlist and the parasitics of its sign-off run: the
# clock tree, port registers, outline, TopMetal2, clock slew, power sources and scan hops, the changed paths of
# each lane, scan shift through every chain, the four-state run of the netlist and idle power, and for the ECO
# revision's metal revision its
# port slack against the ECO's constraints. The power rules read the netlist and DEF of a layout folder, so
# the revision's are linked into one of their own, whose database the base flow is told to leave alone.
# Each entry is a layout folder, its configuration and its grade's constraints.
METAL_REVISIONS = $(METAL_DIR):$(DESIGN)_metal:$(MODE_SDC_DIR) $(ECO_METAL_DIR):$(DESIGN)_eco_metal:$(ECO_MODE_SDC_DIR)

metal-checks: $(METAL_DIR)/6_final.gds $(ECO_METAL_DIR)/6_final.gds
	status=0; \
	for revision in $(METAL_REVISIONS); do \
	  set -- $$(echo $$revision | tr : ' '); \
	  $(MAKE) --no-print-directory metal-revision-checks METAL_CHECKED=$$1 \
	    METAL_PARASITICS=build/signoff/$$2$(GRADE_SUFFIX)/parasitics METAL_SDC_DIR=$$3 || status=1; \
	done; \
	$(MAKE) --no-print-directory port-slack ECO=$(ECO_METAL_DIR) ECO_CHECKS=$(ECO_METAL_DIR)/checks$(GRADE_SUFFIX) \
	  ECO_PARASITICS=build/signoff/$(DESIGN)_eco_metal$(GRADE_SUFFIX)/parasitics || status=1; \
	exit $$status

METAL_POWER_LAYOUT = $(METAL_CHECKED)/power$(GRADE_SUFFIX)/layout

metal-revision-checks:
	status=0; \
	$(MAKE) -k check-own CHECK_DEF=$(METAL_CHECKED)/6_final.def CHECK_GDS=$(METAL_CHECKED)/6_final.gds \
	  CHECK_PARASITICS=$(METAL_PARASITICS) CHECKS_BUILD=$(METAL_CHECKED)/checks$(GRADE_SUFFIX) || status=1; \
	$(MAKE) metal-paths METAL_PATHS_DEF=$(METAL_CHECKED)/6_final.def METAL_PATHS_SDC=$(METAL_SDC_DIR)/func.sdc \
	  METAL_PATHS_PARASITICS=$(METAL_PARASITICS) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_CHECKED)/6_final.v SCAN_CHAINS=$(LAYOUT)/scan_chains.txt \
	  TEST_DIR=$(METAL_CHECKED)/scan$(GRADE_SUFFIX) || status=1; \
	$(MAKE) four-state-netlist XCHECK_NETLIST=$(METAL_CHECKED)/6_final.v TEST_DIR=$(METAL_CHECKED)/scan$(GRADE_SUFFIX) \
	  || status=1; \
	mkdir -p $(METAL_POWER_LAYOUT); \
	ln -sf ../../6_final.v ../../6_final.def $(METAL_POWER_LAYOUT)/; \
	$(MAKE) idle-power LAYOUT=$(METAL_POWER_LAYOUT) POWER_DIR=$(METAL_CHECKED)/power$(GRADE_SUFFIX) \
	  POWER_SPEF=$(METAL_PARASITICS)/typ_1p20V_25C.spef POWER_SOURCE=$(BUILD)/revision2 \
	  POWER_DEFINES=+define+KVLC_METAL_REVISION=2 -o $(METAL_POWER_LAYOUT)/6_final.odb || status=1; \
	exit $$status
