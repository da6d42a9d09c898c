# ----------------------------------------------------------------------
# targets.mk
# Flat timing and slice floorplan checks
# ----------------------------------------------------------------------

FLAT_DIR    := build/flat
FLAT_SOURCE ?= signoff
SLICE_STAGE ?= final

.PHONY: flat-timing flat-timing-demo check-slice check-slice-demo

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Each level's netlist and slow-corner SPEF, from the sign-off output
# or from the router's own final files
ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = build/signoff/$(1)/layout/final.v
flat_spef    = build/signoff/$(1)/parasitics/SS.spef
else
flat_netlist = build/$(1)/final.v
flat_spef    = build/$(1)/final.spef
endif

# The router's timer reads each partition SPEF onto its instance in
# seconds. OpenROAD's own left about 2,900 loaded nets unannotated in the
# same hierarchical link and took minutes a session.
flat-timing:
	@PNR="$(PNR)" scripts/flat_timing.sh $(FLAT_SOURCE) $(FLAT_DIR)/$(FLAT_SOURCE)

# Two wrong inputs must each fail with their own finding: the update
# partition's SPEF given to u_tile2, and a top netlist whose u_tile1
# has lost its clock.
flat-timing-demo:
	@mkdir -p $(FLAT_DIR)/demo
	@sed -E '/^ *ids_tile u_tile1 /,/\);$$/ s/\.clk\([^)]*\)/.clk()/' $(call flat_netlist,ids_slice) \
	  > $(FLAT_DIR)/demo/clock_cut.v
	@grep -q '\.clk()' $(FLAT_DIR)/demo/clock_cut.v || { echo "flat-timing-demo: clock of u_tile1 not cut"; exit 1; }
	@for case in "wrong_spef:FLAT_SPEF_u_tile2=$(call flat_spef,ids_update):parasitics are of 'ids_update'" \
	             "clock_cut:FLAT_NETLIST_ids_slice=$(FLAT_DIR)/demo/clock_cut.v:register clock pins without a clock"; do \
	  IFS=: read -r name setting finding <<< "$$case"; \
	  if env "$$setting" FLAT_SESSIONS=func_SS PNR="$(PNR)" scripts/flat_timing.sh $(FLAT_SOURCE) \
	       $(FLAT_DIR)/demo/$$name > $(FLAT_DIR)/demo/$$name.log 2>&1; then \
	    echo "flat-timing-demo: $$name passed, but must fail"; exit 1; \
	  fi; \
	  if ! grep -E "^FAIL .*$$finding" $(FLAT_DIR)/demo/$$name.log; then \
	    echo "flat-timing-demo: $$name failed without the finding '$$finding'"; exit 1; \
	  fi; \
	  echo "flat-timing-demo: $$name fails, as it must"; \
	done

# ----------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------

# The partitions are finished before the top is placed, so their final
# DEFs stand beside any stage of the top
slice_check = @mkdir -p $(FLAT_DIR); CHECK_DESIGN=$(1) \
  CHECK_PARTITIONS="ids_tile build/ids_tile/final.def ids_update build/ids_update/final.def" \
  $(PNR) scripts/check_slice.tcl > $(2) 2>&1

check-slice:
	$(call slice_check,build/ids_slice/$(SLICE_STAGE).def,$(FLAT_DIR)/check_slice.log); status=$$?; \
	grep -E '^(ok|FAIL) ' $(FLAT_DIR)/check_slice.log; \
	grep -E '^slice check: (PASS|FAIL)' $(FLAT_DIR)/check_slice.log || echo "slice check: no verdict"; \
	exit $$status

# A copy of the top's DEF with u_tile0 moved 2 um east into the channel
# must fail
check-slice-demo:
	@mkdir -p $(FLAT_DIR)/demo
	@awk '$$1 == "-" && $$2 == "u_tile0" && $$3 == "ids_tile" { $$7 += 2000 } { print }' \
	  build/ids_slice/$(SLICE_STAGE).def > $(FLAT_DIR)/demo/tile_moved.def
	$(call slice_check,$(FLAT_DIR)/demo/tile_moved.def,$(FLAT_DIR)/demo/check_slice.log); status=$$?; \
	grep -E '^FAIL ' $(FLAT_DIR)/demo/check_slice.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL .*u_tile0' $(FLAT_DIR)/demo/check_slice.log; then \
	  echo "check-slice-demo: u_tile0 moved 2 um passed, but must fail"; exit 1; \
	fi; \
	echo "check-slice-demo: u_tile0 moved 2 um fails, as it must"
