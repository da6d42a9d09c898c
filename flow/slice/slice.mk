# ----------------------------------------------------------------------
# slice.mk
# Slice top stages beyond placement
# ----------------------------------------------------------------------

.PHONY: cts-ids_slice route-ids_slice gds-ids_slice picture-ids_slice signoff-ids_slice \
        cts-ids_slice_1100 route-ids_slice_1100 gds-ids_slice_1100 signoff-ids_slice_1100 \
        cts-ids_slice_lp route-ids_slice_lp gds-ids_slice_lp signoff-ids_slice_lp \
        cts-ids_slice_narrow route-ids_slice_narrow gds-ids_slice_narrow signoff-ids_slice_narrow pictures-narrow \
        cts-ids_slice_compact route-ids_slice_compact gds-ids_slice_compact signoff-ids_slice_compact pictures-compact

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# The tree stage also hashes the partitions' views, whose insertion
# delays it balances against. $(call slice_late_stamps,LEVEL,PARTITIONS)
define slice_late_stamps
$(call slice_stamp,cts,cts,build/$(1)/placed.stamp $(2:%=build/%/views.stamp),$(1))
$(call slice_stamp,grouted,global_route,build/$(1)/cts.stamp,$(1))
$(call slice_stamp,final,route,flow/detailed_route.tcl build/$(1)/grouted.stamp,$(1))
$(foreach stage,cts grouted final,$$(call content_stamp,build/$(1)/$(stage)_report.stamp, \
  flow/slice/common.tcl flow/hold.tcl $(wildcard flow/slice/$(1).tcl) flow/slice/report.tcl $(call level_sdc,$(1)) \
  build/$(1)/$(stage).stamp,$(stage)_report))
$$(call content_stamp,build/$(1)/gds.stamp,flow/slice/gds.py build/$(1)/final.stamp \
  $(2:%=build/%/gds.stamp),gds)
$$(call content_stamp,build/$(1)/views.stamp,flow/slice/views.tcl $(call level_sdc,$(1)) \
  build/$(1)/final.stamp $(2:%=build/%/views.stamp),views)
endef
$(eval $(call slice_late_stamps,ids_slice,$(PARTITIONS)))
$(eval $(call slice_late_stamps,ids_slice$(GRADE),$(GRADE_PARTITIONS)))
$(eval $(call slice_late_stamps,ids_slice$(LP),$(LP_PARTITIONS)))
$(eval $(call slice_late_stamps,ids_slice$(NARROW),$(NARROW_PARTITIONS)))
$(eval $(call slice_late_stamps,ids_slice$(COMPACT),$(COMPACT_PARTITIONS)))

# $(call slice_report,STAGE[,LEVEL]) times and counts one of the top's stages
define slice_report
@start=$$SECONDS; \
FLOW_LEVEL=$(or $(2),ids_slice) FLOW_OUT=build/$(or $(2),ids_slice) FLOW_NETLIST=build/$(or $(2),ids_slice)/synth.v \
FLOW_SDC=$(call level_sdc,$(or $(2),ids_slice)) FLOW_STAGE=$(1) \
$(PNR) flow/slice/report.tcl > build/$(or $(2),ids_slice)/report_$(1).log 2>&1 \
  || { tail -25 build/$(or $(2),ids_slice)/report_$(1).log; echo "$(or $(2),ids_slice) report $(1): FAILED"; exit 1; }; \
echo "$(or $(2),ids_slice) report $(1): $$((SECONDS - start)) s"
endef

# $(call slice_late_rules,LEVEL,SUFFIX): clock tree, routing
# and stream-out. The partitions' own streams go in whole, under their
# abstracts' places.
define slice_late_rules
build/$(1)/cts.odb: build/$(1)/cts.stamp build/$(1)/placed.odb
	$$(call slice_layout,cts,$(1))
build/$(1)/grouted.odb: build/$(1)/grouted.stamp build/$(1)/cts.odb
	$$(call slice_layout,global_route,$(1))
build/$(1)/final.odb: build/$(1)/final.stamp build/$(1)/grouted.odb
	$$(call slice_layout,route,$(1))

build/$(1)/cts_summary.txt: build/$(1)/cts_report.stamp build/$(1)/cts.odb
	$$(call slice_report,cts,$(1))
build/$(1)/grouted_summary.txt: build/$(1)/grouted_report.stamp build/$(1)/grouted.odb
	$$(call slice_report,grouted,$(1))
