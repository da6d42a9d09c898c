# ----------------------------------------------------------------------
# b1.mk
# Revision B1 layout change, checks and sign-off
# ----------------------------------------------------------------------

B1_PARTITIONS := ids_tile ids_update
B1_LEVELS     := $(B1_PARTITIONS) ids_slice
B1_CHANGE_LIMIT := 30

include flow/b1_masks.mk

.PHONY: b1 b1-layout b1-checks b1-equiv b1-spares b1-xor b1-spares-demo b1-xor-demo b1-xor-masks-demo \
        $(B1_PARTITIONS:%=b1-equiv-%) $(B1_PARTITIONS:%=b1-spares-%) $(B1_LEVELS:%=b1-xor-%) \
        b1-vias b1-vias-demo $(B1_PARTITIONS:%=b1-vias-%) b1-paths $(B1_PARTITIONS:%=b1-paths-%) \
        $(B1_LEVELS:%=signoff-%_b1) handoff-b1

b1: b1-layout b1-checks

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

define b1_stamps
$$(call content_stamp,build/$(1)_b1/synth.stamp,designs/$(1)_b1.json constraints/$(1)_func.sdc \
  tools/tools.mk tools/synth.tcl tools/libraries.tcl build/b1/src.stamp,synth)
$$(call content_stamp,build/$(1)_b1/change.stamp,flow/b1_masks.mk flow/common.tcl flow/$(1).tcl flow/b1.tcl flow/b1_$(1).tcl \
  flow/b1_rounds.sh flow/b1_route.tcl flow/b1_final.tcl flow/b1_drc.tcl scripts/def_branch.py \
  constraints/$(1)_func.sdc scripts/function_nets.py eco/b1_tile_functions.py build/$(1)/eco.stamp,change)
$$(call content_stamp,build/$(1)_b1/final_report.stamp,flow/report.tcl build/$(1)_b1/change.stamp,final_report)
$$(call content_stamp,build/$(1)_b1/gds.stamp,flow/gds.py build/$(1)_b1/change.stamp,gds)
$$(call content_stamp,build/$(1)_b1/views.stamp,flow/slice/views.tcl build/$(1)_b1/change.stamp,views)
endef
$(foreach level,$(B1_PARTITIONS),$(eval $(call b1_stamps,$(level))))
$(eval $$(call content_stamp,build/ids_slice_b1/gds.stamp,flow/slice/gds.py build/ids_slice/final.stamp \
  $(B1_PARTITIONS:%=build/%_b1/gds.stamp),gds))
$(eval $$(call content_stamp,build/ids_slice_b1/views.stamp,flow/slice/views.tcl build/ids_slice/final.stamp \
  $(B1_PARTITIONS:%=build/%_b1/views.stamp),views))

# ----------------------------------------------------------------------
# Patched RTL, synthesized for the proofs and sign-off
# ----------------------------------------------------------------------

build/%_b1/synth.v: build/%_b1/synth.stamp build/b1/src/patched
	@start=$$SECONDS; $(SYNTH) $*_b1 build/$*_b1 > /dev/null \
	  || { tail -25 build/$*_b1/synth.log; echo "$*_b1 synth: FAILED"; exit 1; }; \
	echo "$*_b1 synth: $$((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Change on the routed A0 database
# ----------------------------------------------------------------------

# The tile's change reads nets that it finds by their function
build/ids_tile_b1/function_nets.tcl: build/ids_tile_b1/change.stamp build/ids_tile/final.odb
	@python3 scripts/function_nets.py build/ids_tile/final.v eco/b1_tile_functions.py $@ \
	  > build/ids_tile_b1/function_nets.log 2>&1 \
	  || { cat build/ids_tile_b1/function_nets.log; echo "ids_tile_b1 function nets: FAILED"; rm -f $@; exit 1; }
build/ids_update_b1/function_nets.tcl: build/ids_update_b1/change.stamp
	@echo "# The update partition's change finds its registers by name" > $@

