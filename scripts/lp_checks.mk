# ----------------------------------------------------------------------
# lp_checks.mk
# Own checks of the low-power build
# ----------------------------------------------------------------------

LP_PORTS_DIR     := build/lp_ports
LP_PORTS_SHIFTED := $(LP_PORTS_DIR)/shifted/rtl
LP_PORTS_SOURCE  ?= build/lp/src

# Simulations side by side, so that they hold four threads together
LP_PORTS_JOBS := $(shell jobs=$$((4 / $(TOOL_THREADS))); echo $$((jobs > 0 ? jobs : 1)))

.PHONY: lp-ports lp-ports-demo

# ----------------------------------------------------------------------
# Port comparison
# ----------------------------------------------------------------------

# Every bench run on A0's RTL and on the patched copy, compared at every
# port in every clk and ring_clk cycle
lp-ports: $(LP_PORTS_SOURCE)/patched
	@SIM="$(SIM)" PORT_JOBS=$(LP_PORTS_JOBS) \
	  scripts/port_compare.sh rtl $(LP_PORTS_SOURCE)/rtl $(LP_PORTS_DIR)/lp

# ----------------------------------------------------------------------
# Demonstration on a shifted copy
# ----------------------------------------------------------------------

# The copy's pair path takes enter_pairs through one more register, so
# pair_phase and pair_ready rise one cycle late at the start of every
# list while the dealer and the sequencer keep A0's timing. The bench
# still runs to its verdict, and the comparison must find the shift.
lp-ports-demo:
	@rm -rf $(LP_PORTS_SHIFTED) && mkdir -p $(LP_PORTS_SHIFTED) && cp rtl/*.sv $(LP_PORTS_SHIFTED)/
	@sed -i \
	  -e '/assign list_open_next = enter_pairs ||/i\  logic enter_pairs_late;\n  always_ff @(posedge clk) enter_pairs_late <= rst_n && enter_pairs;\n' \
	  -e 's/assign list_open_next = enter_pairs ||/assign list_open_next = enter_pairs_late ||/' \
	  $(LP_PORTS_SHIFTED)/ids_slice_pair_path.sv
	@grep -q 'assign list_open_next = enter_pairs_late ||' $(LP_PORTS_SHIFTED)/ids_slice_pair_path.sv \
	  || { echo "lp-ports-demo: shift not made in ids_slice_pair_path.sv: FAILED"; exit 1; }
	@log=$(LP_PORTS_DIR)/demo.log; \
	if SIM="$(SIM)" PORT_JOBS=$(LP_PORTS_JOBS) \
	    scripts/port_compare.sh rtl $(LP_PORTS_SHIFTED) $(LP_PORTS_DIR)/demo workload > $$log 2>&1; then \
	  cat $$log; echo "lp-ports-demo: the shifted copy passed the comparison, but must fail: FAILED"; exit 1; \
	fi; \
	for side in a0 build; do \
	  grep -q -E '^BENCH (PASS|FAIL)' $(LP_PORTS_DIR)/demo/workload.$$side.log \
	    || { cat $$log; echo "lp-ports-demo: the $$side run gave no verdict: FAILED"; exit 1; }; \
	done; \
	first=$$(grep -m 1 '^FAIL ports workload:' $$log | grep -o 'first difference at [^;]*' | head -1); \
	[ -n "$$first" ] || { cat $$log; echo "lp-ports-demo: no first difference reported: FAILED"; exit 1; }; \
	grep -E '^(PASS|FAIL) ports' $$log; \
	echo "lp-ports-demo: the copy with pair_phase one cycle late fails, as it must: $$first"

# ----------------------------------------------------------------------
# Memory gates in scan shift
# ----------------------------------------------------------------------

LP_CHECKS_DIR := build/tbx$(LP)

.PHONY: scan-shift-gate-demo

# A copy of the tile with its first memory clock gate's SE pin tied low.
# The chains still shift, but that gate's memory must miss shift cycles
# whenever the functional enable is low.
LP_GATE_DEMO := $(LP_CHECKS_DIR)/scan_gate_demo

scan-shift-gate-demo: build/ids_tile$(LP)/final.odb
	@mkdir -p $(LP_GATE_DEMO)
	@sed "/u_clock_gate\.u_gate /{:join;/;/!{N;bjoin};s/\.SE([^)]*)/.SE(1'b0)/;:rest;n;brest}" \
	  build/ids_tile$(LP)/final.v > $(LP_GATE_DEMO)/se_low.v
	@tied=$$(grep -c "\.SE(1'b0)" $(LP_GATE_DEMO)/se_low.v); \
	[ "$$tied" -eq 1 ] || { echo "scan-shift-gate-demo: $$tied SE pins tied low, 1 expected: FAILED"; exit 1; }
	@gate=$$(grep -m 1 -o '\\[^ ]*\.u_clock_gate\.u_gate ' build/ids_tile$(LP)/final.v); \
	memory=$${gate#\\}; memory=$${memory%.u_clock_gate.u_gate }.u_macro; \
	log=$(LP_GATE_DEMO)/se_low.log; \
	if SIM="$(SIM)" scripts/scan_shift.sh ids_tile $(LP_GATE_DEMO)/se_low.v $(LP_GATE_DEMO)/se_low > $$log 2>&1; then \
	  cat $$log; echo "scan-shift-gate-demo: the copy passed, but must fail: FAILED"; exit 1; \
	fi; \
	grep -q -x 'SCAN PASS' $(LP_GATE_DEMO)/se_low/scan_shift.log \
	  || { cat $$log; echo "scan-shift-gate-demo: the chains did not shift on the copy: FAILED"; exit 1; }; \
	grep -q '^FAIL scan_shift ids_tile: memory clocks: 5 of 6 ran on every shift cycle; see ' $$log \
	  || { cat $$log; echo "scan-shift-gate-demo: no finding of one stopped memory clock: FAILED"; exit 1; }; \
	named=$$(grep -c -F "MEMORY CLOCK FAIL $$memory." $$log); \
	others=$$(grep '^MEMORY CLOCK FAIL ' $$log | grep -c -v -F "MEMORY CLOCK FAIL $$memory."); \
	[ "$$named" -gt 0 ] && [ "$$others" -eq 0 ] \
	  || { cat $$log; echo "scan-shift-gate-demo: the stopped clock is not that of $$memory: FAILED"; exit 1; }; \
	grep -E '^(memory clocks|MEMORY CLOCK FAIL|FAIL)' $$log; \
	echo "scan-shift-gate-demo: the tile with the SE pin of $$memory's gate tied low fails, as it must"

# ----------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------

.PHONY: $(LEVELS:%=breakdown-%) $(LP_LEVELS:%=breakdown-%) $(NARROW_LEVELS:%=breakdown-%) $(COMPACT_LEVELS:%=breakdown-%) \
        breakdown-demo

# A level's sign-off power run by unit and cell class, with the census
# of registers that load in some cycles only
$(LEVELS:%=breakdown-%) $(LP_LEVELS:%=breakdown-%) $(NARROW_LEVELS:%=breakdown-%) $(COMPACT_LEVELS:%=breakdown-%): \
    breakdown-%:
	@mkdir -p build/breakdown; \
	UNIT_LEVEL=$* UNIT_DESIGN=build/$*/final.odb UNIT_OUT=build/breakdown/$*_units.tsv \
	  $(PNR) scripts/unit_map.tcl > build/breakdown/$*_units.log 2>&1 \
	  || { tail -5 build/breakdown/$*_units.log; echo "breakdown-$*: unit map FAILED"; exit 1; }; \
	python3 scripts/power_breakdown.py build/breakdown/$*_units.tsv build/signoff/$*/power/instances.tsv \
	  build/signoff/$*/report.json build/$*/final.v > build/breakdown/$*.txt \
	  || { cat build/breakdown/$*.txt; exit 1; }; \
	echo "breakdown-$*: build/breakdown/$*.txt"

# A table of instances cut short in a line must stop the breakdown
breakdown-demo: breakdown-ids_tile
	@head -100 build/signoff/ids_tile/power/instances.tsv > build/breakdown/demo_instances.tsv; \
	printf 'u_cut\tBUFx2_ASAP7_75t_R\t0.1\n' >> build/breakdown/demo_instances.tsv; \
	if python3 scripts/power_breakdown.py build/breakdown/ids_tile_units.tsv build/breakdown/demo_instances.tsv \
	    build/signoff/ids_tile/report.json build/ids_tile/final.v > build/breakdown/demo.txt; then \
	  echo "breakdown-demo: a cut line passed, but must fail"; exit 1; \
	fi; \
	grep '^FAIL power breakdown' build/breakdown/demo.txt; echo "breakdown-demo: a cut line fails, as it must"
