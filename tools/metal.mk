# METAL-ONLY REVISION
# A change of wires alone on a revision's routed, filled database: metal revision 2 on the base (make metal) and
# on the ECO revision (make eco-metal). Its outputs stand in their own folder, and the start's are only read.
# The stage stops before any change unless every layer of the start's GDS equals the release's record, and the
# revision's GDS may differ from that record only on the layers that the change file declares.
METAL ?= $(BUILD)/metal
# The start is named by BUILD and not by LAYOUT, which the own checks point at this folder
METAL_BASE ?= $(BUILD)/layout
METAL_CHANGE ?= flow/metal_revision2.tcl
METAL_RECORD ?= runs/layers_base.txt
METAL_DECLARED = $(subst $(space),$(comma),$(shell sed -n 's/^set metal_layers {\(.*\)}$$/\1/p' $(METAL_CHANGE)))
METAL_STEPS = metal metal_route metal_finish
METAL_INPUTS = $(METAL_BASE)/6_final.def $(METAL_BASE)/6_final.gds $(METAL_CHANGE) flow/settings.tcl \
  $(METAL_STEPS:%=flow/%.tcl)
METAL_COMPARE = tclsh flow/metal_compare.tcl

.PHONY: metal eco-metal metal-compare metal-layers metal-compare-selftest metal-long-net-selftest

metal: $(METAL)/6_final.gds metal-compare metal-layers $(METAL)/6_final.png $(METAL)/6_final_lane0.png

eco-metal:
	$(MAKE) --no-print-directory metal METAL=$(BUILD)/eco_metal METAL_BASE=$(BUILD)/eco METAL_RECORD=runs/layers_eco.txt

# STAGE
# Three router sessions: the edit on the base's database, the route of the changed nets in a scratch copy
# read from DEF with every other net held as special wiring, and the changed nets' wires put back on the
# edited database
$(METAL)/6_final.sum: $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.gds FORCE
	$(call content_sum,$(METAL_INPUTS))

$(METAL)/6_final.odb: $(METAL)/6_final.sum
	$(MAKE) --no-print-directory layer-digest-check LAYER_GDS=$(METAL_BASE)/6_final.gds LAYER_RECORD=$(METAL_RECORD)
	@mkdir -p $(METAL)/logs
	@for step in $(METAL_STEPS); do \
	  start=$$(date +%s); \
	  LAYOUT_DIR=$(METAL) BASE_LAYOUT_DIR=$(METAL_BASE) METAL_CHANGE=$(METAL_CHANGE) \
	    $(PNR) $(PNR_FLAGS) flow/$$step.tcl > $(METAL)/logs/$$step.log 2>&1; \
	  status=$$?; \
	  echo "$$step $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(METAL)/logs/times.txt; \
	  if [ $$status != 0 ]; then tail -n 5 $(METAL)/logs/$$step.log; exit $$status; fi; \
	done
	@sed -n '/^METAL EDIT/,$$p' $(METAL)/logs/metal.log
	@grep -E '^held |GRT-0018|DRT-0199' $(METAL)/logs/metal_route.log | tail -n 3
	@sed -n '/^METAL SUMMARY/,$$p' $(METAL)/logs/metal_finish.log

$(METAL)/6_final.def $(METAL)/6_final.v: $(METAL)/6_final.odb
	@test -f $@