# The change edits the routed A0 database and keeps every wire. In
# rounds (flow/b1_rounds.sh), each pin that left a net is cut at its V1
# via, the piece that then serves no pin is trimmed on B1's masks, and
# the router lays a branch to each pin that joined one, on B1's metals,
# with every other wire held; the branches are spliced into the patched
# DEF, from which the final database is read, and the router's DRC of
# that database must find nothing that A0's has not.
build/%_b1/final.odb: build/%_b1/change.stamp build/%/final.odb build/%_b1/function_nets.tcl
	@start=$$SECONDS; \
	FLOW_LEVEL=$* FLOW_OUT=build/$*_b1 FLOW_SDC=constraints/$*_func.sdc \
	B1_START=build/$*/final.odb B1_FUNCTIONS=build/$*_b1/function_nets.tcl \
	$(PNR) flow/b1.tcl > build/$*_b1/b1.log 2>&1 \
	  || { tail -25 build/$*_b1/b1.log; echo "$*_b1 change: FAILED, see build/$*_b1/b1.log"; exit 1; }; \
	PNR="$(PNR)" flow/b1_rounds.sh $* build/$*_b1 build/$* $(B1_MASKS_$*) > build/$*_b1/b1_rounds.log 2>&1 \
	  || { tail -25 build/$*_b1/b1_rounds.log; echo "$*_b1 rounds: FAILED, see build/$*_b1/b1_rounds.log"; exit 1; }; \
	echo "$*_b1 change: $$(grep -c '^spare ' build/$*_b1/b1_change.txt) spare cells, \
	$$(grep -c '^net ' build/$*_b1/b1_change.txt) nets touched, $$(tail -1 build/$*_b1/b1_rounds.log), $$((SECONDS - start)) s"

# $(call b1_layout,LEVEL,SCRIPT,STAGE) runs an A0 flow script on LEVEL's
# B1 folder
define b1_layout
@start=$$SECONDS; \
FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)_b1 FLOW_SDC=constraints/$(1)_func.sdc FLOW_STAGE=$(3) \
$(PNR) flow/$(2).tcl > build/$(1)_b1/$(2)_$(3).log 2>&1 \
  || { tail -25 build/$(1)_b1/$(2)_$(3).log; echo "$(1)_b1 $(2) $(3): FAILED"; exit 1; }; \
echo "$(1)_b1 $(2) $(3): $$((SECONDS - start)) s"
endef

build/%_b1/final_summary.txt: build/%_b1/final_report.stamp build/%_b1/final.odb
	$(call b1_layout,$*,report,final)

build/%_b1/final.gds: build/%_b1/gds.stamp build/%_b1/final.odb
	@start=$$SECONDS; klayout -zz -rd def_in=build/$*_b1/final.def -rd gds_out=$@ -rd top=$* \
	  -r flow/gds.py > build/$*_b1/gds.log 2>&1 \
	  || { tail -25 build/$*_b1/gds.log; echo "$*_b1 gds: FAILED"; rm -f $@; exit 1; }; \
	echo "$*_b1 gds: $$((SECONDS - start)) s"

build/%_b1/views.done: build/%_b1/views.stamp build/%_b1/final.odb
	@start=$$SECONDS; for corner in slow typical fast; do \
	  FLOW_LEVEL=$* FLOW_OUT=build/$*_b1 VIEW_DIR=build/$*_b1 VIEW_CORNER=$$corner \
	  FLOW_SDC=constraints/$*_func.sdc $(PNR) flow/slice/views.tcl > build/$*_b1/views_$$corner.log 2>&1 \
	    || { tail -25 build/$*_b1/views_$$corner.log; echo "$*_b1 views $$corner: FAILED"; exit 1; }; \
	done; touch $@; echo "$*_b1 views: $$((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top keeps A0's database, netlist and wires; its stream and views
