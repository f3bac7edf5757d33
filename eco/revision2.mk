# METAL REVISION 2 SOURCES
# The released rtl/ and tb/ stay as they are. Revision 2's sources are a copy of
# them with eco/revision2.patch applied, and only the metal configurations read it.
BUILD ?= build/kalymnos_vlc
REVISION2_DIR = $(BUILD)/revision2
REVISION2_PATCH ?= eco/revision2.patch

.PHONY: revision2-sources revision2-sources-selftest

# The copy is redone when the content of rtl/, tb/ or the patch changes, whatever
# the files' dates. A hunk that lands with an offset or fuzz fails as well,
# because it means that a released file has moved under the patch.
revision2-sources:
	@mkdir -p $(REVISION2_DIR)
	@{ find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(REVISION2_PATCH); } > $(REVISION2_DIR)/inputs.sum.new
	@if [ -d $(REVISION2_DIR)/rtl ] && [ -d $(REVISION2_DIR)/tb ] && [ -f $(REVISION2_DIR)/copy.sum ] \
	  && cmp -s $(REVISION2_DIR)/inputs.sum.new $(REVISION2_DIR)/inputs.sum \
	  && (cd $(REVISION2_DIR) && sha256sum --check --quiet copy.sum > /dev/null 2>&1); then \
	  rm -f $(REVISION2_DIR)/inputs.sum.new; echo "revision2-sources: $(REVISION2_DIR) is up to date"; exit 0; fi; \
	rm -rf $(REVISION2_DIR)/patched && mkdir -p $(REVISION2_DIR)/patched && cp -r rtl tb $(REVISION2_DIR)/patched/ || exit 1; \
	if ! patch -d $(REVISION2_DIR)/patched -p1 -F0 --batch --no-backup-if-mismatch --reject-file=- \
	  < $(REVISION2_PATCH) > $(REVISION2_DIR)/patch.log 2>&1 \
	  || grep -Eq 'offset|fuzz' $(REVISION2_DIR)/patch.log; then \
	  cat $(REVISION2_DIR)/patch.log; \
	  echo "revision2-sources: FAILED, $(REVISION2_PATCH) does not apply cleanly to rtl/ and tb/"; \
	  rm -f $(REVISION2_DIR)/inputs.sum.new; exit 1; fi; \
	rm -rf $(REVISION2_DIR)/rtl $(REVISION2_DIR)/tb $(REVISION2_DIR)/inputs.sum && \
	mv $(REVISION2_DIR)/patched/rtl $(REVISION2_DIR)/patched/tb $(REVISION2_DIR)/ && \
	rmdir $(REVISION2_DIR)/patched && \
	(cd $(REVISION2_DIR) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum > copy.sum) && \
	mv $(REVISION2_DIR)/inputs.sum.new $(REVISION2_DIR)/inputs.sum && \
	cat $(REVISION2_DIR)/patch.log && echo "revision2-sources: wrote $(REVISION2_DIR)/rtl and tb"

# Self-test: a patch whose context no longer matches the codebook must stop the target
REVISION2_SELFTEST_DIR = $(BUILD)/revision2_selftest

revision2-sources-selftest:
	@rm -rf $(REVISION2_SELFTEST_DIR) && mkdir -p $(REVISION2_SELFTEST_DIR)
	sed 's/^     end else if (class_value < 17.d15) begin$$/     end else if (class_value < 17'"'"'d16) begin/' \
	  $(REVISION2_PATCH) > $(REVISION2_SELFTEST_DIR)/stale.patch
	! cmp -s $(REVISION2_PATCH) $(REVISION2_SELFTEST_DIR)/stale.patch
	@if $(MAKE) --no-print-directory -f eco/revision2.mk revision2-sources BUILD=$(REVISION2_SELFTEST_DIR)/build \
	  REVISION2_PATCH=$(REVISION2_SELFTEST_DIR)/stale.patch > $(REVISION2_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "revision2-sources-selftest: a stale patch was applied"; exit 1; fi
	@grep -q 'revision2-sources: FAILED' $(REVISION2_SELFTEST_DIR)/run.log || \
	  { echo "revision2-sources-selftest: no failure message"; tail -n 10 $(REVISION2_SELFTEST_DIR)/run.log; exit 1; }
	@[ ! -e $(REVISION2_SELFTEST_DIR)/build/revision2/rtl ] || \
	  { echo "revision2-sources-selftest: a copy was left behind"; exit 1; }
	@grep -E 'FAILED|Hunk' $(REVISION2_SELFTEST_DIR)/run.log
	@echo "selftest: revision2-sources stopped on a stale patch"
