# ----------------------------------------------------------------------
# lp.mk
# Low-power build sources
# ----------------------------------------------------------------------

# LP_DIR and LP_SRC are set in the Makefile, ahead of the rules that
# read them
LP_PATCH  := eco/lp_rtl.patch
LP_COPIED := rtl tb tests/cases models designs

.PHONY: lp-src lp-src-demo

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is remade when the content or the name of a copied file, the
# patch or this file changes, not its date, because a new checkout lays
# every file anew
$(shell mkdir -p $(LP_DIR) && \
  hash=$$(find $(LP_COPIED) $(LP_PATCH) eco/lp.mk -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum) && \
  { [ "$$(cat $(LP_DIR)/src.stamp 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(LP_DIR)/src.stamp; })

# A hunk that does not apply exactly, or that looks applied already,
# fails the copy; patch takes no fuzz and reverses nothing
$(LP_SRC)/patched: $(LP_DIR)/src.stamp
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/tests
	@cp -r rtl tb models designs $(LP_SRC)/ && cp -r tests/cases $(LP_SRC)/tests/
	@patch -p1 -d $(LP_SRC) --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(LP_PATCH) \
	    < /dev/null > $(LP_DIR)/lp_rtl.patch.log 2>&1 \
	  || { cat $(LP_DIR)/lp_rtl.patch.log; echo "lp-src: $(LP_PATCH) does not apply: FAILED"; exit 1; }
	@touch $@
	@echo "lp-src: $(LP_PATCH) applied to a copy in $(LP_SRC)"

lp-src: $(LP_SRC)/patched

# ----------------------------------------------------------------------
# Patch demonstration
# ----------------------------------------------------------------------

# The patch must not apply to a memory wrapper that has changed, nor a
# second time to a copy that it has patched already
lp-src-demo: $(LP_SRC)/patched
	@rm -rf $(LP_DIR)/demo && mkdir -p $(LP_DIR)/demo/changed $(LP_DIR)/demo/again
	@cp -r rtl $(LP_DIR)/demo/changed/ && cp -r $(LP_SRC)/rtl $(LP_DIR)/demo/again/
	@sed -i 's/fakeram7_64x28 u_macro (/fakeram7_64x28 u_memory (/' $(LP_DIR)/demo/changed/rtl/ids_ram_64x28.sv
	@for copy in changed again; do \
	  if patch -p1 -d $(LP_DIR)/demo/$$copy --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(LP_PATCH) \
	      < /dev/null > $(LP_DIR)/demo/$$copy.log 2>&1; then \
	    echo "lp-src-demo: $(LP_PATCH) applied to the $$copy copy, but must fail"; exit 1; \
	  fi; \
	  grep -q -E '^Hunk .* FAILED|Reversed \(or previously applied\) patch detected' $(LP_DIR)/demo/$$copy.log \
	    || { cat $(LP_DIR)/demo/$$copy.log; echo "lp-src-demo: patch gave no failed hunk on the $$copy copy: FAILED"; exit 1; }; \
	  echo "lp-src-demo: $(LP_PATCH) fails on the $$copy copy, as it must, files refused: $$(grep -c -E 'out of [0-9]+ hunks? (FAILED|ignored)' $(LP_DIR)/demo/$$copy.log)"; \
	done
