# ----------------------------------------------------------------------
# b1.mk
# Revision B1 sources and testbench runs
# ----------------------------------------------------------------------

B1_DIR     := build/b1
B1_SRC     := $(B1_DIR)/src
B1_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch
B1_COPIED  := rtl tb tests/cases models designs
B1_DESIGN  := designs/ids_slice_b1.json

.PHONY: b1-src b1-bench b1-bench-demo

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is remade when the content or the name of a copied file or a
# patch changes, not its date, because a new checkout lays every file anew
$(shell mkdir -p $(B1_DIR) && \
  hash=$$(find $(B1_COPIED) $(B1_PATCHES) eco/b1.mk -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum) && \
  { [ "$$(cat $(B1_DIR)/src.stamp 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(B1_DIR)/src.stamp; })

# A hunk that does not apply exactly, or that looks applied already,
# fails the copy; patch takes no fuzz and reverses nothing
$(B1_SRC)/patched: $(B1_DIR)/src.stamp
	@rm -rf $(B1_SRC) && mkdir -p $(B1_SRC)/tests
	@cp -r rtl tb models designs $(B1_SRC)/ && cp -r tests/cases $(B1_SRC)/tests/
	@for patch_file in $(B1_PATCHES); do \
	  patch -p1 -d $(B1_SRC) --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch_file \
	    < /dev/null > $(B1_DIR)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(B1_DIR)/$$(basename $$patch_file).log; echo "b1-src: $$patch_file does not apply: FAILED"; exit 1; }; \
	done
	@touch $@
	@echo "b1-src: $(B1_PATCHES) applied to a copy in $(B1_SRC)"

b1-src: $(B1_SRC)/patched

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

# Every run of the B1 design description: the A0 runs and the B1 ones
b1-bench: $(B1_SRC)/patched
	@SIM="$(SIM)" bash eco/b1_bench.sh $(B1_DESIGN) $(B1_DIR)/bench

# The B1 testbench must fail on the A0 RTL in the tie and flag runs, and
# a patch whose context no longer matches must not apply. A run that
# stops without a verdict is no demonstration, so each must print one.
b1-bench-demo: $(B1_SRC)/patched
	@for run in ties flag; do \
	  if SIM="$(SIM)" bash eco/b1_bench.sh $(B1_DESIGN) $(B1_DIR)/demo rtl $$run > $(B1_DIR)/demo_$$run.log 2>&1; then \
	    cat $(B1_DIR)/demo_$$run.log; echo "b1-bench-demo: run $$run passed on the A0 RTL, but must fail"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(B1_DIR)/demo/$$run.log \
	    || { cat $(B1_DIR)/demo_$$run.log; echo "b1-bench-demo: run $$run gave no verdict: FAILED"; exit 1; }; \
	  echo "b1-bench-demo: run $$run fails on the A0 RTL, as it must: $$(grep -c '^BENCH FAIL' $(B1_DIR)/demo/$$run.log) failures"; \
	done
	@rm -rf $(B1_DIR)/demo/src && mkdir -p $(B1_DIR)/demo/src && cp -r rtl $(B1_DIR)/demo/src/
	@sed -i 's/assign increment = guard & (~sign | sticky);/assign increment = guard \& (sticky | ~sign);/' \
	  $(B1_DIR)/demo/src/rtl/ids_round.sv
	@if patch -p1 -d $(B1_DIR)/demo/src --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/b1_rtl.patch \
	    < /dev/null > $(B1_DIR)/demo_patch.log 2>&1; then \
	  echo "b1-bench-demo: eco/b1_rtl.patch applied to a changed ids_round.sv, but must fail"; exit 1; \
	fi; \
	grep -q '^Hunk .* FAILED' $(B1_DIR)/demo_patch.log \
	  || { cat $(B1_DIR)/demo_patch.log; echo "b1-bench-demo: patch gave no failed hunk: FAILED"; exit 1; }; \
	echo "b1-bench-demo: eco/b1_rtl.patch fails on a changed ids_round.sv, as it must: $$(grep -c '^Hunk .* FAILED' $(B1_DIR)/demo_patch.log) hunk failed"
