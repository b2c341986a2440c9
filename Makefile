# ============================================================================
# Makefile
# Implementation flow of the lane and the top, and CI targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
BUILD       ?= build
export FLOW_HOME

# The SDC reads MODE for sign-off only and RELEASE for B0 only, so the flow
# must never inherit them.
unexport MODE RELEASE

YOSYS       := yosys -q
OPENROAD    := openroad -no_init -no_splash -exit

.PHONY: all lane top lane-b0 top-b0 signoff-top-b0 lane-b0-views handoff signoff signoff-lane signoff-lane-b0 signoff-top signoff-scripts ci ci-flow check-lane check-top lane-picture top-picture top-routed-picture lane-views lane-cts-views lane-final-views lane-handoff top-handoff lane-congestion-picture power-sources clean-lane clean-top FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

all: lane

# ============================================================================
# Stage inputs
# ============================================================================

# Each stage has a stamp that holds the digest of everything it reads: its
# script, the shared scripts, its sections of the level's settings, the SDC
# and the previous checkpoint. The stamp is rewritten only when the digest
# changes, so a stage reruns on a change of content and never on a date.
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# section(LEVEL, TITLE): the Common section and one stage's section of the settings
section = awk -v title='$(2)' 'rule && /^\# [A-Z]/ { on = ($$0 == "\# " title || $$0 == "\# Common") } { rule = /^\# -+$$/ } on' flow/config/$(1).tcl

# setting(LEVEL, NAME): one value of the level's settings, empty if unset
setting = $(shell cd $(CURDIR) && echo 'source flow/config/$(1).tcl; puts [expr {[info exists $(2)] ? $$$(2) : ""}]' | tclsh)

# rtl(LEVEL): the level's RTL files, as its settings list them
rtl = $(call setting,$(1),rtl_files)

SHARED      := flow/open.tcl flow/platform.tcl
sdc         = constraints/$(1).sdc
fp_script   = flow/floorplan_$(if $(filter mdet_lane,$(1)),lane,top).tcl
pdn_script  = flow/pdn_$(if $(filter mdet_lane,$(1)),lane,top).tcl
# final_input(LEVEL): the database that the final stage starts from
final_input = $(if $(call setting,$(1),eco_touch_hold),11_touch,$(if $(filter 1,$(call setting,$(1),routed_eco)),11_eco,11_detail_route))

clock_scripts = flow/clock_tree.tcl $(if $(filter mdet,$(1)),flow/clock_trunk.tcl flow/clock_blocks.tcl)
block_views = $(if $(filter mdet,$(1)),$(BUILD)/mdet_lane/abstract/mdet_lane.lef $(foreach corner,slow typical fast,$(BUILD)/mdet_lane/abstract/mdet_lane_$(corner).lib))

# From the clock tree on, the top times the lane by views with its clock
# latency, from the folder that the top's settings name, and its tree
# balances against the insertion written beside them.
clocked_dir   = $(BUILD)/mdet_lane/$(call setting,mdet,block_clocked_views)
clocked_views = $(if $(filter mdet,$(1)),$(foreach corner,slow fast,$(clocked_dir)/mdet_lane_$(corner).lib $(clocked_dir)/mdet_lane_$(corner)_clock.txt))
# The ECO and the final stage read the views that the settings name for
# the routed database.
routed_dir    = $(BUILD)/mdet_lane/$(call setting,mdet,block_routed_views)
routed_views  = $(if $(filter mdet,$(1)),$(foreach corner,slow fast,$(routed_dir)/mdet_lane_$(corner).lib $(routed_dir)/mdet_lane_$(corner)_clock.txt))
block_gds     = $(if $(filter mdet,$(1)),$(BUILD)/mdet_lane/12_final.gds $(clocked_dir)/mdet_lane.lef)

$(BUILD)/%/stamps/1_synth: FORCE
	$(call stamp,cat $(call rtl,$*) flow/synth.tcl flow/platform.tcl; $(call section,$*,Synthesis))

$(BUILD)/%/stamps/2_floorplan: $(BUILD)/%/1_synth.v $$(call block_views,$$*) FORCE
	$(call stamp,cat $< $(call fp_script,$*) $(SHARED) $(call sdc,$*) $(call block_views,$*); $(call section,$*,Floorplan))

