# ----------------------------------------------------------------------
# slice.mk
# Slice top stages beyond placement
# ----------------------------------------------------------------------

.PHONY: cts-ids_slice route-ids_slice gds-ids_slice picture-ids_slice signoff-ids_slice

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# The tree stage also hashes the partitions' views, whose insertion
# delays it balances against
$(eval $(call slice_stamp,cts,cts,build/ids_slice/placed.stamp $(PARTITIONS:%=build/%/views.stamp)))
$(eval $(call slice_stamp,grouted,global_route,build/ids_slice/cts.stamp))
$(eval $(call slice_stamp,final,route,flow/detailed_route.tcl build/ids_slice/grouted.stamp))
$(foreach stage,cts grouted final,$(eval $$(call content_stamp,build/ids_slice/$(stage)_report.stamp, \
  flow/slice/common.tcl flow/slice/report.tcl constraints/ids_slice_func.sdc build/ids_slice/$(stage).stamp,$(stage)_report)))
$(eval $$(call content_stamp,build/ids_slice/gds.stamp,flow/slice/gds.py build/ids_slice/final.stamp \
  $(PARTITIONS:%=build/%/gds.stamp),gds))
$(eval $$(call content_stamp,build/ids_slice/views.stamp,flow/slice/views.tcl constraints/ids_slice_func.sdc \
  build/ids_slice/final.stamp $(PARTITIONS:%=build/%/views.stamp),views))

# $(call slice_report,STAGE) times and counts one of the top's stages
define slice_report
@start=$$SECONDS; \
FLOW_LEVEL=ids_slice FLOW_OUT=build/ids_slice FLOW_NETLIST=build/ids_slice/synth.v \
FLOW_SDC=constraints/ids_slice_func.sdc FLOW_STAGE=$(1) \
$(PNR) flow/slice/report.tcl > build/ids_slice/report_$(1).log 2>&1 \
  || { tail -25 build/ids_slice/report_$(1).log; echo "ids_slice report $(1): FAILED"; exit 1; }; \
echo "ids_slice report $(1): $$((SECONDS - start)) s"
endef

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

build/ids_slice/cts.odb: build/ids_slice/cts.stamp build/ids_slice/placed.odb
	$(call slice_layout,cts)
build/ids_slice/grouted.odb: build/ids_slice/grouted.stamp build/ids_slice/cts.odb
	$(call slice_layout,global_route)
build/ids_slice/final.odb: build/ids_slice/final.stamp build/ids_slice/grouted.odb
	$(call slice_layout,route)

build/ids_slice/cts_summary.txt: build/ids_slice/cts_report.stamp build/ids_slice/cts.odb
	$(call slice_report,cts)
build/ids_slice/grouted_summary.txt: build/ids_slice/grouted_report.stamp build/ids_slice/grouted.odb
	$(call slice_report,grouted)
build/ids_slice/final_summary.txt: build/ids_slice/final_report.stamp build/ids_slice/final.odb
	$(call slice_report,final)

cts-ids_slice: build/ids_slice/cts_summary.txt
route-ids_slice: build/ids_slice/grouted_summary.txt build/ids_slice/final_summary.txt

# ----------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------

# The partitions' own streams go in whole, under their abstracts' places
build/ids_slice/final.gds: build/ids_slice/gds.stamp build/ids_slice/final.odb $(PARTITIONS:%=build/%/final.gds)
	@start=$$SECONDS; klayout -zz -rd def_in=build/ids_slice/final.def -rd gds_out=$@ -rd top=ids_slice \
	  -rd views=build -rd partitions="$(PARTITIONS)" -rd blocks="$(PARTITIONS:%=build/%/final.gds)" \
	  -r flow/slice/gds.py > build/ids_slice/gds.log 2>&1 \
	  || { tail -25 build/ids_slice/gds.log; echo "ids_slice gds: FAILED"; rm -f $@; exit 1; }; \
	echo "ids_slice gds: $$((SECONDS - start)) s"

gds-ids_slice: build/ids_slice/final.gds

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

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The levels check reads the partitions' whole runs, so each runs first
# unless its run is newer than its stream
signoff-ids_slice: build/ids_slice/synth.v build/ids_slice/final.odb build/ids_slice/final.gds
	@for level in $(PARTITIONS); do \
	  [ build/signoff/$$level.log -nt build/$$level/final.gds ] || $(MAKE) --no-print-directory signoff-$$level; \
	done; \
	true
	$(call run_signoff,ids_slice)
