# ----------------------------------------------------------------------
# clock_drc.mk
# Router DRC at the clock nets of the B1 partitions
# ----------------------------------------------------------------------

CLOCK_DRC_LEVELS := ids_tile ids_update

# A % in either path stands for the level, so that a run can read
# another copy of the layouts (CLOCK_DRC_DB=/path/%/final.odb) and write
# elsewhere
CLOCK_DRC_DB       ?= build/%_b1/final.odb
CLOCK_DRC_OUT      ?= build/%_b1
CLOCK_DRC_RECORD   ?= build/ids_tile_b1/b1_change.txt
CLOCK_DRC_DEMO_OUT ?= build/ids_tile_b1/clock_drc_demo

.PHONY: b1-clock-drc b1-clock-drc-demo $(CLOCK_DRC_LEVELS:%=b1-clock-drc-%)

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

$(CLOCK_DRC_LEVELS:%=b1-clock-drc-%): b1-clock-drc-%: $(CLOCK_DRC_DB)
	@out=$(subst %,$*,$(CLOCK_DRC_OUT)); mkdir -p $$out; start=$$SECONDS; \
	CHECK_LEVEL=$* CHECK_DESIGN=$< CHECK_OUT=$$out \
	  $(PNR) scripts/clock_drc.tcl > $$out/clock_drc.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL) ' $$out/clock_drc.log; \
	grep -E '^clock DRC of $*: (PASS|FAIL)' $$out/clock_drc.log \
	  || { tail -5 $$out/clock_drc.log; echo "clock DRC of $*: no verdict"; status=1; }; \
	echo "clock DRC of $*: $$((SECONDS - start)) s, summary in $$out/clock_drc.txt"; exit $$status

b1-clock-drc: $(CLOCK_DRC_LEVELS:%=b1-clock-drc-%)

# ----------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------

# The tile with one short wire of the change's first touched net laid
# beside a ruled clock wire at half the kit spacing must fail, with a
# router marker at the clock net
b1-clock-drc-demo: $(subst %,ids_tile,$(CLOCK_DRC_DB)) $(CLOCK_DRC_RECORD)
	@mkdir -p $(CLOCK_DRC_DEMO_OUT)
	@net=$$(awk '$$1 == "net" {print $$2; exit}' $(CLOCK_DRC_RECORD)); \
	if CHECK_LEVEL=ids_tile CHECK_DESIGN=$< CHECK_OUT=$(CLOCK_DRC_DEMO_OUT) CHECK_PLANT=$$net \
	     $(PNR) scripts/clock_drc.tcl > $(CLOCK_DRC_DEMO_OUT)/clock_drc.log 2>&1; then \
	  echo "b1-clock-drc-demo: a wire beside a clock wire passed, but must fail"; exit 1; \
	fi; \
	grep -q "^router markers at a clock  *[1-9]" $(CLOCK_DRC_DEMO_OUT)/clock_drc.txt \
	  || { tail -5 $(CLOCK_DRC_DEMO_OUT)/clock_drc.log; echo "b1-clock-drc-demo: no router marker at a clock net"; exit 1; }; \
	echo "b1-clock-drc-demo: $$(grep '^planted' $(CLOCK_DRC_DEMO_OUT)/clock_drc.log) fails, as it must:"; \
	grep -E '^FAIL ' $(CLOCK_DRC_DEMO_OUT)/clock_drc.log
