# ----------------------------------------------------------------------
# b1_checks.mk
# Own checks of revision B1
# ----------------------------------------------------------------------

B1_CHECKS_DIR := build/tbx/b1
B1_FLAT_DIR   := build/flat/b1
FLAT_SOURCE   ?= signoff

.PHONY: flat-timing-b1 scan-shift-b1 xcheck-b1 check-slice-b1 \
        scan-shift-ids_tile_b1 scan-shift-ids_update_b1 scan-shift-ids_slice_b1 \
        check-final-ids_tile_b1 check-final-ids_update_b1 check-final-b1-demo

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Every level reads its B1 folder. The router writes the top's netlist
# and SPEF only in A0's folder, since B1 keeps the top's cells and wires,
# so a run on the flow's files takes those two from there.
flat-timing-b1:
	@PNR="$(PNR)" FLAT_SUFFIX=_b1 \
	  $(if $(filter flow,$(FLAT_SOURCE)),FLAT_NETLIST_ids_slice=build/ids_slice/final.v \
	  FLAT_SPEF_ids_slice=build/ids_slice/final.spef) \
	  scripts/flat_timing.sh $(FLAT_SOURCE) $(B1_FLAT_DIR)/$(FLAT_SOURCE)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

scan-shift-ids_tile_b1 scan-shift-ids_update_b1: scan-shift-%_b1: build/%_b1/final.odb
	@SIM="$(SIM)" scripts/scan_shift.sh $* build/$*_b1/final.v $(B1_CHECKS_DIR)/scan/$*_b1

# The A0 top around the B1 partitions' routed netlists
scan-shift-ids_slice_b1: build/ids_slice/final.odb build/ids_tile_b1/final.odb build/ids_update_b1/final.odb
	@SIM="$(SIM)" SCAN_NETLIST_ids_tile=build/ids_tile_b1/final.v SCAN_NETLIST_ids_update=build/ids_update_b1/final.v \
	  scripts/scan_shift.sh ids_slice build/ids_slice/final.v $(B1_CHECKS_DIR)/scan/ids_slice_b1

scan-shift-b1: scan-shift-ids_tile_b1 scan-shift-ids_update_b1 scan-shift-ids_slice_b1

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

xcheck-b1: build/b1/src/patched
	@SIM="$(SIM)" XCHECK_DESIGN=designs/ids_slice_b1.json scripts/xcheck_run.sh build/b1/src/rtl \
	  $(B1_CHECKS_DIR)/xcheck

# ----------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------

# $(call b1_check,LEVEL,SCRIPT) runs a check of scripts/ on LEVEL's B1
# database, held to LEVEL's own targets. The spare check reads the
# change's record, whose taken cells count as logic.
define b1_check
@mkdir -p $(B1_FLAT_DIR)/$(1)_b1; \
CHECK_LEVEL=$(1) CHECK_DESIGN=build/$(1)_b1/final.odb CHECK_SPARES_TAKEN=build/$(1)_b1/b1_change.txt \
  $(PNR) scripts/$(2).tcl > $(B1_FLAT_DIR)/$(1)_b1/$(2).log 2>&1; \
status=$$?; grep -E '^(ok|FAIL) ' $(B1_FLAT_DIR)/$(1)_b1/$(2).log; tail -1 $(B1_FLAT_DIR)/$(1)_b1/$(2).log; exit $$status
endef

check-final-ids_tile_b1 check-final-ids_update_b1: check-final-%_b1: build/%_b1/final.odb
	$(call b1_check,$*,check_floorplan)
	$(call b1_check,$*,check_spares)

# The tile's B1 database must fail the spare check without a record, and
# with the update partition's record, since its own taken cells are then
# wired but not listed
check-final-b1-demo: build/ids_tile_b1/final.odb
	@mkdir -p $(B1_FLAT_DIR)/demo
	@for record in "" build/ids_update_b1/b1_change.txt; do \
	  name=$${record:+update_record}; name=$${name:-no_record}; \
	  if env CHECK_LEVEL=ids_tile CHECK_DESIGN=build/ids_tile_b1/final.odb $${record:+CHECK_SPARES_TAKEN=$$record} \
	       $(PNR) scripts/check_spares.tcl > $(B1_FLAT_DIR)/demo/$$name.log 2>&1; then \
	    echo "check-final-b1-demo: $$name passed, but must fail"; exit 1; \
	  fi; \
	  grep -q '^FAIL  spare_[0-9]*_[a-z0-9]*/[A-Z0-9]* not tied low' $(B1_FLAT_DIR)/demo/$$name.log \
	    || { tail -5 $(B1_FLAT_DIR)/demo/$$name.log; echo "check-final-b1-demo: $$name failed without an untied spare"; exit 1; }; \
	  echo "check-final-b1-demo: $$name fails, as it must: $$(grep -c 'not tied low' $(B1_FLAT_DIR)/demo/$$name.log) untied spare pins"; \
	done

# The top's DEF is A0's, and the partitions' DEFs and abstracts are B1's
check-slice-b1:
	@mkdir -p $(B1_FLAT_DIR); CHECK_DESIGN=build/ids_slice/final.def CHECK_VIEW_SUFFIX=_b1 \
	  CHECK_PARTITIONS="ids_tile build/ids_tile_b1/final.def ids_update build/ids_update_b1/final.def" \
	  $(PNR) scripts/check_slice.tcl > $(B1_FLAT_DIR)/check_slice.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL) ' $(B1_FLAT_DIR)/check_slice.log; \
	grep -E '^slice check: (PASS|FAIL)' $(B1_FLAT_DIR)/check_slice.log || echo "slice check: no verdict"; \
	exit $$status
