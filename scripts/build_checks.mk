# ----------------------------------------------------------------------
# build_checks.mk
# Own checks and hand-off of a build's three levels
# ----------------------------------------------------------------------

# $(call build_checks,SUFFIX,RTL,RTL_PREREQUISITE,SLICE_CHECK_SETTINGS,FLAT_SETTINGS)
# gives a build's flat timing, slice check, four-state and scan shift
# simulation, top views and hand-off, on the folders with its suffix
define build_checks
.PHONY: flat-timing-$(1:_%=%) check-slice-$(1:_%=%) xcheck-$(1:_%=%) scan-shift-$(1:_%=%) handoff-$(1:_%=%) \
        $(LEVELS:%=scan-shift-%$(1)) $(LEVELS:%=handoff-%$(1))

# Flat timing
flat-timing-$(1:_%=%):
	@PNR="$$(PNR)" FLAT_SUFFIX=$(1) $(5) scripts/flat_timing.sh $$(FLAT_SOURCE) build/flat$(1)/$$(FLAT_SOURCE)

# Slice floorplan
check-slice-$(1:_%=%):
	@mkdir -p build/flat$(1); CHECK_DESIGN=build/ids_slice$(1)/$$(SLICE_STAGE).def CHECK_VIEW_SUFFIX=$(1) \
	  CHECK_PARTITIONS="ids_tile build/ids_tile$(1)/final.def ids_update build/ids_update$(1)/final.def" $(4) \
	  $$(PNR) scripts/check_slice.tcl > build/flat$(1)/check_slice.log 2>&1; status=$$$$?; \
	grep -E '^(ok|FAIL) ' build/flat$(1)/check_slice.log; \
	grep -E '^slice check: (PASS|FAIL)' build/flat$(1)/check_slice.log || echo "slice check: no verdict"; \
	exit $$$$status

# Four-state simulation of the build's RTL with its own bench files
xcheck-$(1:_%=%): $(3)
	@SIM="$$(SIM)" XCHECK_DESIGN=designs/ids_slice$(1).json scripts/xcheck_run.sh $(2) build/tbx$(1)/xcheck

# Scan shift through each routed partition, and through the top around
# its own partitions' netlists
$(PARTITIONS:%=scan-shift-%$(1)): scan-shift-%$(1): build/%$(1)/final.odb
	@SIM="$$(SIM)" scripts/scan_shift.sh $$* build/$$*$(1)/final.v build/tbx$(1)/scan/$$*$(1)

scan-shift-ids_slice$(1): build/ids_slice$(1)/final.odb $(PARTITIONS:%=build/%$(1)/final.odb)
	@SIM="$$(SIM)" SCAN_NETLIST_ids_tile=build/ids_tile$(1)/final.v \
	  SCAN_NETLIST_ids_update=build/ids_update$(1)/final.v \
	  scripts/scan_shift.sh ids_slice build/ids_slice$(1)/final.v build/tbx$(1)/scan/ids_slice$(1)

scan-shift-$(1:_%=%): $(LEVELS:%=scan-shift-%$(1))

# The top's own abstract and timing views take in its partitions' views
# of the same corner, one session a corner
build/ids_slice$(1)/views.done: build/ids_slice$(1)/views.stamp build/ids_slice$(1)/final.odb \
    $(PARTITIONS:%=build/%$(1)/views.done)
	@start=$$$$SECONDS; for corner in slow typical fast; do \
	  FLOW_LEVEL=ids_slice FLOW_OUT=build/ids_slice$(1) VIEW_DIR=build/ids_slice$(1) VIEW_CORNER=$$$$corner \
	  PARTITION_SUFFIX=$(1) FLOW_SDC=$$(call level_sdc,ids_slice$(1)) $$(PNR) flow/slice/views.tcl \
	    > build/ids_slice$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -25 build/ids_slice$(1)/views_$$$$corner.log; echo "ids_slice$(1) views $$$$corner: FAILED"; exit 1; }; \
	done; touch $$@; echo "ids_slice$(1) views: $$$$((SECONDS - start)) s"