# take the B1 partitions'
build/ids_slice_b1/final.gds: build/ids_slice_b1/gds.stamp build/ids_slice/final.odb \
    $(B1_PARTITIONS:%=build/%_b1/final.gds)
	@start=$$SECONDS; klayout -zz -rd def_in=build/ids_slice/final.def -rd gds_out=$@ -rd top=ids_slice \
	  -rd views=build -rd suffix=_b1 -rd partitions="$(B1_PARTITIONS)" \
	  -rd blocks="$(B1_PARTITIONS:%=build/%_b1/final.gds)" \
	  -r flow/slice/gds.py > build/ids_slice_b1/gds.log 2>&1 \
	  || { tail -25 build/ids_slice_b1/gds.log; echo "ids_slice_b1 gds: FAILED"; rm -f $@; exit 1; }; \
	echo "ids_slice_b1 gds: $$((SECONDS - start)) s"

# The sign-off run compares the B1 top's layout with A0's, so it reads a
# copy of A0's DEF, netlist and SPEF from the B1 folder
build/ids_slice_b1/final.def: build/ids_slice/final.odb build/ids_slice/final_summary.txt
	@cp build/ids_slice/final.def build/ids_slice/final.v build/ids_slice/final.spef build/ids_slice_b1/ \
	  && echo "ids_slice_b1: A0 top's DEF, netlist and SPEF copied"

build/ids_slice_b1/views.done: build/ids_slice_b1/views.stamp build/ids_slice/final.odb \
    $(B1_PARTITIONS:%=build/%_b1/views.done)
	@start=$$SECONDS; for corner in slow typical fast; do \
	  FLOW_LEVEL=ids_slice FLOW_OUT=build/ids_slice VIEW_DIR=build/ids_slice_b1 VIEW_CORNER=$$corner \
	  PARTITION_SUFFIX=_b1 FLOW_SDC=constraints/ids_slice_func.sdc $(PNR) flow/slice/views.tcl \
	    > build/ids_slice_b1/views_$$corner.log 2>&1 \
	    || { tail -25 build/ids_slice_b1/views_$$corner.log; echo "ids_slice_b1 views $$corner: FAILED"; exit 1; }; \
	done; touch $@; echo "ids_slice_b1 views: $$((SECONDS - start)) s"

b1-layout: $(B1_PARTITIONS:%=build/%_b1/final_summary.txt) $(B1_LEVELS:%=build/%_b1/final.gds) \
           build/ids_slice_b1/final.def \
           $(B1_LEVELS:%=build/%_b1/views.done) $(B1_PARTITIONS:%=build/%_b1/synth.v)

# ----------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------

# Equivalence of each changed netlist with the patched RTL, through its
# synthesis, with the change's registers named from its record
$(B1_PARTITIONS:%=b1-equiv-%): b1-equiv-%: build/%_b1/final.odb build/%_b1/synth.v
	@start=$$SECONDS; EQUIV_REGISTER_MAP=build/$*_b1/b1_change.txt \
	  $(call equiv,$*_b1,build/$*_b1/final.v,build/equiv/$*_b1,build/$*_b1) > build/$*_b1/equiv.log 2>&1 \
	  || { tail -30 build/$*_b1/equiv.log; echo "$*_b1 equivalence: FAILED"; exit 1; }; \
	grep '^equivalence' build/$*_b1/equiv.log; echo "$*_b1 equivalence: $$((SECONDS - start)) s"

# Spare cells taken by each change, against the limit of the specification
$(B1_PARTITIONS:%=b1-spares-%): b1-spares-%: build/%_b1/final.odb
	@python3 scripts/spare_count.py build/$*/final.v build/$*_b1/final.v --limit $(B1_CHANGE_LIMIT) \
	  > build/$*_b1/spares.txt; status=$$?; tail -2 build/$*_b1/spares.txt; exit $$status