$(BUILD)/%/stamps/3_pdn: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,cat $< $(call pdn_script,$*) $(SHARED) $(call sdc,$*); $(call section,$*,Power grid))

$(BUILD)/%/stamps/4_scan: $(BUILD)/%/3_pdn.odb FORCE
	$(call stamp,cat $< flow/scan_swap.tcl $(SHARED) $(call sdc,$*); $(call section,$*,Scan))

$(BUILD)/%/stamps/5_global_place: $(BUILD)/%/4_scan.odb FORCE
	$(call stamp,cat $< flow/global_place.tcl $(SHARED) $(call sdc,$*); $(call section,$*,Scan); $(call section,$*,Global placement))

$(BUILD)/%/stamps/6_repair: $(BUILD)/%/5_global_place.odb FORCE
	$(call stamp,cat $< flow/repair.tcl $(SHARED) $(call sdc,$*); $(call section,$*,Repair))

$(BUILD)/%/stamps/7_place: $(BUILD)/%/6_repair.odb FORCE
	$(call stamp,cat $< flow/detail_place.tcl $(SHARED) $(call sdc,$*); $(call section,$*,Detailed placement))

$(BUILD)/%/stamps/8_cts: $(BUILD)/%/7_place.odb $$(call clocked_views,$$*) FORCE
	$(call stamp,cat $< $(call clock_scripts,$*) flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call clocked_views,$*); $(call section,$*,Floorplan); $(call section,$*,Repair); $(call section,$*,Detailed placement); $(call section,$*,Clock tree))

$(BUILD)/%/stamps/9_hold: $(BUILD)/%/8_cts.odb $$(call clocked_views,$$*) FORCE
	$(call stamp,cat $< flow/hold_repair.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call clocked_views,$*); $(call section,$*,Repair); $(call section,$*,Detailed placement); $(call section,$*,Clock tree); $(call section,$*,Hold repair))

$(BUILD)/%/stamps/10_global_route: $(BUILD)/%/9_hold.odb $$(call clocked_views,$$*) FORCE
	$(call stamp,cat $< flow/global_route.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call clocked_views,$*); $(call section,$*,Repair); $(call section,$*,Detailed placement); $(call section,$*,Clock tree); $(call section,$*,Hold repair); $(call section,$*,Global routing))

$(BUILD)/%/stamps/11_detail_route: $(BUILD)/%/10_global_route.odb $$(call clocked_views,$$*) FORCE
	$(call stamp,cat $< flow/detail_route.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call clocked_views,$*); $(call section,$*,Clock tree); $(call section,$*,Detailed routing))

$(BUILD)/%/stamps/11_eco: $(BUILD)/%/11_detail_route.odb $$(call routed_views,$$*) FORCE
	$(call stamp,cat $< flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl flow/eco_procs.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call routed_views,$*); $(call section,$*,Repair); $(call section,$*,Clock tree); $(call section,$*,Hold repair); $(call section,$*,Global routing); $(call section,$*,Detailed routing); $(call section,$*,ECO))

$(BUILD)/%/stamps/11_touch: $(BUILD)/%/11_eco.odb $$(call routed_views,$$*) FORCE
	$(call stamp,cat $< flow/eco_touch.tcl flow/eco_procs.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call routed_views,$*); $(call section,$*,ECO); $(call section,$*,Touch))

$(BUILD)/%/stamps/12_final: $(BUILD)/%/$$(call final_input,$$*).odb $$(call routed_views,$$*) FORCE
	$(call stamp,cat $< flow/final.tcl flow/final_procs.tcl flow/block_views.tcl $(SHARED) $(call sdc,$*) $(call routed_views,$*); $(call section,$*,Clock tree); $(call section,$*,Final))

# ============================================================================
# Stages
# ============================================================================

# Detailed routes and sign-off runs take one lock, so that no two of them
# run side by side under make -j: the top's router grows to about 43 GB in
# its first stubborn-tiles pass (runs T20 and T23), and in run T23 it was
# killed for memory at 38 GB while the lane's sign-off ran beside it on
# the machine's 47 GB.
HEAVY = flock $(abspath $(BUILD))/.heavy.lock

