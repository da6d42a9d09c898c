# ----------------------------------------------------------------------
# lp_gates.mk
# Memory clock gate check of the low-power build
# ----------------------------------------------------------------------

LP_GATES_DIR    := build/lp_gates
LP_GATES_OPEN   := $(LP_GATES_DIR)/open/rtl
LP_GATES_SOURCE ?= $(LP_SRC)

# Simulations side by side, so that they hold four threads together
LP_GATES_JOBS := $(shell jobs=$$((4 / $(TOOL_THREADS))); echo $$((jobs > 0 ? jobs : 1)))

.PHONY: lp-gates lp-gates-demo

# ----------------------------------------------------------------------
# Gate check
# ----------------------------------------------------------------------

# Every bench run on the patched copy. The table of the workload run and
# the verdict of every run are shown, and every table is kept in the log.
lp-gates: $(LP_GATES_SOURCE)/patched
	@mkdir -p $(LP_GATES_DIR); log=$(LP_GATES_DIR)/lp.log; \
	SIM="$(SIM)" GATE_JOBS=$(LP_GATES_JOBS) \
	  scripts/gate_count.sh $(LP_GATES_SOURCE)/rtl $(LP_GATES_DIR)/lp > $$log 2>&1; status=$$?; \
	cat $(LP_GATES_DIR)/lp/workload.gates 2>/dev/null | grep -v -E '^(PASS|FAIL) gates'; \
	grep -E '^(PASS|FAIL) gates|^gate count: ' $$log || echo "gate count: no verdict"; \
	exit $$status

# ----------------------------------------------------------------------
# Demonstration on an always-open copy
# ----------------------------------------------------------------------

# Every memory wrapper's gate enable is tied high. The bench cannot see
# it, so the workload run must still pass while the check fails.
lp-gates-demo: $(LP_GATES_SOURCE)/patched
	@rm -rf $(LP_GATES_OPEN) && mkdir -p $(LP_GATES_OPEN) && cp $(LP_GATES_SOURCE)/rtl/*.sv $(LP_GATES_OPEN)/
	@sed -i 's/\(\.enable *(\)~rst_n | read | write)/\11'"'"'b1)/' \
	  $(LP_GATES_OPEN)/ids_ram_*.sv $(LP_GATES_OPEN)/ids_regfile_128x64.sv
	@tied=$$(grep -l -E "\.enable +\(1'b1\)" $(LP_GATES_OPEN)/ids_ram_*.sv $(LP_GATES_OPEN)/ids_regfile_128x64.sv | wc -l); \
	[ "$$tied" -eq 5 ] || { echo "lp-gates-demo: $$tied of 5 memory wrappers tied open: FAILED"; exit 1; }
	@log=$(LP_GATES_DIR)/demo.log; \
	if SIM="$(SIM)" GATE_JOBS=$(LP_GATES_JOBS) \
	    scripts/gate_count.sh $(LP_GATES_OPEN) $(LP_GATES_DIR)/demo workload > $$log 2>&1; then \
	  cat $$log; echo "lp-gates-demo: the always-open copy passed the check, but must fail: FAILED"; exit 1; \
	fi; \
	grep -q -x 'BENCH PASS' $(LP_GATES_DIR)/demo/workload.log \
	  || { cat $$log; echo "lp-gates-demo: the bench did not pass on the always-open copy: FAILED"; exit 1; }; \
	finding=$$(grep -m 1 '^FAIL gates workload:' $$log | grep -o '[^:]*: gate always open'); \
	[ -n "$$finding" ] || { cat $$log; echo "lp-gates-demo: no always-open finding reported: FAILED"; exit 1; }; \
	grep -E '^(PASS|FAIL) gates' $$log; \
	echo "lp-gates-demo: the copy with every memory gate tied open fails, as it must:$$finding"