build/$(1)/final_summary.txt: build/$(1)/final_report.stamp build/$(1)/final.odb
	$$(call slice_report,final,$(1))

cts-$(1): build/$(1)/cts_summary.txt
route-$(1): build/$(1)/grouted_summary.txt build/$(1)/final_summary.txt

build/$(1)/final.gds: build/$(1)/gds.stamp build/$(1)/final.odb $(PARTITIONS:%=build/%$(2)/final.gds)
	@start=$$$$SECONDS; klayout -zz -rd def_in=build/$(1)/final.def -rd gds_out=$$@ -rd top=ids_slice \
	  -rd views=build -rd suffix="$(2)" -rd partitions="$(PARTITIONS)" \
	  -rd blocks="$(PARTITIONS:%=build/%$(2)/final.gds)" \
	  -r flow/slice/gds.py > build/$(1)/gds.log 2>&1 \
	  || { tail -25 build/$(1)/gds.log; echo "$(1) gds: FAILED"; rm -f $$@; exit 1; }; \
	echo "$(1) gds: $$$$((SECONDS - start)) s"

gds-$(1): build/$(1)/final.gds
endef
$(eval $(call slice_late_rules,ids_slice,))
$(eval $(call slice_late_rules,ids_slice$(GRADE),$(GRADE)))
$(eval $(call slice_late_rules,ids_slice$(LP),$(LP)))
$(eval $(call slice_late_rules,ids_slice$(NARROW),$(NARROW)))
$(eval $(call slice_late_rules,ids_slice$(COMPACT),$(COMPACT)))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Routed layers over the partitions' outlines, small enough for the README
runs/ids_slice_routed.png: build/ids_slice/final.odb flow/slice/picture.tcl
	PICTURE_DEF=build/ids_slice/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=520 \
	PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui flow/slice/picture.tcl > build/ids_slice/picture.log 2>&1
	@test -s $@

picture-ids_slice: runs/ids_slice_routed.png

# A derivative's three levels for its run record: the placed
# partitions, the placed slice as a density map and the routed slice.
# $(call build_pictures,SUFFIX)
define build_pictures
$(1:_%=%)_PICTURES := $(PARTITIONS:%=runs/%$(1)_placed.png) runs/ids_slice$(1)_placed.png \
                      runs/ids_slice$(1)_routed.png

$(PARTITIONS:%=runs/%$(1)_placed.png): runs/%$(1)_placed.png: build/%$(1)/placed.png
	cp $$< $$@
runs/ids_slice$(1)_placed.png runs/ids_slice$(1)_routed.png: runs/ids_slice$(1)_%.png: \
    build/ids_slice$(1)/final.odb flow/slice/picture.tcl
	PICTURE_DEF=build/ids_slice$(1)/$$(if $$(filter routed,$$*),final,placed).def PICTURE_PNG=$$(abspath $$@) \
	PICTURE_WIDTH=520 PICTURE_SUFFIX=$(1) \
	$$(if $$(filter routed,$$*),PICTURE_LAYERS="M2 M3 M4 M5 M6 M7") QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui flow/slice/picture.tcl > build/ids_slice$(1)/picture_$$*.log 2>&1
	@test -s $$@

pictures-$(1:_%=%): $$($(1:_%=%)_PICTURES)
endef
$(eval $(call build_pictures,$(NARROW)))
$(eval $(call build_pictures,$(COMPACT)))

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The levels check reads the partitions' whole runs, so each runs first
# unless its run is newer than its stream
define slice_signoff
signoff-$(1): build/$(1)/synth.v build/$(1)/final.odb build/$(1)/final.gds
	@for level in $(2); do \
	  [ build/signoff/$$$$level.log -nt build/$$$$level/final.gds ] || $$(MAKE) --no-print-directory signoff-$$$$level; \
	done; \
	true
	$$(call run_signoff,$(1))
endef
$(eval $(call slice_signoff,ids_slice,$(PARTITIONS)))
$(eval $(call slice_signoff,ids_slice$(GRADE),$(GRADE_PARTITIONS)))
$(eval $(call slice_signoff,ids_slice$(LP),$(LP_PARTITIONS)))
$(eval $(call slice_signoff,ids_slice$(NARROW),$(NARROW_PARTITIONS)))
$(eval $(call slice_signoff,ids_slice$(COMPACT),$(COMPACT_PARTITIONS)))