# GDS
$(METAL)/6_final.gds: $(METAL)/6_final.def
	strm2gds --lefdef-map $(LAYER_MAP) --lefdef-no-implicit-lef \
	  --lefdef-lefs $(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(subst $(space),$(comma),$(CELL_LAYOUTS)) \
	  $< $@ > $(METAL)/logs/6_final_gds.log 2>&1

# PICTURES
# The whole die and lane 0's change, with only the changed nets' wires and a frame around each net's cells
METAL_PICTURE_AREA ?= 900 1480 1140 1700
METAL_PICTURE = PICTURE_DEF=$(METAL)/6_final.def PICTURE_NETS=$(METAL)/metal_nets.txt QT_QPA_PLATFORM=offscreen

$(METAL)/6_final.png: $(METAL)/6_final.def flow/metal_picture.tcl
	$(METAL_PICTURE) PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -exit -no_splash flow/metal_picture.tcl > $(METAL)/logs/picture_final.log 2>&1

$(METAL)/6_final_lane0.png: $(METAL)/6_final.def flow/metal_picture.tcl
	$(METAL_PICTURE) PICTURE=$@ PICTURE_WIDTH=1000 PICTURE_AREA='$(METAL_PICTURE_AREA)' \
	  $(OPENROAD) -exit -no_splash flow/metal_picture.tcl > $(METAL)/logs/picture_lane0.log 2>&1

# LAYERS OF THE REVISION
# Every layer of the revision's GDS against the start's record, where only the declared layers may differ
metal-layers: $(METAL)/6_final.gds
	$(MAKE) --no-print-directory layer-digest-check LAYER_GDS=$< LAYER_RECORD=$(METAL_RECORD) \
	  LAYER_DECLARED=$(METAL_DECLARED) | tee $(METAL)/reports/metal_layers.txt

# NET BY NET COMPARISON
# Everything outside the NETS section and every net that the revision does not list must read exactly as in
# the base, and the listed nets' old and new wiring must lie on the declared layers
metal-compare: $(METAL)/6_final.def
	$(METAL_COMPARE) $(METAL_BASE)/6_final.def $< $(METAL)/metal_nets.txt $(METAL_CHANGE) $(firstword $(LAYOUT_LEFS)) \
	  | tee $(METAL)/reports/metal_compare.txt

# SELF-TEST
# Three bad revisions: a held net's Metal4 wire moved one track, a Metal5 stub on a changed net (a layer that the
# change file does not declare), and a standard cell moved one site
METAL_SELFTEST = $(METAL)/selftest
METAL_COMPARE_CASE = $(METAL_COMPARE) $(METAL_BASE)/6_final.def $(METAL_SELFTEST)/$(1).def $(METAL)/metal_nets.txt \
  $(METAL_CHANGE) $(firstword $(LAYOUT_LEFS))

# $(1) case, $(2) expected line
define metal_case
	@if $(call METAL_COMPARE_CASE,$(1)) > $(METAL_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): the comparison passed a bad revision"; exit 1; fi
	@grep -q -e '$(2)' $(METAL_SELFTEST)/$(1).log || \
	  { echo "selftest $(1): no '$(2)'"; tail -n 5 $(METAL_SELFTEST)/$(1).log; exit 1; }
	@echo "selftest $(1): failed as expected"; grep -m 3 -e '$(2)' $(METAL_SELFTEST)/$(1).log
endef

metal-compare-selftest: $(METAL)/6_final.def
	@mkdir -p $(METAL_SELFTEST)
	awk 'NR == FNR { changed[$$1] = 1; next } /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && /^    - / { net = $$2 } \
	  inside && !done && !(net in changed) && match($$0, /(ROUTED|NEW) Metal4 \( [0-9]+/) { \
	    head = substr($$0, 1, RSTART + RLENGTH - 1); sub(/[0-9]+$$/, "", head); \
	    x = substr($$0, RSTART, RLENGTH); sub(/.* /, "", x); \
	    $$0 = head (x + 480) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  $(METAL)/metal_nets.txt $(METAL)/6_final.def > $(METAL_SELFTEST)/held_net_moved.def
	$(call metal_case,held_net_moved,^FAIL held net .* differs)
	awk 'NR == FNR { changed[$$1] = 1; next } /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && /^    - / { net = $$2 } \
	  inside && !done && (net in changed) && /^      \+ ROUTED / { \
	    last = sub(/ ;$$/, ""); print; print "      NEW Metal5 ( " $$5 " " $$6 " ) ( * " ($$6 + 2000) " )" (last ? " ;" : ""); \
	    done = 1; next } { print }' \
	  $(METAL)/metal_nets.txt $(METAL)/6_final.def > $(METAL_SELFTEST)/metal5_stub.def
	$(call metal_case,metal5_stub,^FAIL changed net .* Metal5)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_fill_/ && match($$0, /PLACED \( [0-9]+/) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 9) + 480; $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " x substr($$0, RSTART + RLENGTH); \
	    done = 1 } { print }' $(METAL)/6_final.def > $(METAL_SELFTEST)/moved_cell.def
	$(call metal_case,moved_cell,^FAIL outside NETS)
	@echo "selftest: the comparison failed every bad revision"

# The finishing step on a scratch copy of the revision's edit and route, with the length limit of a new net
# without a buf_4 lowered from 200 to 100 um, must stop on lane 0's 149 um D net
METAL_LONG_SELFTEST = $(METAL)/selftest_long_net

metal-long-net-selftest: $(METAL)/6_final.def
	@rm -rf $(METAL_LONG_SELFTEST) && mkdir -p $(METAL_LONG_SELFTEST)/reports
	cp $(METAL)/metal_edit.odb $(METAL)/metal_route.def $(METAL)/metal_nets.txt $(METAL)/metal_new_nets.txt \
	  $(METAL_LONG_SELFTEST)/
	@if LAYOUT_DIR=$(METAL_LONG_SELFTEST) BASE_LAYOUT_DIR=$(METAL_BASE) METAL_CHANGE=$(METAL_CHANGE) METAL_LONG_NET_UM=100 \
	    $(PNR) $(PNR_FLAGS) flow/metal_finish.tcl > $(METAL_LONG_SELFTEST)/finish.log 2>&1; then \
	  echo "selftest: the finishing step passed a 100 um limit"; exit 1; fi
	@grep -E '^metal: new net rev2_lane0_level_k0 is [0-9.]+ um long and driven by sg13g2_mux2_1, not a buf_4' \
	  $(METAL_LONG_SELFTEST)/finish.log || { echo "selftest: no failure naming lane 0's D net"; \
	  tail -n 5 $(METAL_LONG_SELFTEST)/finish.log; exit 1; }
	@echo "selftest: the finishing step stopped on a new net over the lowered limit without a buf_4"
