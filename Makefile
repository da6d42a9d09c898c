# ----------------------------------------------------------------------
# Makefile
# Synthesis, layout stages and checks of the slice
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL      := /bin/bash
PARTITIONS := ids_tile ids_update
LEVELS     := $(PARTITIONS) ids_slice

# The 1.1 GHz grade: A0's RTL and floorplan, its own clock and settings
GRADE            := _1100
GRADE_PARTITIONS := $(PARTITIONS:%=%$(GRADE))
GRADE_LEVELS     := $(LEVELS:%=%$(GRADE))

# The low-power build: A0's constraints and floorplan, with the RTL of
# a patch for finer clock gating
LP            := _lp
LP_PARTITIONS := $(PARTITIONS:%=%$(LP))
LP_LEVELS     := $(LEVELS:%=%$(LP))
LP_DIR        := build/lp
LP_SRC        := $(LP_DIR)/src

# The narrow derivative: the low-power build's RTL and settings in a
# slice whose north edge is at most 240 um
NARROW            := _narrow
NARROW_PARTITIONS := $(PARTITIONS:%=%$(NARROW))
NARROW_LEVELS     := $(LEVELS:%=%$(NARROW))

# The compact build: the low-power build's RTL and settings in a slice
# whose upright channels are sized to their contents
COMPACT            := _compact
COMPACT_PARTITIONS := $(PARTITIONS:%=%$(COMPACT))
COMPACT_LEVELS     := $(LEVELS:%=%$(COMPACT))

# Every build's partitions
ALL_PARTITIONS := $(PARTITIONS) $(GRADE_PARTITIONS) $(LP_PARTITIONS) $(NARROW_PARTITIONS) $(COMPACT_PARTITIONS)
STAGES     := floorplan scan global stitched spares placed cts grouted routed final

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth floorplan place reports checks check-demo pictures ci ci-bench ci-equiv ci-early ci-grade ci-lp ci-narrow ci-compact handoff \
        cts route gds views signoff clean-layout floorplan-ids_slice place-ids_slice report-ids_slice