# GDS, netlist, DEF, SPEF, abstract, Liberty of each corner and the SDC
# of each mode, for every level, in build/handoff/NAME/LEVEL
$(LEVELS:%=handoff-%$(1)): handoff-%$(1): build/%$(1)/views.done build/%$(1)/final.gds \
    build/%$(1)/final_summary.txt
	@dir=build/handoff/$(1:_%=%)/$$*$(1); mkdir -p $$$$dir; \
	for file in $$(call HANDOFF_FILES,$$*); do \
	  cp build/$$*$(1)/$$$$file $$$$dir/ || exit 1; \
	done; \
	cp $$(call level_sdc,$$*$(1)) $$(call level_sdc,$$*$(1),shift) $$$$dir/; \
	echo "$$*$(1) hand-off: $$$$(ls $$$$dir | wc -l) files in $$$$dir"

handoff-$(1:_%=%): $(LEVELS:%=handoff-%$(1))
endef

# Outside time of each partition port group on a routed top, from which
# the partitions' port budgets are derived: the low-power build's top
# has A0's floorplan
.PHONY: crossing-times-$(LP:_%=%) crossing-times-$(NARROW:_%=%) crossing-times-$(COMPACT:_%=%)
crossing-times-$(LP:_%=%) crossing-times-$(NARROW:_%=%) crossing-times-$(COMPACT:_%=%): crossing-times-%: \
    build/ids_slice_%/final.odb
	@FLOW_LEVEL=ids_slice_$* FLOW_OUT=build/ids_slice_$* FLOW_SDC=$(call level_sdc,ids_slice_$*) \
	  $(PNR) scripts/crossing_times.tcl > build/ids_slice_$*/crossing_times.log 2>&1 \
	  || { tail -5 build/ids_slice_$*/crossing_times.log; echo "crossing-times-$*: FAILED"; exit 1; }; \
	cat build/ids_slice_$*/crossing_times.rpt

# The grade builds A0's RTL at its own clock, whose constraints the flat
# timing reads; the low-power build and the narrow derivative build the
# patched copy, the derivative's slot bounds the north edge at 240 um
# and the aspect, height over width, from 1.0 to 1.4, and the compact
# slice's aspect, width over height, is held from 1.0 to 1.4
$(eval $(call build_checks,$(GRADE),rtl,,,FLAT_GRADE=$(GRADE)))
$(eval $(call build_checks,$(LP),$(LP_SRC)/rtl,$(LP_SRC)/patched))
$(eval $(call build_checks,$(NARROW),$(LP_SRC)/rtl,$(LP_SRC)/patched,CHECK_NORTH_EDGE_MAX=240 CHECK_ASPECT="1.0 1.4"))
$(eval $(call build_checks,$(COMPACT),$(LP_SRC)/rtl,$(LP_SRC)/patched,CHECK_ASPECT="1.0 1.4 width"))

# The low-power build's slice, 302 um wide, must fail the slot's north
# edge and aspect
.PHONY: check-slice-narrow-demo
check-slice-narrow-demo:
	@mkdir -p build/flat$(NARROW)/demo; CHECK_DESIGN=build/ids_slice$(LP)/$(SLICE_STAGE).def CHECK_VIEW_SUFFIX=$(LP) \
	  CHECK_PARTITIONS="ids_tile build/ids_tile$(LP)/final.def ids_update build/ids_update$(LP)/final.def" \
	  CHECK_NORTH_EDGE_MAX=240 CHECK_ASPECT="1.0 1.4" \
	  $(PNR) scripts/check_slice.tcl > build/flat$(NARROW)/demo/check_slice.log 2>&1 \
	  && { echo "check-slice-narrow-demo: the low-power slice passed the slot's outline, but must fail"; exit 1; }; \
	findings=$$(grep -c -E '^FAIL  (north edge|aspect) ' build/flat$(NARROW)/demo/check_slice.log); \
	[ "$$findings" -eq 2 ] || { cat build/flat$(NARROW)/demo/check_slice.log; \
	  echo "check-slice-narrow-demo: $$findings outline findings, 2 expected: FAILED"; exit 1; }; \
	grep -E '^FAIL  (north edge|aspect) ' build/flat$(NARROW)/demo/check_slice.log; \
	echo "check-slice-narrow-demo: the low-power slice fails the slot's outline, as it must"