# A netlist that takes more spares than the limit must fail: here every
# spare of the first nine groups is rewired
b1-spares-demo: build/ids_tile_b1/final.odb
	@sed -E 's/\((spare_[1-9]_low)\)/(clk)/' build/ids_tile_b1/final.v > build/ids_tile_b1/spares_demo.v
	@if python3 scripts/spare_count.py build/ids_tile/final.v build/ids_tile_b1/spares_demo.v \
	    --limit $(B1_CHANGE_LIMIT) > build/ids_tile_b1/spares_demo.txt; then \
	  cat build/ids_tile_b1/spares_demo.txt; echo "b1-spares-demo: a change of too many spares passed"; exit 1; \
	fi; \
	grep -q 'FAIL,.*spare cells taken' build/ids_tile_b1/spares_demo.txt \
	  || { cat build/ids_tile_b1/spares_demo.txt; echo "b1-spares-demo: no verdict on the spare count"; exit 1; }; \
	echo "b1-spares-demo: $$(grep 'FAIL' build/ids_tile_b1/spares_demo.txt), as it must"

# XOR of the A0 and B1 streams through M1 at every level, the top flat
$(B1_LEVELS:%=b1-xor-%): b1-xor-%: build/%/final.gds build/%_b1/final.gds
	@klayout -b -r scripts/gds_xor.py -rd first=build/$*/final.gds -rd second=build/$*_b1/final.gds \
	  -rd top=$* -rd masks="$(B1_MASKS_$*)" > build/$*_b1/xor.txt 2>&1; status=$$?; \
	grep -q '^gds_xor: masks that differ above M1:' build/$*_b1/xor.txt \
	  || { tail -5 build/$*_b1/xor.txt; echo "b1-xor-$*: no mask list"; exit 1; }; \
	echo "$*: $$(grep '^gds_xor: masks that differ' build/$*_b1/xor.txt | sed 's/^gds_xor: //')"; \
	grep '^gds_xor: masks outside' build/$*_b1/xor.txt; \
	tail -1 build/$*_b1/xor.txt; exit $$status

# A stream with one cell moved by one site must fail the XOR
b1-xor-demo: build/ids_tile_b1/final.gds
	@klayout -b -r scripts/gds_move_cell.py -rd gds_in=build/ids_tile_b1/final.gds \
	  -rd gds_out=build/ids_tile_b1/xor_demo.gds -rd top=ids_tile > build/ids_tile_b1/xor_demo_move.txt 2>&1 \
	  || { cat build/ids_tile_b1/xor_demo_move.txt; echo "b1-xor-demo: no cell moved"; exit 1; }
	@if klayout -b -r scripts/gds_xor.py -rd first=build/ids_tile/final.gds -rd second=build/ids_tile_b1/xor_demo.gds \
	    -rd top=ids_tile > build/ids_tile_b1/xor_demo.txt 2>&1; then \
	  cat build/ids_tile_b1/xor_demo.txt; echo "b1-xor-demo: a moved cell passed the XOR"; exit 1; \
	fi; \
	grep -q '^gds_xor: .* differences, ' build/ids_tile_b1/xor_demo.txt \
	  || { cat build/ids_tile_b1/xor_demo.txt; echo "b1-xor-demo: no verdict"; exit 1; }; \
	echo "b1-xor-demo: $$(cat build/ids_tile_b1/xor_demo_move.txt | tail -1); $$(tail -1 build/ids_tile_b1/xor_demo.txt), as it must"