.SECONDARY:
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates,
# because a new checkout lays every file anew. While the makefile is read,
# each stamp takes a hash of its files and words and is rewritten only
# when that hash changes; each stage hashes the stamp of the one before.
content_stamp = $(shell mkdir -p $(dir $(1)) && \
  hash=$$( { cat $(2) 2>&1; echo '$(3)'; } | sha256sum ) && \
  { [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(1); })

# A level's settings, with A0's beneath a build's, and its macro plan
level_base     = $(patsubst %$(COMPACT),%,$(patsubst %$(NARROW),%,$(patsubst %$(LP),%,$(patsubst %$(GRADE),%,$(1)))))
level_settings = $(sort flow/$(1).tcl $(if $(filter %$(NARROW) %$(COMPACT),$(1)),flow/$(call level_base,$(1))$(LP).tcl) \
  flow/$(call level_base,$(1)).tcl) flow/$(call level_base,$(1))_plan.tcl

# A level's constraints of one mode, A0's where it has none of its own
level_sdc = $(firstword $(wildcard constraints/$(1)_$(or $(2),func).sdc) constraints/$(call level_base,$(1))_$(or $(2),func).sdc)

# A level's RTL: that of the low-power build, the derivative and the
# compact build is a patched copy of A0's
level_rtl = rtl/*.sv$(if $(filter %$(LP) %$(NARROW) %$(COMPACT),$(1)), eco/lp_rtl.patch)

define level_stamps
$$(call content_stamp,build/$(1)/synth.stamp,$(call level_rtl,$(1)) designs/$(1).json $(call level_sdc,$(1)) \
  tools/tools.mk tools/synth.tcl tools/libraries.tcl,synth)
$$(call content_stamp,build/$(1)/floorplan.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) \
  flow/floorplan.tcl flow/power.tcl build/$(1)/synth.stamp,floorplan)
$$(call content_stamp,build/$(1)/scan.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) flow/scan_swap.tcl \
  build/$(1)/floorplan.stamp,scan)
$$(call content_stamp,build/$(1)/global.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/global_place.tcl build/$(1)/scan.stamp,global)
$$(call content_stamp,build/$(1)/stitched.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/scan_stitch.tcl build/$(1)/global.stamp,stitched)
$$(call content_stamp,build/$(1)/spares.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) flow/spares.tcl \
  build/$(1)/stitched.stamp,spares)
$$(call content_stamp,build/$(1)/placed.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/place.tcl build/$(1)/spares.stamp,placed)
$$(call content_stamp,build/$(1)/report.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/report.tcl build/$(1)/placed.stamp,report)
$$(call content_stamp,build/$(1)/cts.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/cts.tcl build/$(1)/placed.stamp,cts)
$$(call content_stamp,build/$(1)/grouted.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/global_route.tcl build/$(1)/cts.stamp,grouted)
$$(call content_stamp,build/$(1)/routed.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/route.tcl flow/detailed_route.tcl build/$(1)/grouted.stamp,routed)
$$(call content_stamp,build/$(1)/eco.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/eco.tcl flow/detailed_route.tcl build/$(1)/routed.stamp,eco)
$$(call content_stamp,build/$(1)/gds.stamp,flow/gds.py build/$(1)/eco.stamp,gds)
$$(foreach stage,cts grouted,$$(call content_stamp,build/$(1)/$$(stage)_report.stamp,flow/common.tcl flow/hold.tcl \
  $(call level_settings,$(1)) $(call level_sdc,$(1)) flow/report.tcl build/$(1)/$$(stage).stamp,$$(stage)_report))
$$(call content_stamp,build/$(1)/final_report.stamp,flow/common.tcl flow/hold.tcl $(call level_settings,$(1)) $(call level_sdc,$(1)) \
  flow/report.tcl build/$(1)/eco.stamp,final_report)
endef

$(foreach level,$(ALL_PARTITIONS),$(eval $(call level_stamps,$(level))))
# The top's stages hash its own scripts and the partitions' views; a
# grade's top also hashes its settings
define slice_stamp
$$(call content_stamp,build/$(4)/$(1).stamp,flow/slice/common.tcl flow/hold.tcl $(wildcard flow/slice/$(4).tcl) \
  flow/slice/$(2).tcl $(call level_sdc,$(4)) $(3),$(1))
endef
$(foreach level,$(ALL_PARTITIONS),$(eval $$(call content_stamp,build/$(level)/views.stamp, \
  flow/slice/views.tcl $(call level_sdc,$(level)) build/$(level)/eco.stamp,views)))

# $(call slice_stamps,LEVEL,PARTITIONS)
define slice_stamps
$$(call content_stamp,build/$(1)/synth.stamp,$(call level_rtl,$(1)) designs/$(1).json \
  $(call level_sdc,$(1)) tools/tools.mk tools/synth.tcl tools/libraries.tcl,synth)
$(call slice_stamp,floorplan,floorplan,build/$(1)/synth.stamp $(2:%=build/%/views.stamp),$(1))
$(call slice_stamp,scan,scan_swap,build/$(1)/floorplan.stamp,$(1))
$(call slice_stamp,global,global_place,build/$(1)/scan.stamp,$(1))
$(call slice_stamp,spares,spares,build/$(1)/global.stamp,$(1))
$(call slice_stamp,stitched,scan_stitch,build/$(1)/spares.stamp,$(1))
$(call slice_stamp,placed,place,build/$(1)/stitched.stamp,$(1))
$(call slice_stamp,report,report,build/$(1)/placed.stamp,$(1))
endef
$(eval $(call slice_stamps,ids_slice,$(PARTITIONS)))
$(eval $(call slice_stamps,ids_slice$(GRADE),$(GRADE_PARTITIONS)))
$(eval $(call slice_stamps,ids_slice$(LP),$(LP_PARTITIONS)))
$(eval $(call slice_stamps,ids_slice$(NARROW),$(NARROW_PARTITIONS)))
$(eval $(call slice_stamps,ids_slice$(COMPACT),$(COMPACT_PARTITIONS)))

# $(call layout,LEVEL,SCRIPT[,STAGE]) runs one flow script and keeps its log
define layout
@start=$$SECONDS; \
FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_NETLIST=build/$(1)/synth.v \
FLOW_SDC=$(call level_sdc,$(1)) FLOW_STAGE=$(or $(3),placed) \
$(PNR) flow/$(2).tcl > build/$(1)/$(2)$(if $(3),_$(3)).log 2>&1 \
  || { tail -25 build/$(1)/$(2)$(if $(3),_$(3)).log; echo "$(1) $(strip $(2) $(3)): FAILED, see build/$(1)/$(2)$(if $(3),_$(3)).log"; exit 1; }; \
echo "$(1) $(strip $(2) $(3)): $$((SECONDS - start)) s"
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

build/%/synth.v: build/%/synth.stamp
	@start=$$SECONDS; $(SYNTH) $* build/$* > /dev/null \
	  || { tail -25 build/$*/synth.log; echo "$* synth: FAILED"; exit 1; }; \
	echo "$* synth: $$((SECONDS - start)) s"