# The narrow slice, taller than wide, must fail the compact build's
# aspect of width over height
.PHONY: check-slice-compact-demo
check-slice-compact-demo:
	@mkdir -p build/flat$(COMPACT)/demo; CHECK_DESIGN=build/ids_slice$(NARROW)/$(SLICE_STAGE).def CHECK_VIEW_SUFFIX=$(NARROW) \
	  CHECK_PARTITIONS="ids_tile build/ids_tile$(NARROW)/final.def ids_update build/ids_update$(NARROW)/final.def" \
	  CHECK_ASPECT="1.0 1.4 width" \
	  $(PNR) scripts/check_slice.tcl > build/flat$(COMPACT)/demo/check_slice.log 2>&1 \
	  && { echo "check-slice-compact-demo: the narrow slice passed the compact aspect, but must fail"; exit 1; }; \
	findings=$$(grep -c -E '^FAIL  aspect ' build/flat$(COMPACT)/demo/check_slice.log); \
	[ "$$findings" -eq 1 ] || { cat build/flat$(COMPACT)/demo/check_slice.log; \
	  echo "check-slice-compact-demo: $$findings aspect findings, 1 expected: FAILED"; exit 1; }; \
	grep -E '^FAIL  aspect ' build/flat$(COMPACT)/demo/check_slice.log; \
	echo "check-slice-compact-demo: the narrow slice fails the compact aspect, as it must"

# ----------------------------------------------------------------------
# Hold buffers, memory clocks and channel contents
# ----------------------------------------------------------------------

# Reports read from a level's routed database into build/reports: hold
# buffers by cause, each memory's clock lead and slacks, and what sits
# in and runs along each channel of a top
HOLD_LEVELS := $(LP_LEVELS) $(COMPACT_LEVELS)
MEMORY_LEVELS := $(LP_PARTITIONS) $(COMPACT_PARTITIONS)
.PHONY: $(HOLD_LEVELS:%=hold-causes-%) $(MEMORY_LEVELS:%=memory-slacks-%) \
        channel-contents-ids_slice$(LP) channel-contents-ids_slice$(COMPACT)

$(HOLD_LEVELS:%=hold-causes-%): hold-causes-%: build/%/final.odb
	@mkdir -p build/reports; FLOW_LEVEL=$* FLOW_OUT=build/$* FLOW_SDC=$(call level_sdc,$*) \
	  REPORT_OUT=build/reports/hold_causes_$*.txt $(PNR) scripts/hold_causes.tcl > build/reports/hold_causes_$*.log 2>&1 \
	  || { tail -5 build/reports/hold_causes_$*.log; echo "hold-causes-$*: FAILED"; exit 1; }; \
	echo "hold-causes-$*: build/reports/hold_causes_$*.txt"

$(MEMORY_LEVELS:%=memory-slacks-%): memory-slacks-%: build/%/final.odb
	@mkdir -p build/reports; FLOW_LEVEL=$* FLOW_OUT=build/$* FLOW_SDC=$(call level_sdc,$*) \
	  REPORT_OUT=build/reports/memory_slacks_$*.txt $(PNR) scripts/memory_slacks.tcl > build/reports/memory_slacks_$*.log 2>&1 \
	  || { tail -5 build/reports/memory_slacks_$*.log; echo "memory-slacks-$*: FAILED"; exit 1; }; \
	echo "memory-slacks-$*: build/reports/memory_slacks_$*.txt"

channel-contents-ids_slice$(LP) channel-contents-ids_slice$(COMPACT): channel-contents-%: build/%/final.odb
	@mkdir -p build/reports; for stage in placed final; do \
	  FLOW_OUT=build/$* CHANNEL_STAGE=$$stage CHANNEL_REPORT=build/reports/channel_contents_$*_$$stage.txt \
	    $(PNR) scripts/channel_contents.tcl > build/reports/channel_contents_$*_$$stage.log 2>&1 \
	    || { tail -5 build/reports/channel_contents_$*_$$stage.log; echo "channel-contents-$* $$stage: FAILED"; exit 1; }; \
	done; echo "channel-contents-$*: build/reports/channel_contents_$*_placed.txt and _final.txt"
