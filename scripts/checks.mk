# ----------------------------------------------------------------------
# checks.mk
# Four-state and scan shift checks
# ----------------------------------------------------------------------

CHECKS_DIR := build/tbx
SCAN_LEVELS := ids_tile ids_update ids_slice

.PHONY: xcheck xcheck-demo scan-shift scan-shift-demo $(SCAN_LEVELS:%=scan-shift-%)

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

xcheck:
	@SIM="$(SIM)" scripts/xcheck_run.sh rtl $(CHECKS_DIR)/xcheck

# A copy of the RTL whose pair_phase flop has lost its reset must fail
xcheck-demo:
	@rm -rf $(CHECKS_DIR)/xcheck_demo && mkdir -p $(CHECKS_DIR)/xcheck_demo
	@cp -r rtl $(CHECKS_DIR)/xcheck_demo/rtl
	@sed -i '/pair_phase <= 1.b0;/d' $(CHECKS_DIR)/xcheck_demo/rtl/ids_slice_pair_path.sv
	@if SIM="$(SIM)" scripts/xcheck_run.sh $(CHECKS_DIR)/xcheck_demo/rtl $(CHECKS_DIR)/xcheck_demo; then \
	  echo "xcheck-demo: a flop without reset passed, but must fail"; exit 1; \
	fi; echo "xcheck-demo: a flop without reset fails, as it must"

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

# The slice shifts through its routed partitions, spare flops included
$(SCAN_LEVELS:%=scan-shift-%): scan-shift-%: build/%/final.odb
	@SIM="$(SIM)" SCAN_NETLIST_ids_tile=build/ids_tile/final.v SCAN_NETLIST_ids_update=build/ids_update/final.v \
	  scripts/scan_shift.sh $* build/$*/final.v $(CHECKS_DIR)/scan/$*

scan-shift: $(SCAN_LEVELS:%=scan-shift-%)

# Copies of the tile netlist with the first scan flop's SI cut, then its
# SE cut, must fail: the first breaks the chain, the second its shift
scan-shift-demo: build/ids_tile/final.odb
	@mkdir -p $(CHECKS_DIR)/scan_demo
	@sed '0,/\.SI([^)]*)/s//.SI(scan_cut)/' build/ids_tile/final.v > $(CHECKS_DIR)/scan_demo/si_cut.v
	@sed '0,/\.SE([^)]*)/s//.SE(scan_cut)/' build/ids_tile/final.v > $(CHECKS_DIR)/scan_demo/se_cut.v
	@for netlist in si_cut se_cut; do \
	  if SIM="$(SIM)" scripts/scan_shift.sh ids_tile $(CHECKS_DIR)/scan_demo/$$netlist.v \
	       $(CHECKS_DIR)/scan_demo/$$netlist; then \
	    echo "scan-shift-demo: $$netlist passed, but must fail"; exit 1; \
	  fi; echo "scan-shift-demo: $$netlist fails, as it must"; \
	done