synth: $(LEVELS:%=build/%/synth.v)

# The low-power build, the derivative and the compact build synthesize
# its patched copy
$(LP_LEVELS:%=build/%/synth.v) $(NARROW_LEVELS:%=build/%/synth.v) $(COMPACT_LEVELS:%=build/%/synth.v): $(LP_SRC)/patched
$(LEVELS:%=synth-%) $(NARROW_LEVELS:%=synth-%) $(COMPACT_LEVELS:%=synth-%): synth-%: build/%/synth.v

# ----------------------------------------------------------------------
# Layout stages, one database each
# ----------------------------------------------------------------------

build/%/floorplan.odb: build/%/floorplan.stamp build/%/synth.v
	$(call layout,$*,floorplan)

build/%/scan.odb: build/%/scan.stamp build/%/floorplan.odb
	$(call layout,$*,scan_swap)

build/%/global.odb: build/%/global.stamp build/%/scan.odb
	$(call layout,$*,global_place)

build/%/stitched.odb: build/%/stitched.stamp build/%/global.odb
	$(call layout,$*,scan_stitch)

build/%/spares.odb: build/%/spares.stamp build/%/stitched.odb
	$(call layout,$*,spares)

build/%/placed.odb: build/%/placed.stamp build/%/spares.odb
	$(call layout,$*,place)

build/%/placed_summary.txt: build/%/report.stamp build/%/placed.odb
	$(call layout,$*,report)

build/%/cts.odb: build/%/cts.stamp build/%/placed.odb
	$(call layout,$*,cts)

build/%/grouted.odb: build/%/grouted.stamp build/%/cts.odb
	$(call layout,$*,global_route)

build/%/routed.odb: build/%/routed.stamp build/%/grouted.odb
	$(call layout,$*,route)

build/%/final.odb: build/%/eco.stamp build/%/routed.odb
	$(call layout,$*,eco)

build/%/cts_summary.txt: build/%/cts_report.stamp build/%/cts.odb
	$(call layout,$*,report,cts)
build/%/grouted_summary.txt: build/%/grouted_report.stamp build/%/grouted.odb
	$(call layout,$*,report,grouted)
build/%/final_summary.txt: build/%/final_report.stamp build/%/final.odb
	$(call layout,$*,report,final)

floorplan: $(PARTITIONS:%=build/%/floorplan.odb)
place: $(PARTITIONS:%=build/%/placed.odb)
reports: $(PARTITIONS:%=build/%/placed_summary.txt)

$(ALL_PARTITIONS:%=floorplan-%): floorplan-%: build/%/floorplan.odb
$(ALL_PARTITIONS:%=scan-%): scan-%: build/%/scan.odb
$(ALL_PARTITIONS:%=global-%): global-%: build/%/global.odb
$(ALL_PARTITIONS:%=stitch-%): stitch-%: build/%/stitched.odb
$(ALL_PARTITIONS:%=spares-%): spares-%: build/%/spares.odb
$(ALL_PARTITIONS:%=place-%): place-%: build/%/placed.odb
$(ALL_PARTITIONS:%=report-%): report-%: build/%/placed_summary.txt
$(ALL_PARTITIONS:%=cts-%): cts-%: build/%/cts_summary.txt
$(ALL_PARTITIONS:%=route-%): route-%: build/%/grouted_summary.txt build/%/final_summary.txt

cts: $(PARTITIONS:%=cts-%)
route: $(PARTITIONS:%=route-%)

# ----------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------

# The layout viewer merges the kit's cell layouts into the final DEF
build/%/final.gds: build/%/gds.stamp build/%/final.odb
	@start=$$SECONDS; klayout -zz -rd def_in=build/$*/final.def -rd gds_out=$@ -rd top=$(call level_base,$*) \
	  -r flow/gds.py > build/$*/gds.log 2>&1 \
	  || { tail -25 build/$*/gds.log; echo "$* gds: FAILED"; rm -f $@; exit 1; }; \
	echo "$* gds: $$((SECONDS - start)) s"

