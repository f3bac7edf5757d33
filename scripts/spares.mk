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
