CHECKS_BUILD ?= build/checks
SPARES_DEF ?= $(LAYOUT)/6_final.def
SPARES_BUILD ?= $(CHECKS_BUILD)/spares
SPARES_REPORT ?= $(SPARES_BUILD)/spares.rpt
# Spare gates that a metal revision has connected
SPARES_USED ?=
SPARES_OPENROAD = timeout 1800 openroad -exit -no_splash -threads 2
SPARES_QUIET = sed -e '/^\[INFO ODB-0/d'
SPARES_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-spares check-spares-selftest base-digest base-digest-check base-digest-selftest
.PHONY: layer-digest layer-digest-check layer-digest-selftest

# SPARE CELLS
check-spares:
	@mkdir -p $(SPARES_BUILD) $(dir $(SPARES_REPORT))
	set -o pipefail; CHECK_DEF=$(SPARES_DEF) CHECK_REPORT=$(SPARES_REPORT) CHECK_USED_SPARES='$(SPARES_USED)' \
	  $(SPARES_OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(SPARES_BUILD)/spares.log | $(SPARES_QUIET)

# The group is taken out by its instances alone and its pins are dropped from the nets, which remain. The bad
# input must add a coverage miss to those of the layout itself.
SPARES_SELFTEST_GROUP ?= apb
SPARES_SELFTEST = $(SPARES_BUILD)/selftest
SPARES_CASE = $(SPARES_SELFTEST)/no_$(SPARES_SELFTEST_GROUP)

check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@grep -q -E '^ *- spare_$(SPARES_SELFTEST_GROUP)_[a-z]+[0-9]+ ' $(SPARES_DEF) || \
	  { echo "selftest: $(SPARES_DEF) has no spare group $(SPARES_SELFTEST_GROUP)"; exit 1; }
	awk -v cell='spare_$(SPARES_SELFTEST_GROUP)_[a-z]+[0-9]+' '$$0 ~ "^ *- " cell " " { next } \
	  { gsub("\\( " cell " [A-Za-z0-9_]+ \\)", ""); print }' $(SPARES_DEF) > $(SPARES_CASE).def
	-CHECK_DEF=$(SPARES_DEF) CHECK_REPORT=$(SPARES_SELFTEST)/layout.rpt $(SPARES_OPENROAD) scripts/check_spares.tcl \
	  > $(SPARES_SELFTEST)/layout.log 2>&1
	@if CHECK_DEF=$(SPARES_CASE).def CHECK_REPORT=$(SPARES_CASE).rpt $(SPARES_OPENROAD) scripts/check_spares.tcl \
	    > $(SPARES_CASE).log 2>&1; then \
	  echo "selftest: the check passed a layout without group $(SPARES_SELFTEST_GROUP)"; exit 1; \
	fi
	@grep '^MISS coverage' $(SPARES_SELFTEST)/layout.log > $(SPARES_SELFTEST)/layout_coverage.txt || true
	@if ! grep '^MISS coverage' $(SPARES_CASE).log | grep -v -x -F -f $(SPARES_SELFTEST)/layout_coverage.txt; then \
	  echo "selftest: the check failed without naming the coverage that group $(SPARES_SELFTEST_GROUP) gave"; \
	  grep -E '^(MISS|SPARE)' $(SPARES_CASE).log | tail -5; exit 1; \
	fi
	@echo "selftest: the check failed a layout without group $(SPARES_SELFTEST_GROUP) as it should"

# BASE-LAYER DIGEST
# The record of a release is written by base-digest from its final GDS and committed. The metal stage runs
# base-digest-check on the GDS of the base that it changes.
BASE_GDS ?= $(LAYOUT)/6_final.gds
BASE_DIGEST ?= $(LAYOUT)/6_final_base_digest.txt
BASE_DIGEST_RECORD ?= runs/base_layers.txt
BASE_DIGEST_BUILD ?= $(CHECKS_BUILD)/base_digest

base-digest:
	@mkdir -p $(dir $(BASE_DIGEST))
	$(SPARES_PYTHON) scripts/base_digest.py $(BASE_GDS) --output $(BASE_DIGEST)

base-digest-check:
	@test -r $(BASE_DIGEST_RECORD) || { echo "FAIL base layers: no recorded digest $(BASE_DIGEST_RECORD)"; exit 1; }
	$(SPARES_PYTHON) scripts/base_digest.py $(BASE_GDS) --compare $(BASE_DIGEST_RECORD)

# One copy of the GDS has a standard cell moved by one site (0.48 um) and must fail, another has one of the
# top's Metal2 shapes removed and must pass
MOVE_CELL = $(SPARES_PYTHON) -c "import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  cells = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith('sg13g2_') \
    and not layout.cell(instance.cell_index).name.startswith('sg13g2_fill')]; \
  print('moved', layout.cell(cells[0].cell_index).name, 'at', cells[0].trans); \
  cells[0].transform(db.Trans(round(0.48 / layout.dbu), 0)); layout.write(sys.argv[2])"
REMOVE_WIRE = $(SPARES_PYTHON) -c "import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); shapes = layout.top_cell().shapes(layout.layer(10, 0)); \
  wire = next(iter(shapes.each())); print('removed', wire); shapes.erase(wire); layout.write(sys.argv[2])"

base-digest-selftest:
	@mkdir -p $(BASE_DIGEST_BUILD)
	@test -r $(BASE_GDS) || { echo "selftest: no $(BASE_GDS)"; exit 1; }
	$(MAKE) --no-print-directory base-digest BASE_DIGEST=$(BASE_DIGEST_BUILD)/record.txt
	$(MOVE_CELL) $(BASE_GDS) $(BASE_DIGEST_BUILD)/moved_cell.gds
	$(REMOVE_WIRE) $(BASE_GDS) $(BASE_DIGEST_BUILD)/metal_edit.gds
	@if $(MAKE) --no-print-directory base-digest-check BASE_GDS=$(BASE_DIGEST_BUILD)/moved_cell.gds \
	    BASE_DIGEST_RECORD=$(BASE_DIGEST_BUILD)/record.txt > $(BASE_DIGEST_BUILD)/moved_cell.log 2>&1; then \
	  echo "selftest: the digest check passed a base with a moved cell"; exit 1; \
	fi
	@grep -q '^FAIL base layers: [1-9]' $(BASE_DIGEST_BUILD)/moved_cell.log || \
	  { echo "selftest: the digest check failed without naming the layers"; tail -5 $(BASE_DIGEST_BUILD)/moved_cell.log; exit 1; }
	@grep -A 3 '^FAIL' $(BASE_DIGEST_BUILD)/moved_cell.log | sed -e 's/: recorded.*//'
	$(MAKE) --no-print-directory base-digest-check BASE_GDS=$(BASE_DIGEST_BUILD)/metal_edit.gds \
	  BASE_DIGEST_RECORD=$(BASE_DIGEST_BUILD)/record.txt
	@echo "selftest: the digest check failed a moved cell and passed a metal change"

# EVERY-LAYER DIGEST
# Each delivered revision's final GDS is recorded on every layer. A metal revision must match its record on
# every layer whose name it does not declare (LAYER_DECLARED=Metal1,Via1,Metal2), whatever the datatype.
LAYER_GDS ?= $(LAYOUT)/6_final.gds
LAYER_DIGEST ?= $(LAYOUT)/6_final_layer_digest.txt
LAYER_RECORD ?= runs/layers_base.txt
LAYER_DECLARED ?=
LAYER_DIGEST_BUILD ?= $(CHECKS_BUILD)/layer_digest

layer-digest:
	@mkdir -p $(dir $(LAYER_DIGEST))
	$(SPARES_PYTHON) scripts/layer_digest.py $(LAYER_GDS) --output $(LAYER_DIGEST)

layer-digest-check:
	@test -r $(LAYER_RECORD) || { echo "FAIL layers: no record $(LAYER_RECORD)"; exit 1; }
	$(SPARES_PYTHON) scripts/layer_digest.py $(LAYER_GDS) --compare $(LAYER_RECORD) \
	  $(if $(strip $(LAYER_DECLARED)),--declared $(strip $(LAYER_DECLARED)))

# Moves the top cell's first shape under 1 um wide on a layer (a wire rather than a strap) across by 0.48 um, one
# track of the vertical Metal2 or Metal4
MOVE_WIRE = $(SPARES_PYTHON) -c "import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); layer = layout.find_layer(int(sys.argv[3]), 0); \
  wires = [shape for shape in layout.top_cell().shapes(layer).each() \
    if min(shape.bbox().width(), shape.bbox().height()) * layout.dbu < 1]; \
  print('moved', layout.get_info(layer), wires[0]); wires[0].transform(db.Trans(round(0.48 / layout.dbu), 0)); \
  layout.write(sys.argv[2])"
LAYER_SELFTEST_DECLARED = Metal1,Via1,Metal2,Via2,Metal3

# Checks the bad copy $copy against the record with $declared, and fails unless the check ends as $expect and its
# lines for differing layers are exactly $lines
LAYER_CASE_CHECK = \
  if $(MAKE) --no-print-directory layer-digest-check LAYER_GDS=$(LAYER_DIGEST_BUILD)/$$copy.gds \
      LAYER_RECORD=$(LAYER_DIGEST_BUILD)/record.txt LAYER_DECLARED=$$declared \
      > $(LAYER_DIGEST_BUILD)/$$copy-$$expect.log 2>&1; then result=pass; else result=fail; fi; \
  grep -E '^(PASS|FAIL) layer ' $(LAYER_DIGEST_BUILD)/$$copy-$$expect.log \
    > $(LAYER_DIGEST_BUILD)/$$copy-$$expect.lines; \
  sed -e 's/^/  /' $(LAYER_DIGEST_BUILD)/$$copy-$$expect.lines; \
  if [ $$result != $$expect ] || [ "$$(cat $(LAYER_DIGEST_BUILD)/$$copy-$$expect.lines)" != "$$lines" ]; then \
    echo "selftest: $$copy with declared '$$declared' gave $$result, $$expect with '$$lines' expected"; \
    tail -5 $(LAYER_DIGEST_BUILD)/$$copy-$$expect.log; exit 1; \
  fi

layer-digest-selftest:
	@mkdir -p $(LAYER_DIGEST_BUILD)
	@test -r $(LAYER_GDS) || { echo "selftest: no $(LAYER_GDS)"; exit 1; }
	$(MAKE) --no-print-directory layer-digest LAYER_DIGEST=$(LAYER_DIGEST_BUILD)/record.txt
	$(MOVE_WIRE) $(LAYER_GDS) $(LAYER_DIGEST_BUILD)/metal4_moved.gds 50
	$(MOVE_WIRE) $(LAYER_GDS) $(LAYER_DIGEST_BUILD)/metal2_moved.gds 10
	@copy=metal4_moved declared=$(LAYER_SELFTEST_DECLARED) expect=fail \
	  lines='FAIL layer 50/0 Metal4.drawing differs, undeclared'; $(LAYER_CASE_CHECK)
	@copy=metal2_moved declared=Metal2 expect=pass lines='PASS layer 10/0 Metal2.drawing differs, declared'; \
	  $(LAYER_CASE_CHECK)
	@copy=metal2_moved declared= expect=fail lines='FAIL layer 10/0 Metal2.drawing differs, undeclared'; \
	  $(LAYER_CASE_CHECK)
	@echo "selftest: the layer check failed a Metal4 move and passed a Metal2 move only where Metal2 was declared"

# FROZEN LAYERS OF THE METAL CONFIGURATIONS
# Each metal configuration's [frozen] layers must be exactly the metal and via layers that the change file does
# not declare. The self-test drops Via3 from a copy of one configuration.
METAL_CONFIGS = $(wildcard signoff/$(DESIGN)_metal*.toml signoff/$(DESIGN)_eco_metal*.toml)
METAL_LAYERS_BUILD ?= $(CHECKS_BUILD)/metal_layers

.PHONY: metal-layers-list metal-layers-list-selftest

metal-layers-list:
	$(SPARES_PYTHON) scripts/check_metal_layers.py $(METAL_CHANGE) $(METAL_CONFIGS)

metal-layers-list-selftest:
	@mkdir -p $(METAL_LAYERS_BUILD)
	sed 's/"Via4", //' signoff/$(DESIGN)_metal.toml > $(METAL_LAYERS_BUILD)/no_via4.toml
	! cmp -s signoff/$(DESIGN)_metal.toml $(METAL_LAYERS_BUILD)/no_via4.toml
	@if $(SPARES_PYTHON) scripts/check_metal_layers.py $(METAL_CHANGE) $(METAL_LAYERS_BUILD)/no_via4.toml \
	    > $(METAL_LAYERS_BUILD)/no_via4.log 2>&1; then \
	  echo "selftest: the layer list check passed a list without Via4"; exit 1; fi
	@grep "FAIL .*lack \['Via4'\]" $(METAL_LAYERS_BUILD)/no_via4.log || \
	  { echo "selftest: no failure naming Via4"; cat $(METAL_LAYERS_BUILD)/no_via4.log; exit 1; }
	@echo "selftest: the layer list check failed a list without Via4"

# CHANGED PATHS OF A METAL REVISION
# The worst setup path at the slow corner and hold path at the fast corner through the spares that each lane
# takes, on the parasitics of the revision's sign-off run and the grade's constraints. Setup must be positive
# and hold at least +0.05 ns. The self-test adds 5 ns of setup uncertainty to clk, which no changed path has.
METAL_PATHS_DEF ?= $(BUILD)/metal/6_final.def
METAL_PATHS_SDC ?= $(MODE_SDC_DIR)/func.sdc
METAL_PATHS_PARASITICS ?= build/signoff/$(DESIGN)_metal$(GRADE_SUFFIX)/parasitics
METAL_PATHS_REPORT ?= $(dir $(METAL_PATHS_DEF))reports/metal_paths$(GRADE_SUFFIX).txt
METAL_PATHS = CHECK_USED_SPARES='$(METAL_USED_SPARES)' CHECK_DEF=$(METAL_PATHS_DEF) \
  CHECK_PARASITICS=$(METAL_PATHS_PARASITICS) $(CHECK_OPENROAD) scripts/metal_paths.tcl

.PHONY: metal-paths metal-paths-selftest

metal-paths:
	@mkdir -p $(dir $(METAL_PATHS_REPORT))
	set -o pipefail; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_SDC=$(METAL_PATHS_SDC) CHECK_CORNER=$$corner $(METAL_PATHS) 2>&1 | $(CHECK_QUIET) || exit 1; \
	done | tee $(METAL_PATHS_REPORT)

metal-paths-selftest:
	@mkdir -p $(METAL_LAYERS_BUILD)
	{ echo 'source $(METAL_PATHS_SDC)'; \
	  echo 'set_clock_uncertainty -setup 5.0 [get_clocks clk]'; } > $(METAL_LAYERS_BUILD)/uncertain.sdc
	@if CHECK_SDC=$(METAL_LAYERS_BUILD)/uncertain.sdc CHECK_CORNER=slow_1p08V_125C $(METAL_PATHS) \
	    > $(METAL_LAYERS_BUILD)/uncertain.log 2>&1; then \
	  echo "selftest: the changed-path check passed 5 ns of uncertainty"; exit 1; fi
	@grep -E '^FAIL lane[0-3] ' $(METAL_LAYERS_BUILD)/uncertain.log || \
	  { echo "selftest: no lane failed"; tail -n 5 $(METAL_LAYERS_BUILD)/uncertain.log; exit 1; }
	@echo "selftest: the changed-path check failed with 5 ns of setup uncertainty"