gds: $(PARTITIONS:%=build/%/final.gds)
$(ALL_PARTITIONS:%=gds-%): gds-%: build/%/final.gds

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

# Each partition's abstract and timing views, from its final database,
# one session a corner
build/%/views.done: build/%/views.stamp build/%/final.odb
	@start=$$SECONDS; for corner in slow typical fast; do \
	  FLOW_LEVEL=$(call level_base,$*) FLOW_OUT=build/$* VIEW_DIR=build/$* VIEW_CORNER=$$corner \
	  FLOW_SDC=$(call level_sdc,$*) $(PNR) flow/slice/views.tcl > build/$*/views_$$corner.log 2>&1 \
	    || { tail -25 build/$*/views_$$corner.log; echo "$* views $$corner: FAILED"; exit 1; }; \
	done; touch $@; echo "$* views: $$((SECONDS - start)) s"

views: $(PARTITIONS:%=build/%/views.done)
$(ALL_PARTITIONS:%=views-%): views-%: build/%/views.done

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, netlist, DEF, SPEF, abstract, Liberty of each corner and the SDC
# of each mode, for every level, in build/handoff/LEVEL
HANDOFF_FILES = final.gds final.v final.def final.spef $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib

handoff: $(LEVELS:%=handoff-%)
$(LEVELS:%=handoff-%): handoff-%: build/%/views.done build/%/final.gds build/%/final_summary.txt
	@mkdir -p build/handoff/$*; \
	for file in $(call HANDOFF_FILES,$*); do \
	  cp build/$*/$$file build/handoff/$*/ || exit 1; \
	done; \
	cp constraints/$*_func.sdc constraints/$*_shift.sdc build/handoff/$*/; \
	echo "$* hand-off: $$(ls build/handoff/$* | wc -l) files in build/handoff/$*"

# $(call slice_layout,SCRIPT[,LEVEL]) runs one of the top's flow scripts
define slice_layout
@mkdir -p build/$(or $(2),ids_slice); start=$$SECONDS; \
FLOW_LEVEL=$(or $(2),ids_slice) FLOW_OUT=build/$(or $(2),ids_slice) FLOW_NETLIST=build/$(or $(2),ids_slice)/synth.v \
FLOW_SDC=$(call level_sdc,$(or $(2),ids_slice)) FLOW_STAGE=placed \
$(PNR) flow/slice/$(1).tcl > build/$(or $(2),ids_slice)/$(1).log 2>&1 \
  || { tail -25 build/$(or $(2),ids_slice)/$(1).log; echo "$(or $(2),ids_slice) $(1): FAILED"; exit 1; }; \
echo "$(or $(2),ids_slice) $(1): $$((SECONDS - start)) s"
endef

# $(call slice_rules,LEVEL,PARTITIONS)
define slice_rules
build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp build/$(1)/synth.v $(2:%=build/%/views.done)
	$$(call slice_layout,floorplan,$(1))
build/$(1)/scan.odb: build/$(1)/scan.stamp build/$(1)/floorplan.odb
	$$(call slice_layout,scan_swap,$(1))
build/$(1)/global.odb: build/$(1)/global.stamp build/$(1)/scan.odb
	$$(call slice_layout,global_place,$(1))
build/$(1)/spares.odb: build/$(1)/spares.stamp build/$(1)/global.odb
	$$(call slice_layout,spares,$(1))
build/$(1)/stitched.odb: build/$(1)/stitched.stamp build/$(1)/spares.odb
	$$(call slice_layout,scan_stitch,$(1))
build/$(1)/placed.odb: build/$(1)/placed.stamp build/$(1)/stitched.odb
	$$(call slice_layout,place,$(1))
build/$(1)/placed_summary.txt: build/$(1)/report.stamp build/$(1)/placed.odb
	$$(call slice_layout,report,$(1))

floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
report-$(1): build/$(1)/placed_summary.txt
endef
$(eval $(call slice_rules,ids_slice,$(PARTITIONS)))
$(eval $(call slice_rules,ids_slice$(GRADE),$(GRADE_PARTITIONS)))
$(eval $(call slice_rules,ids_slice$(LP),$(LP_PARTITIONS)))
$(eval $(call slice_rules,ids_slice$(NARROW),$(NARROW_PARTITIONS)))
$(eval $(call slice_rules,ids_slice$(COMPACT),$(COMPACT_PARTITIONS)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The viewer reads the DEF, since it cannot open the router's database
build/%/placed.png: build/%/placed.odb flow/picture.tcl
	PICTURE_DEF=build/$*/placed.def PICTURE_PNG=$(abspath $@) PICTURE_SCALE=4 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl > build/$*/picture.log 2>&1
	@test -s $@

pictures: $(PARTITIONS:%=build/%/placed.png)
$(ALL_PARTITIONS:%=picture-%): picture-%: build/%/placed.png

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

# $(call check,LEVEL,SCRIPT,DESIGN) runs a check of scripts/ on a design
define check
@CHECK_LEVEL=$(1) CHECK_DESIGN=$(3) $(PNR) scripts/$(2).tcl > build/$(1)/$(2).log 2>&1; \
status=$$?; grep -E '^(ok|FAIL) ' build/$(1)/$(2).log; tail -1 build/$(1)/$(2).log; exit $$status
endef

$(PARTITIONS:%=check-%): check-%: build/%/placed.odb
	$(call check,$*,check_floorplan,build/$*/placed.odb)
	$(call check,$*,check_spares,build/$*/placed.odb)

checks: $(PARTITIONS:%=check-%)

# The same checks on the routed partitions, where utilization must come
# within one point of its target
$(ALL_PARTITIONS:%=check-final-%): check-final-%: build/%/final.odb
	$(call check,$*,check_floorplan,build/$*/final.odb)
	$(call check,$*,check_spares,build/$*/final.odb)

# The floorplan check must reject a wrong design: the update partition
# held to the tile's plan, and the tile before its chains are stitched.
check-demo: build/ids_update/placed.odb build/ids_tile/global.odb
	@for case in "ids_tile build/ids_update/placed.odb" "ids_tile build/ids_tile/global.odb"; do \
	  set -- $$case; \
	  if CHECK_LEVEL=$$1 CHECK_DESIGN=$$2 $(PNR) scripts/check_floorplan.tcl > build/check_demo.log 2>&1; then \
	    echo "check-demo: $$2 passed as $$1, but must fail"; exit 1; \
	  fi; \
	  echo "check-demo: $$2 held to $$1 fails, as it must: $$(grep -c '^FAIL' build/check_demo.log) findings"; \
	done

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF = signoff run -j $(TOOL_THREADS) signoff/$(1).toml

# The slice's run is the longest, so it goes first
ci-bench: $(addprefix ci-bench-,ids_slice $(PARTITIONS))
$(LEVELS:%=ci-bench-%): ci-bench-%:
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --only lock,design,bench,coverage,mutants --out build/ci/bench/$* \
	  > build/ci/bench-$*.log 2>&1 || { tail -30 build/ci/bench-$*.log; exit 1; }; \
	tail -1 build/ci/bench-$*.log; echo "$* lock, design, bench, coverage, mutants: $$((SECONDS - start)) s"

ci-equiv: build/ids_tile/placed.odb
	@mkdir -p build/ci; start=$$SECONDS; $(call equiv,ids_tile,build/ids_tile/placed.v,build/ci/equiv/ids_tile,build/ids_tile) \
	  > build/ci/equiv.log 2>&1 || { tail -30 build/ci/equiv.log; exit 1; }; \
	tail -1 build/ci/equiv.log; echo "ids_tile equivalence: $$((SECONDS - start)) s"

ci-early: $(PARTITIONS:%=ci-early-%) ci-early-ids_slice
$(PARTITIONS:%=ci-early-%): ci-early-%: build/%/placed.odb
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --early build/$*/placed.def --out build/ci/early/$* \
	  > build/ci/early-$*.log 2>&1 || { tail -30 build/ci/early-$*.log; exit 1; }; \
	tail -1 build/ci/early-$*.log; echo "$* early: $$((SECONDS - start)) s"
ci-early-ids_slice: build/ids_slice/synth.v
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,ids_slice) --early build/ids_slice/synth.v --out build/ci/early/ids_slice \
	  > build/ci/early-ids_slice.log 2>&1 || { tail -30 build/ci/early-ids_slice.log; exit 1; }; \
	tail -1 build/ci/early-ids_slice.log; echo "ids_slice early: $$((SECONDS - start)) s"

# The grade's levels: lock, description and bench on each, and the
# early checks on each synthesized netlist, since CI places no level of
# the grade
ci-grade: $(GRADE_LEVELS:%=ci-bench-%) $(GRADE_LEVELS:%=ci-early-%)
$(GRADE_LEVELS:%=ci-bench-%): ci-bench-%:
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --only lock,design,bench --out build/ci/bench/$* \
	  > build/ci/bench-$*.log 2>&1 || { tail -30 build/ci/bench-$*.log; exit 1; }; \
	tail -1 build/ci/bench-$*.log; echo "$* lock, design, bench: $$((SECONDS - start)) s"
$(GRADE_LEVELS:%=ci-early-%): ci-early-%: build/%/synth.v
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --early build/$*/synth.v --out build/ci/early/$* \
	  > build/ci/early-$*.log 2>&1 || { tail -30 build/ci/early-$*.log; exit 1; }; \
	tail -1 build/ci/early-$*.log; echo "$* early: $$((SECONDS - start)) s"

# The low-power build's, the narrow derivative's and the compact
# build's levels in the same way, on their patched copy
ci-lp: $(LP_LEVELS:%=ci-bench-%) $(LP_LEVELS:%=ci-early-%)
ci-narrow: $(NARROW_LEVELS:%=ci-bench-%) $(NARROW_LEVELS:%=ci-early-%)
ci-compact: $(COMPACT_LEVELS:%=ci-bench-%) $(COMPACT_LEVELS:%=ci-early-%)
$(LP_LEVELS:%=ci-bench-%) $(NARROW_LEVELS:%=ci-bench-%) $(COMPACT_LEVELS:%=ci-bench-%): ci-bench-%: $(LP_SRC)/patched
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --only lock,design,bench --out build/ci/bench/$* \
	  > build/ci/bench-$*.log 2>&1 || { tail -30 build/ci/bench-$*.log; exit 1; }; \
	tail -1 build/ci/bench-$*.log; echo "$* lock, design, bench: $$((SECONDS - start)) s"
$(LP_LEVELS:%=ci-early-%) $(NARROW_LEVELS:%=ci-early-%) $(COMPACT_LEVELS:%=ci-early-%): ci-early-%: build/%/synth.v
	@mkdir -p build/ci; start=$$SECONDS; $(call SIGNOFF,$*) --early build/$*/synth.v --out build/ci/early/$* \
	  > build/ci/early-$*.log 2>&1 || { tail -30 build/ci/early-$*.log; exit 1; }; \
	tail -1 build/ci/early-$*.log; echo "$* early: $$((SECONDS - start)) s"

# Steps of CI, the longest first. Each step is a make of its own under
# one job server of CI_JOBS slots, so that no more than CI_JOBS tools of
# TOOL_THREADS threads run at a time (twelve of the fifteen cores, with
# each sign-off run's own process beside them). A0's bench runs are
# steps of their own, since the slice's is the longest single run and
# must start at once.
CI_JOBS  := 3
CI_STEPS := $(addprefix ci-bench-,ids_slice ids_tile) place ci-bench-ids_update ci-lp ci-narrow ci-compact ci-grade \
            ci-early reports ci-equiv checks check-demo

.PHONY: $(CI_STEPS:%=ci-step-%)

# The steps on the placed partitions wait for place and are not run if
# it failed, and the patched copy is made once ahead of the steps that
# read it, since two steps must never build the same file at once
$(addprefix ci-step-,ci-early reports ci-equiv checks check-demo): ci-step-place
$(addprefix ci-step-,ci-lp ci-narrow ci-compact): $(LP_SRC)/patched

# A step's verdict and time go to build/ci/steps/STEP
$(CI_STEPS:%=ci-step-%): ci-step-%:
	@start=$$SECONDS; result=build/ci/steps/$*; \
	for before in $(patsubst ci-step-%,%,$(filter ci-step-%,$^)); do \
	  grep -q '^PASSED' build/ci/steps/$$before \
	    || { echo "ci: $* not run, since $$before failed"; echo "FAILED 0" > $$result; exit 0; }; \
	done; \
	verdict=PASSED; $(MAKE) --no-print-directory $* || verdict=FAILED; \
	echo "$$verdict $$((SECONDS - start))" > $$result; \
	echo "ci: $* $$verdict in $$((SECONDS - start)) s"

# Every step runs, so one failure does not hide the next. Each step's
# output is shown whole when it ends, and the verdicts come at the end.
ci:
	@rm -rf build/ci/steps; mkdir -p build/ci/steps; total=$$SECONDS; \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=recurse $(CI_STEPS:%=ci-step-%); \
	failed=""; \
	for step in $(CI_STEPS); do \
	  verdict="not run"; seconds=0; \
	  [ -e build/ci/steps/$$step ] && read -r verdict seconds < build/ci/steps/$$step; \
	  printf 'ci: %-20s %-8s %5d s\n' $$step "$$verdict" $$seconds; \
	  [ "$$verdict" = PASSED ] || failed="$$failed $$step"; \
	done; \
	echo "ci: $$((SECONDS - total)) s in all"; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: PASSED"

# ----------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------

# $(call run_signoff,NAME) runs one whole sign-off run of
# signoff/NAME.toml and keeps its exit status beside its log
define run_signoff
@mkdir -p build/signoff; rm -f build/signoff/$(1).status; start=$$SECONDS; \
$(call SIGNOFF,$(1)) --record --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; status=$$?; \
echo $$status > build/signoff/$(1).status; tail -1 build/signoff/$(1).log; \
echo "$(1) signoff: $$((SECONDS - start)) s"; exit $$status
endef

$(ALL_PARTITIONS:%=signoff-%): signoff-%: build/%/synth.v build/%/final.odb build/%/final.gds
	$(call run_signoff,$*)

# Three runs at a time hold about 13 of the fifteen cores. Lacerta-IDS
# Build and Sign-off, section 2, gives the measured use of one run.
SIGNOFF_JOBS   := 3
SIGNOFF_BUILDS := a0 _b1 $(GRADE) $(LP) $(NARROW) $(COMPACT)
build_suffix    = $(patsubst a0,,$(1))

# Builds by the length of their chain (two partition runs, the top and
# its own checks), longest first. A0's chain ends with B1's checks,
# which wait for A0's runs.
SIGNOFF_CHAINS := a0 $(LP) _b1 $(COMPACT) $(GRADE) $(NARROW)

# The layouts come first, A0's partitions ahead, since B1's change
# starts from them. Then every tile's run is started ahead of every
# update partition's, and those ahead of the tops, each in chain order.
SIGNOFF_RUNS    := $(foreach level,$(LEVELS),$(foreach build,$(SIGNOFF_CHAINS),signoff-$(level)$(call build_suffix,$(build))))
SIGNOFF_LAYOUTS := $(PARTITIONS:%=build/%/final.gds) \
                   $(filter-out $(PARTITIONS:%=build/%/final.gds),$(SIGNOFF_RUNS:signoff-%=build/%/final.gds))

# A build's top waits for its own partitions' runs only, and one whose
# partition failed is not run. A0's top also waits for its final report,
# which B1's top run reads and A0's hand-off makes, and the narrow and
# compact tops wait for the slices that their slice checks must fail
# on. Once a build's runs have ended, its checks then build nothing that
# a run still reads.
ifdef SIGNOFF_ORDER
$(foreach build,$(SIGNOFF_BUILDS),$(eval signoff-ids_slice$(call build_suffix,$(build)): | \
  $(PARTITIONS:%=signoff-%$(call build_suffix,$(build)))))
signoff-ids_slice: | build/ids_slice/final_summary.txt
signoff-ids_slice$(NARROW): | build/ids_slice$(LP)/final.odb
signoff-ids_slice$(COMPACT): | build/ids_slice$(NARROW)/final.odb
endif

# Each build's own checks
SIGNOFF_STEPS_a0     := handoff flat-timing flat-timing-demo \
                        check-final-ids_tile check-final-ids_update check-slice check-slice-demo \
                        xcheck xcheck-demo scan-shift scan-shift-demo
SIGNOFF_STEPS_b1     := handoff-b1 b1-bench b1-bench-demo b1-equiv b1-spares b1-spares-demo \
                        b1-xor b1-xor-demo b1-xor-masks-demo b1-vias b1-vias-demo b1-paths b1-clock-drc \
                        b1-clock-drc-demo flat-timing-b1 check-final-ids_tile_b1 check-final-ids_update_b1 \
                        check-final-b1-demo check-slice-b1 xcheck-b1 scan-shift-b1
SIGNOFF_STEPS_1100   := handoff-1100 flat-timing-1100 $(GRADE_PARTITIONS:%=check-final-%) check-slice-1100 \
                        xcheck-1100 scan-shift-1100
SIGNOFF_STEPS_lp     := handoff-lp flat-timing-lp $(LP_PARTITIONS:%=check-final-%) check-slice-lp \
                        xcheck-lp scan-shift-lp scan-shift-gate-demo lp-src-demo lp-ports lp-ports-demo \
                        lp-gates lp-gates-demo
SIGNOFF_STEPS_narrow := handoff-narrow flat-timing-narrow $(NARROW_PARTITIONS:%=check-final-%) check-slice-narrow \
                        check-slice-narrow-demo xcheck-narrow scan-shift-narrow crossing-times-narrow
SIGNOFF_STEPS_compact := handoff-compact flat-timing-compact $(COMPACT_PARTITIONS:%=check-final-%) check-slice-compact \
                        check-slice-compact-demo xcheck-compact scan-shift-compact crossing-times-compact
SIGNOFF_STEPS := $(foreach build,$(SIGNOFF_BUILDS),$(SIGNOFF_STEPS_$(build:_%=%)))

# B1's checks compare its layouts with A0's and hand both over, so they
# also wait for A0's runs
SIGNOFF_AFTER_b1 := a0

# $(call signoff_ended,BUILD) holds once the build's top has a status,
# or once one of its partitions' runs has failed, since the top is then
# not run
signoff_status = build/signoff/$(1)$(call build_suffix,$(2)).status
signoff_ended  = [ -e $(call signoff_status,ids_tile,$(1)) ] && [ -e $(call signoff_status,ids_update,$(1)) ] && \
  { [ -e $(call signoff_status,ids_slice,$(1)) ] || \
    grep -qvx 0 $(call signoff_status,ids_tile,$(1)) $(call signoff_status,ids_update,$(1)); }

# The layouts and runs go in the background. A build's own checks start
# once its runs have ended, in whatever order the builds end, or once
# all runs have ended. They take no run slot, since a slot held for
# them would keep a run waiting. They run one build and one tool at a
# time on the two cores or so that three runs leave free.
signoff:
	@rm -f build/signoff/*.status build/signoff/runs.done; mkdir -p build/signoff; start=$$SECONDS; \
	{ $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) SIGNOFF_ORDER=1 $(SIGNOFF_LAYOUTS) $(SIGNOFF_RUNS); \
	  touch build/signoff/runs.done; } & runs=$$!; \
	$(foreach build,$(SIGNOFF_BUILDS),ready_$(build)() { \
	  $(foreach ended,$(build) $(SIGNOFF_AFTER_$(build:_%=%)),$(call signoff_ended,$(ended)) &&) true; }; \
	  steps_$(build)="$(SIGNOFF_STEPS_$(build:_%=%))"; ) \
	failed=""; waiting="$(SIGNOFF_BUILDS)"; \
	while [ -n "$$waiting" ]; do \
	  next=""; \
	  for build in $$waiting; do \
	    if [ -e build/signoff/runs.done ] || ready_$$build; then next=$$build; break; fi; \
	  done; \
	  [ -n "$$next" ] || { sleep 20; continue; }; \
	  waiting=$$(for build in $$waiting; do [ $$build = $$next ] || echo $$build; done); \
	  steps=steps_$$next; \
	  for step in $${!steps}; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	done; \
	wait $$runs; \
	echo "signoff: $(words $(SIGNOFF_RUNS)) runs and $(words $(SIGNOFF_STEPS)) checks in $$((SECONDS - start)) s"; \
	for run in $(SIGNOFF_RUNS); do \
	  [ "$$(cat build/signoff/$${run#signoff-}.status 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	done; \
	open=""; for run in $(SIGNOFF_RUNS); do \
	  tail -1 build/signoff/$${run#signoff-}.log 2>/dev/null | grep -q '^SIGNOFF OPEN' && open="$$open $${run#signoff-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: every check passed; open on listed items only:$$open"; exit 0; fi; \
	echo "signoff: every level of A0, B1, the grade, the low-power build, the narrow derivative and the compact build and every check passed"


clean-layout:
	rm -f $(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES),build/$(level)/$(stage).*))


# Four-state and scan shift checks
include scripts/checks.mk

# The top's clock tree, routing and stream-out
include flow/slice/slice.mk

# Flat timing and top-level target checks
include scripts/targets.mk

# Metal-only revision B1: patched sources, bench, layout change and checks
include eco/b1.mk
include eco/lp.mk
include flow/b1.mk
include scripts/b1_checks.mk
include scripts/clock_drc.mk

# The low-power build's port comparison, gate count and breakdown
include scripts/lp_checks.mk
include scripts/lp_gates.mk

# Each build's flat timing, slice check, simulations and hand-off
include scripts/build_checks.mk