# A stream with one wire added on M4, a mask that B1 must leave alone,
# must fail the XOR against the tile's list
b1-xor-masks-demo: build/ids_tile_b1/final.gds
	@klayout -b -r scripts/gds_plant.py -rd gds_in=build/ids_tile_b1/final.gds \
	  -rd gds_out=build/ids_tile_b1/xor_masks_demo.gds -rd top=ids_tile -rd layer=40 \
	  > build/ids_tile_b1/xor_masks_plant.txt 2>&1 \
	  || { cat build/ids_tile_b1/xor_masks_plant.txt; echo "b1-xor-masks-demo: no wire added"; exit 1; }
	@if klayout -b -r scripts/gds_xor.py -rd first=build/ids_tile/final.gds \
	    -rd second=build/ids_tile_b1/xor_masks_demo.gds -rd top=ids_tile -rd masks="$(B1_MASKS_ids_tile)" \
	    > build/ids_tile_b1/xor_masks_demo.txt 2>&1; then \
	  cat build/ids_tile_b1/xor_masks_demo.txt; echo "b1-xor-masks-demo: a wire on M4 passed the XOR"; exit 1; \
	fi; \
	grep -q '^gds_xor: masks outside the list .*: M4$$' build/ids_tile_b1/xor_masks_demo.txt \
	  || { cat build/ids_tile_b1/xor_masks_demo.txt; echo "b1-xor-masks-demo: no verdict on M4"; exit 1; }; \
	echo "b1-xor-masks-demo: $$(tail -1 build/ids_tile_b1/xor_masks_plant.txt); \
	$$(grep '^gds_xor: masks outside' build/ids_tile_b1/xor_masks_demo.txt), as it must"

# The cell pin under each V1 difference of the change
B1_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
b1_empty     :=
b1_space     := $(b1_empty) $(b1_empty)
b1_comma     := ,
B1_CELL_LEFS := $(subst $(b1_space),$(b1_comma),$(strip $(foreach vt,R L SL,$(B1_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64,$(B1_LEF_DIR)/$(macro).lef)))

$(B1_PARTITIONS:%=b1-vias-%): b1-vias-%: build/%_b1/final.odb
	@python3 scripts/b1_vias.py build/$*/final.def build/$*_b1/final.def build/$*_b1/b1_change.txt \
	  $(B1_LEF_DIR)/asap7_tech_1x_201209.lef $(B1_CELL_LEFS) > build/$*_b1/b1_vias.txt; status=$$?; \
	tail -1 build/$*_b1/b1_vias.txt; exit $$status

b1-vias: $(B1_PARTITIONS:%=b1-vias-%)

# A V1 via added to a touched net off every pin must fail
b1-vias-demo: build/ids_tile_b1/final.odb
	@net=$$(awk '$$1 == "net" {print $$2; exit}' build/ids_tile_b1/b1_change.txt); \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} \
	  inside && /;[ ]*$$/ && !done {sub(/;[ ]*$$/, ""); print; print "      NEW M1 ( 1000 1000 ) VIA12 ;"; done = 1; next} \
	  {print}' build/ids_tile_b1/final.def > build/ids_tile_b1/vias_demo.def; \
	if python3 scripts/b1_vias.py build/ids_tile/final.def build/ids_tile_b1/vias_demo.def build/ids_tile_b1/b1_change.txt \
	    $(B1_LEF_DIR)/asap7_tech_1x_201209.lef $(B1_CELL_LEFS) > build/ids_tile_b1/vias_demo.txt 2>&1; then \
	  echo "b1-vias-demo: a V1 via off every pin passed"; exit 1; \
	fi; \
	grep -q 'lies on no pin' build/ids_tile_b1/vias_demo.txt \
	  || { tail -3 build/ids_tile_b1/vias_demo.txt; echo "b1-vias-demo: no verdict"; exit 1; }; \
	echo "b1-vias-demo: a V1 via on $$net at (1.000, 1.000) fails, as it must: $$(tail -1 build/ids_tile_b1/vias_demo.txt)"

# Worst paths through each touched net, B1 beside A0
$(B1_PARTITIONS:%=b1-paths-%): b1-paths-%: build/%_b1/final_summary.txt
	@mkdir -p build/$*_b1/a0_paths; ln -sfn ../../$*/final.odb build/$*_b1/a0_paths/final.odb; \
	ln -sfn ../../$*/final.spef build/$*_b1/a0_paths/final.spef; \
	for run in b1 a0; do \
	  dir=build/$*_b1; [ $$run = a0 ] && dir=build/$*_b1/a0_paths; \
	  FLOW_LEVEL=$* FLOW_OUT=$$dir FLOW_SDC=constraints/$*_func.sdc B1_RECORD=build/$*_b1/b1_change.txt \
	    $(PNR) flow/b1_paths.tcl > $$dir/b1_paths.log 2>&1 \
	    || { tail -5 $$dir/b1_paths.log; echo "b1-paths-$* $$run: FAILED"; exit 1; }; \
	  echo "$$run: $$(tail -1 $$dir/b1_paths.log)"; \
	done

b1-paths: $(B1_PARTITIONS:%=b1-paths-%)
b1-equiv: $(B1_PARTITIONS:%=b1-equiv-%)
b1-spares: $(B1_PARTITIONS:%=b1-spares-%)
b1-xor: $(B1_LEVELS:%=b1-xor-%)
b1-checks: b1-equiv b1-spares b1-spares-demo b1-xor b1-xor-demo b1-xor-masks-demo b1-vias b1-vias-demo b1-paths b1-clock-drc b1-clock-drc-demo

# ----------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------

$(B1_PARTITIONS:%=signoff-%_b1): signoff-%_b1: build/%_b1/synth.v build/%_b1/final.odb build/%_b1/final.gds \
    build/b1/src/patched
	$(call run_signoff,$*_b1)

signoff-ids_slice_b1: build/ids_slice/synth.v build/ids_slice_b1/final.def build/ids_slice_b1/final.gds \
    build/ids_slice_b1/views.done \
    build/b1/src/patched
	@for level in $(B1_PARTITIONS); do \
	  [ build/signoff/$${level}_b1.log -nt build/$${level}_b1/final.gds ] || $(MAKE) --no-print-directory signoff-$${level}_b1; \
	done
	$(call run_signoff,ids_slice_b1)

# Views of both revisions side by side, with the change's scripts and
# patches
HANDOFF_B1_FILES = final.gds final.v final.def final.spef $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib

handoff-b1: $(B1_LEVELS:%=handoff-%) $(B1_PARTITIONS:%=build/%_b1/final_summary.txt) build/ids_slice_b1/final.def \
    $(B1_LEVELS:%=build/%_b1/final.gds) $(B1_LEVELS:%=build/%_b1/views.done)
	@for level in $(B1_PARTITIONS); do \
	  mkdir -p build/handoff/b1/$$level; \
	  for file in $$(echo "$(call HANDOFF_B1_FILES,LEVEL)" | sed "s/LEVEL/$$level/g"); do \
	    cp build/$${level}_b1/$$file build/handoff/b1/$$level/ || exit 1; \
	  done; \
	  cp build/$${level}_b1/b1_change.txt constraints/$${level}_func.sdc constraints/$${level}_shift.sdc \
	    build/handoff/b1/$$level/; \
	done
	@mkdir -p build/handoff/b1/ids_slice
	@cp build/ids_slice_b1/final.gds build/ids_slice_b1/ids_slice.lef build/ids_slice_b1/ids_slice_slow.lib \
	  build/ids_slice_b1/ids_slice_typical.lib build/ids_slice_b1/ids_slice_fast.lib \
	  build/ids_slice_b1/final.v build/ids_slice_b1/final.def build/ids_slice_b1/final.spef \
	  constraints/ids_slice_func.sdc constraints/ids_slice_shift.sdc build/handoff/b1/ids_slice/
	@mkdir -p build/handoff/b1/eco && cp eco/*.patch eco/b1_tile_functions.py flow/b1.tcl flow/b1_ids_tile.tcl \
	  flow/b1_ids_update.tcl scripts/function_nets.py build/handoff/b1/eco/
	@echo "hand-off B1: $$(find build/handoff/b1 -type f | wc -l) files in build/handoff/b1"
