# ----------------------------------------------------------------------
# tools.mk
# Tool commands for the project makefiles
# ----------------------------------------------------------------------

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4
export TOOL_THREADS

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(SYNTH) LEVEL OUTDIR writes OUTDIR/synth.v, synth.log and cells.rpt
SYNTH := bash -c 'set -o pipefail; mkdir -p "$$1" && \
         gatesyn $(TOOLS_DIR)/synth.tcl "$$0" "$$1" 2>&1 | tee "$$1/synth.log"'

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(PNR) script.tcl, settings from the environment
PNR := laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS)

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(SIM) -f files.f --top tb +test=NAME
SIM := poppy sim --threads $(TOOL_THREADS)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(EQUIV) --config job.yaml, with the thread count in the job
EQUIV := eqcheck

# $(call equiv,LEVEL[,NETLIST[,OUTDIR[,SYNTHDIR]]]) proves NETLIST equal to
# the RTL. SYNTHDIR, by default the netlist's folder, holds the synthesized
# netlist and its stages; any other netlist is proved through that one.
equiv = tclsh $(TOOLS_DIR)/equiv.tcl $(1) $(or $(2),build/$(1)/synth.v) $(or $(3),build/equiv/$(1)) $(4)