# run(LEVEL, STAGE, COMMAND): one stage with its log and its run time
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/logs/$(2).time
endef

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	$(call run,$*,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/2_floorplan
	$(call run,$*,2_floorplan,$(OPENROAD) $(call fp_script,$*))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/3_pdn
	$(call run,$*,3_pdn,$(OPENROAD) $(call pdn_script,$*))

$(BUILD)/%/4_scan.odb: $(BUILD)/%/stamps/4_scan
	$(call run,$*,4_scan,$(OPENROAD) flow/scan_swap.tcl)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/stamps/5_global_place
	$(call run,$*,5_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/%/6_repair.odb: $(BUILD)/%/stamps/6_repair
	$(call run,$*,6_repair,$(OPENROAD) flow/repair.tcl)

$(BUILD)/%/7_place.odb: $(BUILD)/%/stamps/7_place
	$(call run,$*,7_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/%/8_cts.odb: $(BUILD)/%/stamps/8_cts
	$(call run,$*,8_cts,$(OPENROAD) flow/clock_tree.tcl)

$(BUILD)/%/9_hold.odb: $(BUILD)/%/stamps/9_hold
	$(call run,$*,9_hold,$(OPENROAD) flow/hold_repair.tcl)

$(BUILD)/%/10_global_route.odb: $(BUILD)/%/stamps/10_global_route
	$(call run,$*,10_global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/%/11_detail_route.odb: $(BUILD)/%/stamps/11_detail_route
	$(call run,$*,11_detail_route,$(HEAVY) $(OPENROAD) flow/detail_route.tcl)

# The ECO repairs the last misses on the routed database of a level whose
# settings ask for it, and routes the changed nets in a second session. A
# level with eco_final_hold checks hold on the extracted wires in a third,
# whose changed nets the route session routes again in a fourth; if that
# route leaves a full route, a fifth routes it (and is empty otherwise),
# and markers that the fifth leaves go to a sixth, which routes their
# region again.
$(BUILD)/%/11_eco.odb: $(BUILD)/%/stamps/11_eco
	$(call run,$*,11_eco,$(OPENROAD) flow/eco.tcl)
	$(call run,$*,11_eco_route,$(HEAVY) $(OPENROAD) flow/eco_route.tcl)
	$(if $(call setting,$*,eco_marker_window),$(call run,$*,11_eco_markers,ECO_PASS=markers $(HEAVY) $(OPENROAD) flow/eco_route.tcl))
	$(if $(call setting,$*,eco_final_hold),$(call run,$*,11_eco_hold,$(OPENROAD) flow/eco_hold.tcl))
	$(if $(call setting,$*,eco_final_hold),$(call run,$*,11_eco_hold_route,ECO_PASS=hold $(HEAVY) $(OPENROAD) flow/eco_route.tcl))
	$(if $(call setting,$*,eco_final_hold),$(call run,$*,11_eco_hold_full,ECO_PASS=hold_full $(HEAVY) $(OPENROAD) flow/eco_route.tcl))
	$(if $(call setting,$*,eco_final_hold),$(call run,$*,11_eco_hold_markers,ECO_PASS=hold_markers $(HEAVY) $(OPENROAD) flow/eco_route.tcl))

# The touch stage, for a level whose settings give eco_touch_hold, times
# the routed ECO on its extracted wires once more and lifts the endpoints
# under that margin by threshold swaps that move no wire
# (flow/eco_touch.tcl).
$(BUILD)/%/11_touch.odb: $(BUILD)/%/stamps/11_touch
	$(call run,$*,11_touch,$(OPENROAD) flow/eco_touch.tcl)

# The final stage also writes the DEF, and the netlist, SPEF and SDC in final/.
$(BUILD)/%/12_final.odb: $(BUILD)/%/stamps/12_final
	$(call run,$*,12_final,$(OPENROAD) flow/final.tcl)

# The GDS is streamed from the final DEF with the kit's cell layouts and, at
# the top, the lane's own GDS and the LEF of the lane's timing views.
$(BUILD)/%/12_final.gds: $(BUILD)/%/12_final.odb $$(call block_gds,$$*) flow/stream.tcl flow/stream.py
	$(call run,$*,12_final_gds,tclsh flow/stream.tcl)

# ============================================================================
# Levels
# ============================================================================

lane: $(BUILD)/mdet_lane/9_hold.odb
top:  $(BUILD)/mdet/7_place.odb

# lane-synth, lane-floorplan, ..., lane-place and the same for the top
STAGE_FILES := synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb scan:4_scan.odb \
               global_place:5_global_place.odb repair:6_repair.odb place:7_place.odb \
               cts:8_cts.odb hold:9_hold.odb global_route:10_global_route.odb \
               detail_route:11_detail_route.odb eco:11_eco.odb touch:11_touch.odb final:12_final.odb gds:12_final.gds
$(foreach item,$(STAGE_FILES),$(eval lane-$(firstword $(subst :, ,$(item))): $(BUILD)/mdet_lane/$(lastword $(subst :, ,$(item)))))
$(foreach item,$(STAGE_FILES),$(eval top-$(firstword $(subst :, ,$(item))): $(BUILD)/mdet/$(lastword $(subst :, ,$(item)))))

# The top places the lane from a placed abstract: its LEF and one timing
# view a corner, each written in a session of its own.
$(BUILD)/mdet_lane/abstract/mdet_lane.lef: $(BUILD)/mdet_lane/7_place.odb flow/abstract.tcl
	$(call run,mdet_lane,abstract_lef,$(OPENROAD) flow/abstract.tcl)

$(BUILD)/mdet_lane/abstract/mdet_lane_%.lib: $(BUILD)/mdet_lane/7_place.odb flow/abstract.tcl
	$(call run,mdet_lane,abstract_$*,ABSTRACT_CORNER=$* $(OPENROAD) flow/abstract.tcl)

# The same views from the hold-repaired lane carry its clock latency before
# routing. The top's tree no longer reads them (its settings name the final
# views), but they let a top trial start before the lane is routed.
CTS_VIEWS := ABSTRACT_SOURCE=9_hold ABSTRACT_DIR=$(BUILD)/mdet_lane/abstract_cts

$(BUILD)/mdet_lane/abstract_cts/mdet_lane.lef: $(BUILD)/mdet_lane/9_hold.odb flow/abstract.tcl
	$(call run,mdet_lane,abstract_cts_lef,$(CTS_VIEWS) $(OPENROAD) flow/abstract.tcl)

$(BUILD)/mdet_lane/abstract_cts/mdet_lane_%.lib $(BUILD)/mdet_lane/abstract_cts/mdet_lane_%_clock.txt: \
    $(BUILD)/mdet_lane/9_hold.odb flow/abstract.tcl
	$(call run,mdet_lane,abstract_cts_$*,$(CTS_VIEWS) ABSTRACT_CORNER=$* $(OPENROAD) flow/abstract.tcl)

lane-cts-views: $(BUILD)/mdet_lane/abstract_cts/mdet_lane.lef \
                $(foreach corner,slow typical fast,$(BUILD)/mdet_lane/abstract_cts/mdet_lane_$(corner).lib)

# The hand-off views of the final lane: the LEF with the top's M6 band open,
# and one timing view a corner on the extracted parasitics, beside the
# netlist, SPEF and SDC of the final stage.
FINAL_VIEWS := ABSTRACT_SOURCE=12_final ABSTRACT_DIR=$(BUILD)/mdet_lane/final

$(BUILD)/mdet_lane/final/mdet_lane.lef: $(BUILD)/mdet_lane/12_final.odb flow/abstract.tcl
	$(call run,mdet_lane,final_lef,$(FINAL_VIEWS) $(OPENROAD) flow/abstract.tcl)

$(BUILD)/mdet_lane/final/mdet_lane_%.lib $(BUILD)/mdet_lane/final/mdet_lane_%_clock.txt: \
    $(BUILD)/mdet_lane/12_final.odb flow/abstract.tcl
	$(call run,mdet_lane,final_$*,$(FINAL_VIEWS) ABSTRACT_CORNER=$* $(OPENROAD) flow/abstract.tcl)

lane-final-views: $(BUILD)/mdet_lane/final/mdet_lane.lef \
                  $(foreach corner,slow typical fast,$(BUILD)/mdet_lane/final/mdet_lane_$(corner).lib)

lane-handoff: lane-final-views $(BUILD)/mdet_lane/12_final.gds
top-handoff:  $(BUILD)/mdet/12_final.gds

# The top's sign-off supply sources, one point a rail every 40 um on its M9
# straps, written from the top's power grid into the sign-off configuration.
power-sources: $(BUILD)/mdet/3_pdn.odb flow/power_sources.tcl
	LEVEL=mdet BUILD_DIR=$(BUILD)/mdet $(OPENROAD) flow/power_sources.tcl \
	  > $(BUILD)/mdet/logs/power_sources.log 2>&1

# ============================================================================
# Checks and pictures
# ============================================================================

# check(ODB): the lane's floorplan and scan targets held against a checkpoint
define check
	LEVEL=mdet_lane CHECK_ODB=$(1) $(OPENROAD) tests/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/mdet_lane/logs/check_$(basename $(notdir $(1))).log
endef

check-lane: $(BUILD)/mdet_lane/7_place.odb
	$(call check,$<)

# check_top(ODB): the top's floorplan and scan targets held against a checkpoint
define check_top
	LEVEL=mdet CHECK_ODB=$(1) $(OPENROAD) tests/check_floorplan_top.tcl \
	  2>&1 | tee $(BUILD)/mdet/logs/check_$(basename $(notdir $(1))).log
endef

check-top: $(BUILD)/mdet/7_place.odb
	$(call check_top,$<)

lane-picture: $(BUILD)/mdet_lane/reports/7_place.png
top-picture:  $(BUILD)/mdet/reports/7_place.png
top-routed-picture: $(BUILD)/mdet/reports/12_final.png
lane-congestion-picture: $(BUILD)/mdet_lane/reports/10_congestion.png

# The lane at global route, with every gcell that kept an overflow in red
$(BUILD)/mdet_lane/reports/10_congestion.png: $(BUILD)/mdet_lane/10_global_route.odb flow/picture.tcl \
    flow/picture.py flow/congestion_picture.py
	LEVEL=mdet_lane BUILD_DIR=$(BUILD)/mdet_lane PICTURE_STAGE=10_global_route $(OPENROAD) flow/picture.tcl \
	  > $(BUILD)/mdet_lane/logs/congestion_picture.log 2>&1
	$(PYTHON_EXE) flow/congestion_picture.py $(BUILD)/mdet_lane/picture_10_global_route.def \
	  $(BUILD)/mdet_lane/reports/congestion.rpt $@ >> $(BUILD)/mdet_lane/logs/congestion_picture.log 2>&1

$(BUILD)/%/reports/7_place.png: $(BUILD)/%/7_place.odb flow/picture.tcl flow/picture.py
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$*/picture.def $@ \
	  $(if $(filter mdet,$*),$(BUILD)/mdet_lane/abstract/mdet_lane.lef) >> $(BUILD)/$*/logs/picture.log 2>&1

# The routed top with its signal wires, from the final database
$(BUILD)/mdet/reports/12_final.png: $(BUILD)/mdet/12_final.odb flow/picture.tcl flow/picture.py
	LEVEL=mdet BUILD_DIR=$(BUILD)/mdet PICTURE_STAGE=12_final $(OPENROAD) flow/picture.tcl > $(BUILD)/mdet/logs/routed_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py --routed $(BUILD)/mdet/picture_12_final.def $@ \
	  $(BUILD)/mdet_lane/final/mdet_lane.lef >> $(BUILD)/mdet/logs/routed_picture.log 2>&1

# ============================================================================
# CI
# ============================================================================

# The lane through global placement, held to its floorplan and scan targets.
# The stages themselves stop on an unconstrained endpoint, an SDC object that
# matches nothing, an illegal or overlapping macro and an unconnected supply
# pin.
ci-flow: $(BUILD)/mdet_lane/5_global_place.odb
	$(call check,$<)

# The lane's placed views, which the top's early sign-off run reads.
lane-views: $(call block_views,mdet)

# Every check of a landing; tests/ci.sh prints the tally.
ci:
	bash tests/ci.sh

# ============================================================================
# Release B0
# ============================================================================

# A B0 round repairs the final A0 lane at 935 MHz in a folder of its own, so
# that the A0 database stays as make built it. Its first session repairs
# and places, its second routes, fills and writes the hand-off files.
B0_LANE := $(BUILD)/mdet_lane_b0
B0_RUN  := BUILD_DIR=$(BUILD)/mdet_lane LEVEL=mdet_lane

$(B0_LANE)/12_final.odb: $(BUILD)/mdet_lane/12_final.odb flow/b0_eco.tcl flow/b0_eco_route.tcl \
    flow/eco_procs.tcl flow/final_procs.tcl $(SHARED) constraints/mdet_lane.sdc flow/config/mdet_lane.tcl
	$(call run,mdet_lane_b0,b0_eco,$(B0_RUN) $(OPENROAD) flow/b0_eco.tcl)
	$(call run,mdet_lane_b0,b0_eco_route,$(B0_RUN) $(HEAVY) $(OPENROAD) flow/b0_eco_route.tcl)

$(B0_LANE)/12_final.gds: $(B0_LANE)/12_final.odb flow/stream.tcl flow/stream.py
	$(call run,mdet_lane_b0,12_final_gds,LEVEL=mdet_lane tclsh flow/stream.tcl)

lane-b0: $(B0_LANE)/12_final.gds

# The top's B0 round repairs the final A0 top at 935 MHz in a folder of its
# own, with the lanes timed by the B0 lane's views (b0_block_libs in the
# top's settings). Its routing runs on the top's detailed routing threads,
# and, as in the A0 ECO, its nets go to a full route in a session of its
# own, whose markers go to a session that routes their region again.
B0_TOP     := $(BUILD)/mdet_b0
B0_TOP_RUN := BUILD_DIR=$(BUILD)/mdet LEVEL=mdet B0_DIR=$(B0_TOP) B0_THREADS=$(call setting,mdet,route_threads)

$(B0_TOP)/12_final.odb: $(BUILD)/mdet/12_final.odb \
    $(foreach corner,slow fast,$(B0_LANE)/final/mdet_lane_$(corner).lib) \
    flow/b0_eco.tcl flow/b0_eco_route.tcl flow/eco_procs.tcl flow/final_procs.tcl $(SHARED) \
    constraints/mdet.sdc flow/config/mdet.tcl
	$(call run,mdet_b0,b0_eco,$(B0_TOP_RUN) $(OPENROAD) flow/b0_eco.tcl)
	$(call run,mdet_b0,b0_eco_route,$(B0_TOP_RUN) $(HEAVY) $(OPENROAD) flow/b0_eco_route.tcl)
	$(call run,mdet_b0,b0_eco_full,$(B0_TOP_RUN) B0_PASS=full $(HEAVY) $(OPENROAD) flow/b0_eco_route.tcl)
	$(call run,mdet_b0,b0_eco_markers,$(B0_TOP_RUN) B0_PASS=markers $(HEAVY) $(OPENROAD) flow/b0_eco_route.tcl)

# The top's GDS takes the B0 lane's own GDS and LEF.
$(B0_TOP)/12_final.gds: $(B0_TOP)/12_final.odb $(B0_LANE)/12_final.gds $(B0_LANE)/final/mdet_lane.lef \
    flow/stream.tcl flow/stream.py
	$(call run,mdet_b0,12_final_gds,LEVEL=mdet BLOCK_DIR=$(B0_LANE) tclsh flow/stream.tcl)

top-b0: $(B0_TOP)/12_final.gds

# ============================================================================
# Hand-off views
# ============================================================================

# The B0 lane's LEF and timing views, beside the round's netlist and SPEF,
# where the top's B0 round and its sign-off read them.
B0_LANE_VIEWS := LEVEL=mdet_lane HANDOFF_RELEASE=B0 HANDOFF_DIR=$(B0_LANE)/final

$(B0_LANE)/final/mdet_lane.lef: $(B0_LANE)/12_final.odb flow/handoff.tcl flow/abstract.tcl
	$(call run,mdet_lane_b0,final_lef,$(B0_LANE_VIEWS) $(OPENROAD) flow/handoff.tcl)

$(B0_LANE)/final/mdet_lane_%.lib $(B0_LANE)/final/mdet_lane_%_clock.txt: $(B0_LANE)/12_final.odb flow/handoff.tcl
	$(call run,mdet_lane_b0,final_$*,$(B0_LANE_VIEWS) HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl)

lane-b0-views: $(B0_LANE)/final/mdet_lane.lef \
               $(foreach corner,slow typical fast,$(B0_LANE)/final/mdet_lane_$(corner).lib)

# Each level and release gets its views in $(HANDOFF)/RELEASE: the final
# stage's GDS, netlist and SPEF, the lane's LEF and timing views, all
# copied, and the top's LEF, one timing view a corner and one SDC a mode
# for each level, each written by flow/handoff.tcl in a session of its
# own. The typical corner takes the slow SPEF, since the kit's extraction
# rules hold one RC set. The top's B0 views are written from its round's
# folder against the B0 lane's views.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# handoff_list(LEVEL, RELEASE): the files of one level and release
handoff_list = $(addprefix $(HANDOFF)/$(2)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_clock.txt _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# handoff_files(LEVEL, RELEASE, FOLDER, BLOCK_VIEWS): the GDS, netlist, SPEF
# and SDC of a level whose final database lies in $(BUILD)/FOLDER. At the
# top, BLOCK_VIEWS is the folder of the lane's views of the same release.
define handoff_files
$(HANDOFF)/$(2)/$(1).gds: $(BUILD)/$(3)/12_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(1).v: $(BUILD)/$(3)/12_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(3)/final/$(1).v $$@

$(HANDOFF)/$(2)/$(1)_slow.spef $(HANDOFF)/$(2)/$(1)_typical.spef: $(BUILD)/$(3)/12_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(3)/final/$(1)_slow.spef $$@

$(HANDOFF)/$(2)/$(1)_fast.spef: $(BUILD)/$(3)/12_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(3)/final/$(1)_fast.spef $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(2)/$(1)_$(mode).sdc): $(HANDOFF)/$(2)/$(1)_%.sdc: \
    $(BUILD)/$(3)/12_final.odb flow/handoff.tcl constraints/$(1).sdc \
    $(if $(4),$(4)/mdet_lane_slow.lib $(4)/mdet_lane_fast.lib)
	$$(call run,$(3),handoff_$(2)_$$*,LEVEL=$(1) HANDOFF_RELEASE=$(2) HANDOFF_DIR=$(HANDOFF)/$(2) \
	  $(if $(4),HANDOFF_BLOCK_VIEWS=$(4)) HANDOFF_MODE=$$* $(OPENROAD) flow/handoff.tcl)
endef

# top_views(RELEASE, FOLDER, BLOCK_VIEWS): the top's LEF and timing views
define top_views
$(HANDOFF)/$(1)/mdet.lef: $(BUILD)/$(2)/12_final.odb flow/handoff.tcl
	$$(call run,$(2),handoff_$(1)_lef,LEVEL=mdet HANDOFF_RELEASE=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/mdet_%.lib $(HANDOFF)/$(1)/mdet_%_clock.txt: $(BUILD)/$(2)/12_final.odb flow/handoff.tcl $(3)/mdet_lane_%.lib
	$$(call run,$(2),handoff_$(1)_$$*,LEVEL=mdet HANDOFF_RELEASE=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) \
	  HANDOFF_BLOCK_VIEWS=$(3) HANDOFF_CORNER=$$* $(OPENROAD) flow/handoff.tcl)
endef

# lane_views(RELEASE, FOLDER): the lane's LEF and timing views, copied
LANE_VIEW_FILES := mdet_lane.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),mdet_lane_$(corner).lib mdet_lane_$(corner)_clock.txt)
define lane_views
$(addprefix $(HANDOFF)/$(1)/,$(LANE_VIEW_FILES)): $(HANDOFF)/$(1)/%: $(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_files,mdet_lane,A0,mdet_lane,))
$(eval $(call handoff_files,mdet_lane,B0,mdet_lane_b0,))
$(eval $(call handoff_files,mdet,A0,mdet,$(BUILD)/mdet_lane/final))
$(eval $(call handoff_files,mdet,B0,mdet_b0,$(B0_LANE)/final))
$(eval $(call lane_views,A0,$(BUILD)/mdet_lane/final))
$(eval $(call lane_views,B0,$(B0_LANE)/final))
$(eval $(call top_views,A0,mdet,$(BUILD)/mdet_lane/final))
$(eval $(call top_views,B0,mdet_b0,$(B0_LANE)/final))

handoff: $(call handoff_list,mdet_lane,A0) $(call handoff_list,mdet_lane,B0) \
         $(call handoff_list,mdet,A0) $(call handoff_list,mdet,B0)

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS and both B0 rounds, then the sign-off command at each
# level and on B0, and the project's own scripts on each release. Each
# sign-off run starts as soon as its level's files are built, so that under
# make -j the lane is judged while the top is still being routed. Each run
# writes its verdict beside its report, and the target passes only if every
# sign-off run says SIGNOFF PASS and both sets of scripts pass. SIGNOFF OPEN
# exits 0, so the exit status alone is no verdict. RECORD=1 writes each
# run's figures to runs/signoff.csv, and RELEASE_BARS=1 judges each run by
# sign-off's release bars, under which an open item fails. The switch is
# not named RELEASE, the SDC's own variable, which make would also take
# from the shell's environment.
SIGNOFF_JOBS ?= 6
SIGNOFF_DIR  := $(BUILD)/signoff
RECORD       ?= 0
RELEASE_BARS ?= 0

# Sign-off keeps the digests of the files that it reads only below the
# project's root, and the top's levels check finds the lane's own run by
# its GDS's digest, so the build folder must be named from inside the
# checkout (build may be a link to a folder elsewhere).
ifneq ($(filter signoff%,$(MAKECMDGOALS)),)
ifneq ($(filter /%,$(BUILD)),)
$(error sign-off needs BUILD inside the checkout, such as a link named build, and BUILD is $(BUILD))
endif
endif

# signoff_run(NAME, OPTIONS): one sign-off run with its own folder and verdict
define signoff_run
	@mkdir -p $(SIGNOFF_DIR)
	@echo "== signoff $(1)"
	@$(HEAVY) signoff run signoff/$(1).toml -D build=$(BUILD) $(2) $(if $(filter 1,$(RECORD)),--record) \
	  $(if $(filter 1,$(RELEASE_BARS)),--release) \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1 || true; \
	  verdict=$$(tail -1 $(SIGNOFF_DIR)/$(1).log | grep -o 'SIGNOFF [A-Z]*' || echo 'SIGNOFF NONE'); \
	  echo "$$verdict" > $(SIGNOFF_DIR)/$(1).status; echo "$(1): $$verdict"
endef

signoff-lane: lane-handoff
	$(call signoff_run,mdet_lane,)

signoff-lane-b0: lane-b0
	$(call signoff_run,mdet_lane_b0,)

signoff-top: top-handoff lane-handoff signoff-lane
	$(call signoff_run,mdet,-D lane_views=final)

# The top's B0 run reads the B0 lane's own run as the lane macro's report.
signoff-top-b0: top-b0 lane-b0-views signoff-lane-b0
	$(call signoff_run,mdet_b0,)

# scripts_run(NAME, OPTIONS): the own scripts of one release, with their log and status
define scripts_run
	@mkdir -p $(SIGNOFF_DIR)
	@echo "== $(1)"
	@BUILD=$(BUILD) bash tests/signoff_scripts.sh $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1 \
	  && status=PASS || status="FAIL (exit $$?)"; \
	  echo "$$status" > $(SIGNOFF_DIR)/$(1).status; echo "$(1): $$status"
endef

.PHONY: signoff-scripts-b0

# The own scripts read each release's lane sign-off power report.
signoff-scripts: top-handoff lane-handoff signoff-lane
	$(call scripts_run,scripts,)

signoff-scripts-b0: top-b0 lane-b0 signoff-lane-b0
	$(call scripts_run,scripts_b0,--release B0)

signoff: signoff-lane signoff-lane-b0 signoff-top signoff-top-b0 signoff-scripts signoff-scripts-b0
	@status=0; \
	for name in mdet_lane mdet_lane_b0 mdet mdet_b0; do \
	  verdict=$$(cat $(SIGNOFF_DIR)/$$name.status); echo "$$name: $$verdict"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	for name in scripts scripts_b0; do \
	  verdict=$$(cat $(SIGNOFF_DIR)/$$name.status); echo "$$name: $$verdict"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status

# ============================================================================
# Cleaning
# ============================================================================

clean-lane:
	rm -rf $(BUILD)/mdet_lane

clean-top:
	rm -rf $(BUILD)/mdet

FORCE:
