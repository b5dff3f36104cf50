# Runoff-OSEM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LANE := runoff_lane
TOP := runoff

# Sources, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1))
LANE_RTL := $(call design_files,designs/$(LANE).json,files)
TOP_RTL := $(call design_files,designs/$(TOP).json,files)

# Kit views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
LIB_SLOW := $(call cell_libs,SS) $(LIB_DIR)/fakeram_256x64.lib

include flow/grade.mk
include tools/tools.mk

# Sources count by their content, not their dates: each has a stamp whose date
# moves only when the content changes, and targets depend on the stamps.
# Files under the build folder and outside the repository count by date.
STAMPS := $(BUILD)/stamps
sources = $(foreach file,$(1),$(if $(filter $(BUILD)/% /%,$(file)),$(file),$(STAMPS)/$(file).md5))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
FORCE:

.PHONY: all help cases bench signoff-fn mutants synth synth-lane synth-top counts \
  equiv-lane equiv-lane-place floorplan-lane place-lane abstract-lane lane-views lane start \
  eco-lane-release function-eco eco-top top top-rebuild clock-report pictures flat-timing sram-checks early-lane early-top \
  check-floorplan check-floorplan-top sim ci clean handoff ir-maps mutants-lane mutants-top signoff

all: synth

help:
	@echo "cases          vectors from the reference model into tests/cases"
	@echo "signoff-fn     sign-off of design and bench at both levels"
	@echo "mutants        sign-off mutants at both levels"
	@echo "signoff        both levels to GDS, the whole sign-off and the own checks"
	@echo "synth-lane     synthesis of the lane"
	@echo "synth-top      synthesis of the top, lanes as black boxes"
	@echo "counts         cell counts of both levels and the total"
	@echo "equiv-lane     equivalence of the lane netlist with its RTL"
	@echo "place-lane     lane layout through global placement"
	@echo "abstract-lane  lane abstract for the top"
	@echo "lane           lane layout to GDS, with its abstract and timing views"
	@echo "start          release 1.2's routed top, rebuilt from its commit"
	@echo "eco-lane-release  post-route repair of release 1.2's lane on the current constraints"
	@echo "function-eco   functional ECO of the start's top to the new RTL"
	@echo "eco-lane       post-route repair of the routed lane, on its extracted wires"
	@echo "eco-top        post-route repair of the routed top, on its extracted wires"
	@echo "top            top layout to GDS by the ECO, merged with the lane's"
	@echo "top-rebuild    top layout built whole from the new RTL, the fallback"
	@echo "handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "clock-report   insertion delay and port register skew of both levels"
	@echo "pictures       layout pictures of both final databases"
	@echo "ir-maps        IR drop maps of both rails and levels from the sign-off runs"
	@echo "flat-timing    setup and hold of the top with the lanes' netlists"
	@echo "sram-checks    setup and hold at the SRAM inputs, before and after their checks' derate"
	@echo "early-lane     early sign-off of the placed lane"
	@echo "early-top      early sign-off of the top netlist"
	@echo "sim TEST=name  one bench run in the four-state simulator"
	@echo "ci             what continuous integration runs"

# Vectors
CASES_STAMP := $(BUILD)/cases/done
cases: $(CASES_STAMP)
$(CASES_STAMP): $(call sources,$(wildcard model/*.py) rtl/runoff_pkg.sv)
	@mkdir -p $(dir $@)
	python3 model/make_cases.py
	@touch $@

# Sign-off of the sources
# The SRAM view that sign-off reads: the kit's pins and timing without its
# power, since the SRAMs' power follows the specification's rule
# (power.macro_mw in the sign-off configurations)
SRAM_POWER_VIEW := $(BUILD)/sram/fakeram_256x64.lib
$(SRAM_POWER_VIEW): $(call sources,scripts/sram_power_view.py) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
	@mkdir -p $(dir $@)
	scripts/sram_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $@

signoff-fn: $(CASES_STAMP) $(SRAM_POWER_VIEW)
	signoff run signoff/$(LANE).toml --only lock,design,bench,coverage --out $(BUILD)/signoff-fn/$(LANE)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage --out $(BUILD)/signoff-fn/$(TOP)
bench: signoff-fn

mutants: mutants-lane mutants-top
mutants-lane: $(CASES_STAMP) $(SRAM_POWER_VIEW)
	signoff run signoff/$(LANE).toml --only mutants --out $(BUILD)/signoff-mutants/$(LANE)
mutants-top: $(CASES_STAMP) $(SRAM_POWER_VIEW)
	signoff run signoff/$(TOP).toml --only mutants --out $(BUILD)/signoff-mutants/$(TOP)

# Synthesis
SYNTH_LANE := $(BUILD)/synth/$(LANE)/$(LANE).v
SYNTH_TOP := $(BUILD)/synth/$(TOP)/$(TOP).v
# The lane that the top reads is release 1.2's, taken from that release's
# rebuild (the start, below), repaired after routing on the current
# constraints (the lane's post-route ECO, below)
LANE_FINAL := $(BUILD)/$(LANE)_eco
LANE_SLOW_LIB := $(LANE_FINAL)/$(LANE)_slow.lib
LANE_FINAL_LEF := $(LANE_FINAL)/$(LANE).lef
LANE_FINAL_VIEWS := $(LANE_FINAL_LEF) $(foreach corner,slow typical fast,$(LANE_FINAL)/$(LANE)_$(corner).lib)

synth: synth-lane synth-top
synth-lane: $(SYNTH_LANE)
synth-top: $(SYNTH_TOP)

# Synthesis reads the functional constraints at the period that the layout is
# built for (flow/grade.mk)
$(SYNTH_LANE) $(SYNTH_TOP): export PERIOD := $(FLOW_PERIOD)
$(SYNTH_LANE): $(call sources,$(LANE_RTL) constraints/$(LANE)_func.sdc tools/synth.tcl flow/grade.mk)
	$(call synthesize,$(LANE),$(dir $@),constraints/$(LANE)_func.sdc,,,$(LANE_RTL))

# The top's synthesis takes the lanes as black boxes without a timing view,
# as a clean build always did, so that its netlist never depends on whether
# a lane view happens to exist in the build folder
$(SYNTH_TOP): $(call sources,$(TOP_RTL) constraints/$(TOP)_func.sdc tools/synth.tcl flow/grade.mk)
	$(call synthesize,$(TOP),$(dir $@),constraints/$(TOP)_func.sdc,$(LANE),,$(TOP_RTL))

counts: $(SYNTH_LANE) $(SYNTH_TOP)
	@lane=$$(awk '$$3 == "cells" { print $$1; exit }' $(BUILD)/synth/$(LANE)/cells.rpt); \
	top=$$(awk '$$3 == "cells" { print $$1; exit }' $(BUILD)/synth/$(TOP)/cells.rpt); \
	echo "lane $$lane cells, top $$top cells (lanes as boxes), total $$((4 * lane + top - 4))"

# Equivalence of the synthesized lane
equiv-lane: $(SYNTH_LANE)
	$(call equivalence,$(LANE),$(SYNTH_LANE),$(BUILD)/synth/$(LANE)/stages,$(BUILD)/equiv/$(LANE)-synth,$(LANE_RTL))

# Layout, one session and checkpoint a stage. A stage script stands in
# flow/lane or flow/top, or in flow/common where both levels share it.
LANE_RESULTS := $(BUILD)/$(LANE)
TOP_RESULTS := $(BUILD)/$(TOP)
LANE_LEF := $(LANE_RESULTS)/$(LANE).lef
LANE_LAYOUT_ENV := DESIGN=$(LANE) RESULTS=$(LANE_RESULTS) REPORTS=$(LANE_RESULTS)/reports \
  NETLIST=$(SYNTH_LANE) SDC=constraints/$(LANE)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) PERIOD=$(FLOW_PERIOD)
TOP_LAYOUT_ENV := DESIGN=$(TOP) RESULTS=$(TOP_RESULTS) REPORTS=$(TOP_RESULTS)/reports \
  NETLIST=$(SYNTH_TOP) SDC=constraints/$(TOP)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) PERIOD=$(FLOW_PERIOD) \
  LANE_LEF=$(LANE_FINAL_LEF) LANE_LIB=$(LANE_SLOW_LIB) LANE_GDS=$(LANE_FINAL)/final.gds
LANE_FINAL_ENV := DESIGN=$(LANE) RESULTS=$(LANE_FINAL) REPORTS=$(LANE_FINAL)/reports \
  SDC=constraints/$(LANE)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) PERIOD=$(FLOW_PERIOD)

# $(call stage,DESIGN,CHECKPOINT,SCRIPT,PREREQUISITES,LEVEL,ENVIRONMENT)
define stage
$(BUILD)/$(1)/$(2).odb: $(call sources,$(3) $(4) flow/$(5)/settings.tcl flow/common/setup.tcl tools/layout_hooks.tcl flow/grade.mk)
	$$(call layout,$(3),$(1),$(BUILD)/$(1)/logs/$(2).log,$(6))
endef

$(eval $(call stage,$(LANE),1_floorplan,flow/lane/floorplan.tcl,$(SYNTH_LANE) constraints/$(LANE)_func.sdc,lane,$(LANE_LAYOUT_ENV)))
$(eval $(call stage,$(LANE),2_scan_swap,flow/common/scan_swap.tcl,$(LANE_RESULTS)/1_floorplan.odb,lane,$(LANE_LAYOUT_ENV)))
$(eval $(call stage,$(LANE),3_tapcell,flow/common/tapcell.tcl,$(LANE_RESULTS)/2_scan_swap.odb,lane,$(LANE_LAYOUT_ENV)))
$(eval $(call stage,$(LANE),4_pdn,flow/lane/pdn.tcl,$(LANE_RESULTS)/3_tapcell.odb,lane,$(LANE_LAYOUT_ENV)))
$(eval $(call stage,$(LANE),5_place,flow/lane/place.tcl,$(LANE_RESULTS)/4_pdn.odb flow/common/place.tcl flow/common/place_checks.tcl flow/common/scan_stitch.tcl,lane,$(LANE_LAYOUT_ENV)))

# Lane clock tree, routing and final views, repaired at the slow and fast corners
LANE_REPAIR_ENV := $(LANE_LAYOUT_ENV) CORNERS="slow fast"
$(eval $(call stage,$(LANE),6_cts,flow/lane/cts.tcl,$(LANE_RESULTS)/5_place.odb flow/common/scan_stitch.tcl,lane,$(LANE_REPAIR_ENV)))
$(eval $(call stage,$(LANE),7_groute,flow/lane/groute.tcl,$(LANE_RESULTS)/6_cts.odb,lane,$(LANE_REPAIR_ENV)))
$(eval $(call stage,$(LANE),8_droute,flow/lane/droute.tcl,$(LANE_RESULTS)/7_groute.odb flow/common/leakage.tcl,lane,$(LANE_REPAIR_ENV)))
$(eval $(call stage,$(LANE),9_eco,flow/common/eco.tcl,$(LANE_RESULTS)/8_droute.odb flow/common/report.tcl,lane,$(LANE_REPAIR_ENV)))
$(eval $(call stage,$(LANE),final,flow/lane/final.tcl,$(LANE_RESULTS)/9_eco.odb flow/common/gds_merge.py flow/common/report.tcl,lane,$(LANE_REPAIR_ENV)))

# Lane views for the top: from the placed lane while the top is planned, and
# from the final lane (VIEW_STAGE=final) for hand-off. Each corner's timing
# view is written in a session of its own.
# The top takes the final views as soon as the lane has a final database,
# so that a top target never writes them again from the placement.
VIEW_STAGE ?= $(if $(wildcard $(LANE_RESULTS)/final.odb),final,5_place)
$(LANE_LEF): $(call sources,flow/lane/abstract.tcl) $(LANE_RESULTS)/$(VIEW_STAGE).odb
	$(call layout,flow/lane/abstract.tcl,$(LANE),$(LANE_RESULTS)/logs/abstract.log,$(LANE_LAYOUT_ENV) VIEW_STAGE=$(VIEW_STAGE))

$(LANE_RESULTS)/$(LANE)_%.lib: $(call sources,flow/common/timing_view.tcl constraints/$(LANE)_func.sdc) $(LANE_RESULTS)/$(VIEW_STAGE).odb
	$(call layout,flow/common/timing_view.tcl,$(LANE),$(LANE_RESULTS)/logs/timing_view_$*.log,$(LANE_LAYOUT_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=$*)

LANE_VIEWS := $(LANE_LEF) $(foreach corner,slow typical fast,$(LANE_RESULTS)/$(LANE)_$(corner).lib)


# Release 1.2, the start of the top's functional ECO, rebuilt whole (lane
# and top) by that release's own Makefile and scripts, fetched through git
RELEASE_1P2 := cbee9196993c2fb032d33890485a15249d1886d5
START := $(BUILD)/start
START_SOURCE := $(START)/source
START_BUILD := $(abspath $(START))/build
START_TOP := $(START)/build/$(TOP)
START_LANE := $(START)/build/$(LANE)

$(START_SOURCE)/Makefile:
	@rm -rf $(START_SOURCE)
	@mkdir -p $(START_SOURCE)
	git archive $(RELEASE_1P2) | tar -x -C $(START_SOURCE)

$(START_TOP)/final.odb: $(START_SOURCE)/Makefile
	$(MAKE) -C $(START_SOURCE) BUILD=$(START_BUILD) THREADS=$(THREADS) top

start: $(START_TOP)/final.odb

# The lane's post-route ECO: release 1.2's routed lane before its fill, from
# the start, repaired on the current constraints by the flow's post-route
# repair, then filled and streamed with its views, in a folder of its own
LANE_ECO_ENV := $(LANE_FINAL_ENV) CORNERS="slow fast"
$(LANE_FINAL)/start.odb: $(START_TOP)/final.odb
	@mkdir -p $(dir $@)
	cp $(START_LANE)/9_eco.odb $@
$(eval $(call stage,$(LANE)_eco,9_eco,flow/common/eco.tcl,$(LANE_FINAL)/start.odb flow/common/report.tcl constraints/$(LANE)_func.sdc,lane,$(LANE_ECO_ENV) ECO_FROM=start))
$(eval $(call stage,$(LANE)_eco,final,flow/lane/final.tcl,$(LANE_FINAL)/9_eco.odb flow/common/gds_merge.py flow/common/report.tcl,lane,$(LANE_ECO_ENV)))

$(foreach file,final.gds final.def final.v final.spef,$(LANE_FINAL)/$(file)): $(LANE_FINAL)/final.odb ;

$(LANE_FINAL_LEF): $(call sources,flow/lane/abstract.tcl) $(LANE_FINAL)/final.odb
	$(call layout,flow/lane/abstract.tcl,$(LANE),$(LANE_FINAL)/logs/abstract.log,$(LANE_FINAL_ENV) VIEW_STAGE=final)

$(LANE_FINAL)/$(LANE)_%.lib: $(call sources,flow/common/timing_view.tcl constraints/$(LANE)_func.sdc) $(LANE_FINAL)/final.odb
	$(call layout,flow/common/timing_view.tcl,$(LANE),$(LANE_FINAL)/logs/timing_view_$*.log,$(LANE_FINAL_ENV) VIEW_STAGE=final CORNER=$*)

# Top functional ECO on the start's routed database: the changed cones of
# the new synthesis are copied in, placed beside their loads and routed,
# then the post-route repair and the final views follow as in the flow
TOP_REPAIR_ENV := $(TOP_LAYOUT_ENV) CORNERS="slow fast"
# The layout swaps flavours beyond those of synthesis, the SLVT flops among them
ECO_LIBERTY := $(LIB_SLOW) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(LANE_SLOW_LIB)
$(TOP_RESULTS)/8_droute.odb: $(call sources,flow/top/function_eco.tcl scripts/eco_patch.py flow/top/settings.tcl \
  flow/common/setup.tcl flow/common/report.tcl tools/layout_hooks.tcl flow/grade.mk) $(START_TOP)/final.odb $(SYNTH_TOP)
	$(call layout,flow/top/function_eco.tcl,$(TOP),$(TOP_RESULTS)/logs/function_eco.log,\
	  $(TOP_REPAIR_ENV) START_ODB=$(START_TOP)/final.odb NEW_NETLIST=$(SYNTH_TOP) LIBERTY="$(ECO_LIBERTY)")
	@grep "^function eco: [0-9]" $(TOP_RESULTS)/logs/function_eco.log

$(eval $(call stage,$(TOP),9_eco,flow/common/eco.tcl,$(TOP_RESULTS)/8_droute.odb flow/common/report.tcl,top,$(TOP_REPAIR_ENV)))
$(eval $(call stage,$(TOP),final,flow/top/final.tcl,$(TOP_RESULTS)/9_eco.odb $(LANE_FINAL)/final.gds flow/common/gds_merge.py flow/common/report.tcl,top,$(TOP_REPAIR_ENV)))

# The top built whole from the new RTL with the same flow, in a folder of
# its own: the fallback where the ECO cannot close
REBUILD := $(TOP)_rebuild
REBUILD_RESULTS := $(BUILD)/$(REBUILD)
REBUILD_ENV := DESIGN=$(TOP) RESULTS=$(REBUILD_RESULTS) REPORTS=$(REBUILD_RESULTS)/reports \
  NETLIST=$(SYNTH_TOP) SDC=constraints/$(TOP)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) PERIOD=$(FLOW_PERIOD) \
  LANE_LEF=$(LANE_FINAL_LEF) LANE_LIB=$(LANE_SLOW_LIB) LANE_GDS=$(LANE_FINAL)/final.gds
REBUILD_REPAIR_ENV := $(REBUILD_ENV) CORNERS="slow fast"
$(eval $(call stage,$(REBUILD),1_floorplan,flow/top/floorplan.tcl,$(SYNTH_TOP) $(LANE_FINAL_LEF) $(LANE_SLOW_LIB) constraints/$(TOP)_func.sdc,top,$(REBUILD_ENV)))
$(eval $(call stage,$(REBUILD),2_scan_swap,flow/common/scan_swap.tcl,$(REBUILD_RESULTS)/1_floorplan.odb,top,$(REBUILD_ENV)))
$(eval $(call stage,$(REBUILD),3_tapcell,flow/common/tapcell.tcl,$(REBUILD_RESULTS)/2_scan_swap.odb,top,$(REBUILD_ENV)))
$(eval $(call stage,$(REBUILD),4_pdn,flow/top/pdn.tcl,$(REBUILD_RESULTS)/3_tapcell.odb,top,$(REBUILD_ENV)))
$(eval $(call stage,$(REBUILD),5_place,flow/top/place.tcl,$(REBUILD_RESULTS)/4_pdn.odb flow/common/place.tcl flow/common/place_checks.tcl flow/common/scan_stitch.tcl,top,$(REBUILD_ENV)))
$(eval $(call stage,$(REBUILD),6_cts,flow/top/cts.tcl,$(REBUILD_RESULTS)/5_place.odb flow/common/report.tcl flow/common/scan_stitch.tcl,top,$(REBUILD_REPAIR_ENV)))
$(eval $(call stage,$(REBUILD),7_groute,flow/top/groute.tcl,$(REBUILD_RESULTS)/6_cts.odb,top,$(REBUILD_REPAIR_ENV)))
$(eval $(call stage,$(REBUILD),8_droute,flow/top/droute.tcl,$(REBUILD_RESULTS)/7_groute.odb flow/common/leakage.tcl,top,$(REBUILD_REPAIR_ENV)))
$(eval $(call stage,$(REBUILD),9_eco,flow/common/eco.tcl,$(REBUILD_RESULTS)/8_droute.odb flow/common/report.tcl,top,$(REBUILD_REPAIR_ENV)))
$(eval $(call stage,$(REBUILD),final,flow/top/final.tcl,$(REBUILD_RESULTS)/9_eco.odb $(LANE_FINAL)/final.gds flow/common/gds_merge.py flow/common/report.tcl,top,$(REBUILD_REPAIR_ENV)))
top-rebuild: lane
	$(MAKE) $(REBUILD_RESULTS)/final.odb

# Top hand-off views from the final database: the abstract, and one timing
# view a corner, each written in a session of its own from the constraints
# without their driving cells
TOP_LEF := $(TOP_RESULTS)/$(TOP).lef
$(TOP_LEF): $(call sources,flow/top/abstract.tcl) $(TOP_RESULTS)/final.odb
	$(call layout,flow/top/abstract.tcl,$(TOP),$(TOP_RESULTS)/logs/abstract.log,$(TOP_LAYOUT_ENV))

$(TOP_RESULTS)/$(TOP)_%.lib: $(call sources,flow/common/timing_view.tcl constraints/$(TOP)_func.sdc) $(TOP_RESULTS)/final.odb $(LANE_FINAL_VIEWS)
	$(call layout,flow/common/timing_view.tcl,$(TOP),$(TOP_RESULTS)/logs/timing_view_$*.log,$(TOP_LAYOUT_ENV) VIEW_STAGE=final CORNER=$*)

TOP_VIEWS := $(TOP_LEF) $(foreach corner,slow typical fast,$(TOP_RESULTS)/$(TOP)_$(corner).lib)
top-views: $(TOP_VIEWS)

floorplan-lane: $(LANE_RESULTS)/1_floorplan.odb
place-lane: $(LANE_RESULTS)/5_place.odb
abstract-lane: $(LANE_LEF)
lane-views: $(LANE_VIEWS)
eco-lane: $(LANE_RESULTS)/9_eco.odb
# This checkout's own lane to GDS, from the same sources as release 1.2's
lane-flow: $(LANE_RESULTS)/final.odb
	$(MAKE) lane-views VIEW_STAGE=final
# The lane of the release: release 1.2's, built with the start, after its
# post-route ECO
lane: $(LANE_FINAL_VIEWS)
eco-lane-release: $(LANE_FINAL)/9_eco.odb
function-eco: $(TOP_RESULTS)/8_droute.odb
eco-top: $(TOP_RESULTS)/9_eco.odb
top: $(TOP_RESULTS)/final.odb

# Hand-off views of both levels from their final databases: GDS, abstract,
# Liberty for each corner, netlist, parasitics for each corner and the
# constraints of each mode, written out as plain numbers. The kit's
# extraction rules have one corner, so the three SPEF files are equal.
HANDOFF := $(BUILD)/handoff

# $(call handoff_sdc,LEVEL,MODE,ENVIRONMENT,GRADE,PERIOD,RESULTS): the 1.0 GHz grade's
# constraints as LEVEL_MODE.sdc, the others' as LEVEL_MODE_GRADE.sdc
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)$(if $(filter 1p0ghz,$(4)),,_$(4)).sdc: $(call sources,flow/common/handoff_sdc.tcl constraints/$(1)_$(2).sdc) $(6)/final.odb
	@mkdir -p $$(dir $$@)
	$$(call layout,flow/common/handoff_sdc.tcl,$(1),$(6)/logs/handoff_$(2)_$(4).log,$(3) PERIOD=$(5) MODE_SDC=constraints/$(1)_$(2).sdc SDC_OUT=$$@)
HANDOFF_SDC += $(HANDOFF)/$(1)/$(1)_$(2)$(if $(filter 1p0ghz,$(4)),,_$(4)).sdc
endef
HANDOFF_SDC :=
$(foreach grade,$(GRADES),$(foreach mode,func shift,\
  $(eval $(call handoff_sdc,$(LANE),$(mode),$(LANE_FINAL_ENV),$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade))),$(LANE_FINAL)))\
  $(eval $(call handoff_sdc,$(TOP),$(mode),$(TOP_LAYOUT_ENV),$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade))),$(TOP_RESULTS)))))

handoff: $(LANE_FINAL_VIEWS) $(TOP_VIEWS) $(HANDOFF_SDC)
	@for entry in $(LANE):$(LANE_FINAL) $(TOP):$(TOP_RESULTS); do \
	  level=$${entry%%:*}; results=$${entry#*:}; \
	  out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  cp $$results/final.gds $$out/$$level.gds; \
	  cp $$results/$$level.lef $$results/final.v $$out/; \
	  mv $$out/final.v $$out/$$level.v; \
	  for corner in slow typical fast; do \
	    cp $$results/$${level}_$$corner.lib $$out/; \
	    cp $$results/final.spef $$out/$${level}_$$corner.spef; \
	  done; \
	  echo "hand-off views of $$level in $$out:"; ls $$out | sed 's/^/  /'; \
	done

# Clock report and picture of a checkpoint
$(TOP_RESULTS)/reports/clock.rpt: $(call sources,flow/common/clock_report.tcl) $(TOP_RESULTS)/final.odb
	$(call layout,flow/common/clock_report.tcl,$(TOP),$(TOP_RESULTS)/logs/clock_report.log,$(TOP_REPAIR_ENV) CLOCK_STAGE=final)

$(LANE_FINAL)/reports/clock.rpt: $(call sources,flow/common/clock_report.tcl) $(LANE_FINAL)/final.odb
	$(call layout,flow/common/clock_report.tcl,$(LANE),$(LANE_FINAL)/logs/clock_report.log,$(LANE_FINAL_ENV) CORNERS="slow fast" CLOCK_STAGE=final)

clock-report: $(LANE_FINAL)/reports/clock.rpt $(TOP_RESULTS)/reports/clock.rpt

# $(call picture,DEF,IMAGE,LOG,ENVIRONMENT)
define picture
	@echo "picture: $(2), log in $(3)"
	@$(4) DEF=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit \
	  flow/common/picture.tcl > $(3) 2>&1 || { tail -20 $(3); false; }
endef

$(LANE_FINAL)/final.png: $(LANE_FINAL)/final.def $(call sources,flow/common/picture.tcl)
	$(call picture,$<,$@,$(LANE_FINAL)/logs/picture.log,$(LANE_FINAL_ENV))

$(TOP_RESULTS)/final.png: $(TOP_RESULTS)/final.def $(call sources,flow/common/picture.tcl)
	$(call picture,$<,$@,$(TOP_RESULTS)/logs/picture.log,$(TOP_LAYOUT_ENV))

pictures: $(LANE_FINAL)/final.png $(TOP_RESULTS)/final.png

# IR drop maps of both rails at both levels and grades, from the pin
# voltages of the last whole sign-off runs (TT, 0.70 V); the 1.1 GHz grade's
# maps end in _1p1ghz
ir-maps:
	@mkdir -p $(BUILD)/pictures
	@for grade in $(GRADES); do name=$${grade%%:*}; suffix=$$([ $$name = 1p0ghz ] || echo _$$name); \
	  for rail in VDD:POWER VSS:GROUND; do rail_name=$${rail%%:*}; kind=$${rail##*:}; lower=$$(echo $$rail_name | tr A-Z a-z); \
	    scripts/ir_map.py $(BUILD)/signoff/$(LANE)$$suffix/ir/$$rail_name.voltage.csv 0.70 $$kind $(BUILD)/pictures/ir_lane_$$lower$$suffix.png 1.0 || exit 1; \
	    scripts/ir_map.py $(BUILD)/signoff/$(TOP)$$suffix/ir/$$rail_name.voltage.csv 0.70 $$kind $(BUILD)/pictures/ir_top_$$lower$$suffix.png 1.0 || exit 1; \
	  done; \
	done

# Timing at the SRAM inputs of both final layouts in the functional mode,
# with release 1.2's constraints (before) and with the current ones (after),
# whose SRAM checks are derated: setup at SS and hold at FF at each grade,
# one corner a session, into build/sram_checks
SRAM_CHECKS := $(BUILD)/sram_checks
sram-checks: $(TOP_RESULTS)/final.odb $(LANE_FINAL_VIEWS) $(call sources,scripts/sram_checks.tcl)
	@mkdir -p $(SRAM_CHECKS)
	@for grade in $(GRADES); do name=$${grade%%:*}; period=$${grade##*:}; \
	  for level in lane:$(LANE):$(LANE_FINAL) top:$(TOP):$(TOP_RESULTS); do \
	    kind=$${level%%:*}; rest=$${level#*:}; design=$${rest%%:*}; results=$${rest#*:}; \
	    for set in before:$(START_SOURCE)/constraints after:constraints; do \
	      when=$${set%%:*}; sdc=$${set#*:}/$${design}_func.sdc; \
	      for corner in slow fast; do out=$(SRAM_CHECKS)/$${name}_$${kind}_$${when}_$$corner.rpt; \
	        LEVEL=$$kind CORNER=$$corner NETLIST=$$results/final.v SPEF=$$results/final.spef SDC=$$sdc \
	        PERIOD=$$period LANE_LIB=$(LANE_FINAL)/$(LANE)_$$corner.lib OUT=$$out PLATFORM_DIR=$(PLATFORM_DIR) \
	          sta -threads $(THREADS) -no_splash -exit scripts/sram_checks.tcl > $$out.log 2>&1 \
	          || { tail -20 $$out.log; exit 1; }; \
	        echo "$$name $$when: $$(head -1 $$out)"; \
	        grep -E "library (setup|hold) time" $$out; \
	      done; \
	    done; \
	  done; \
	done

# Flat timing of the top with the lanes' netlists, one corner and mode a
# session, at each grade (flow/grade.mk) in a folder of its own
flat-timing: $(TOP_RESULTS)/final.odb $(LANE_FINAL)/final.odb $(call sources,scripts/flat_timing.tcl)
	@for grade in $(GRADES); do name=$${grade%%:*}; period=$${grade##*:}; out=$(BUILD)/flat_timing/$$name; \
	  mkdir -p $$out; \
	  for corner in slow fast; do for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode PERIOD=$$period FLAT_OUT=$$out PLATFORM_DIR=$(PLATFORM_DIR) \
	    LANE_NETLIST=$(LANE_FINAL)/final.v LANE_SPEF=$(LANE_FINAL)/final.spef \
	      sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $$out/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $$out/$${mode}_$$corner.log; exit 1; }; \
	    echo "$$name: $$(grep "^flat timing: $$mode" $$out/$${mode}_$$corner.log | tail -1)"; \
	  done; done; \
	done

# Equivalence of the placed lane, scan stitched
$(LANE_RESULTS)/5_place.v: $(LANE_RESULTS)/5_place.odb $(call sources,scripts/write_netlist.tcl)
	$(call layout_netlist,$<,$@,$(LANE_RESULTS)/logs/5_place_netlist.log)

equiv-lane-place: $(LANE_RESULTS)/5_place.v
	$(call equivalence,$(LANE),$<,$(BUILD)/synth/$(LANE)/stages,$(BUILD)/equiv/$(LANE)-place,$(LANE_RTL))

# Early sign-off: constraints and taps on the placed lane, constraints on the
# synthesized top
early-lane: $(LANE_RESULTS)/5_place.odb $(SRAM_POWER_VIEW)
	signoff run signoff/$(LANE).toml --early $(LANE_RESULTS)/5_place.def

early-top: $(SYNTH_TOP) $(SRAM_POWER_VIEW)
	signoff run signoff/$(TOP).toml --early $(SYNTH_TOP)

# Floorplan and scan targets of the placed lane
check-floorplan: $(LANE_RESULTS)/5_place.odb $(LANE_LEF)
	tclsh scripts/check_floorplan.tcl $(LANE_RESULTS)

# Floorplan and scan targets of release 1.2's placed lane and top, whose
# floorplan and chains the ECOs keep
check-floorplan-top: $(START_TOP)/final.odb
	tclsh scripts/check_floorplan.tcl $(START_LANE)
	LANE_LEF=$(START_LANE)/$(LANE).lef tclsh scripts/check_floorplan.tcl $(START_TOP)

# One bench run in the four-state simulator
TEST ?= workload
sim: $(CASES_STAMP)
	@mkdir -p $(BUILD)/sim
	@python3 -c 'import json; d = json.load(open("designs/$(TOP).json")); print("\n".join(["sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"] + d["files"] + d["bench"]["files"]))' > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,runoff_tb,+test=$(TEST) +period_ns=1.0,$(BUILD)/sim/$(TEST).log)

# The whole sign-off: both levels to GDS, the command at each level and
# grade, then the project's own checks on the final netlists. The lane runs
# first at each grade, since the top's levels check reads its report: the
# 1.0 GHz grade's configurations are signoff/LEVEL.toml, the others'
# signoff/LEVEL_GRADE.toml, each with its own output folder.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
grade_config = signoff/$(1)$(if $(filter 1p0ghz,$(2)),,_$(2))
signoff_run = "signoff run $(call grade_config,$(1),$(firstword $(subst :, ,$(2)))).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/$(call grade_config,$(1),$(firstword $(subst :, ,$(2))))"

# The start's own sign-off timing and wiring at each grade, for the check
# that it equals release 1.2's: the start's top and lane with release 1.2's
# constraints
start_run = "signoff run $(call grade_config,$(TOP),$(firstword $(subst :, ,$(1)))).toml -D top_results=$(START_TOP) \
  -D lane_results=$(START_LANE) -D constraints=$(START_SOURCE)/constraints --only timing,placement,routing -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-start/$(firstword $(subst :, ,$(1)))"

# Sign-off steps in waves. The lane's runs, the start's and the
# gate-level simulations go first, then each grade's top run, which reads
# the lane's report, beside that grade's power ratios, one grade a wave.
# The steps of a wave run side by side. The two top runs side by side with
# the power ratios took the machine's 47 GB, and one top run was killed
# for memory in the release run of commit 2378b02.
power_ratios = "PERIOD=$(lastword $(subst :, ,$(1))) POWER_DIR=$(BUILD)/power/$(firstword $(subst :, ,$(1))) LANE_NETLIST=$(LANE_FINAL)/final.v LANE_SPEF=$(LANE_FINAL)/final.spef scripts/power_ratios.sh"
SIGNOFF_WAVE_1 := \
  $(foreach grade,$(GRADES),$(call signoff_run,$(LANE),$(grade)) $(call start_run,$(grade))) \
  "scripts/scan_shift.py --top $(LANE) $(LANE_FINAL)/final.v" \
  "scripts/scan_shift.py --top $(TOP) $(TOP_RESULTS)/final.v $(LANE_FINAL)/final.v" \
  "scripts/shares.py $(LANE_FINAL)/final.v" \
  "scripts/shares.py $(TOP_RESULTS)/final.v" \
  "python3 model/wordlength.py" \
  "LANE_NETLIST=$(LANE_FINAL)/final.v TOP_NETLIST=$(TOP_RESULTS)/final.v scripts/reset_xcheck.sh" \
  "LANE_NETLIST=$(LANE_FINAL)/final.v TOP_NETLIST=$(TOP_RESULTS)/final.v scripts/mbist_gates.sh \
    && EXPECT_FAIL=1 SRAM_MODEL=sim/fakeram_256x64_stuck.sv LANE_NETLIST=$(LANE_FINAL)/final.v TOP_NETLIST=$(TOP_RESULTS)/final.v scripts/mbist_gates.sh"
SIGNOFF_WAVE_2 := $(call signoff_run,$(TOP),$(word 1,$(GRADES))) $(call power_ratios,$(word 1,$(GRADES)))
SIGNOFF_WAVE_3 := $(call signoff_run,$(TOP),$(word 2,$(GRADES))) $(call power_ratios,$(word 2,$(GRADES)))
SIGNOFF_WAVE_4 := \
  "scripts/start_check.py $(RELEASE_1P2) $(foreach grade,$(GRADES),$(firstword $(subst :, ,$(grade))):$(BUILD)/signoff-start/$(firstword $(subst :, ,$(grade)))/report.json)"

# Run every step even when one fails, each with its own log, and fail at
# the end with the list
STEP_LOGS := $(BUILD)/signoff-steps
signoff: lane top top-views handoff check-floorplan-top flat-timing clock-report pictures \
  $(CASES_STAMP) $(SRAM_POWER_VIEW)
	@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS); failed=""; number=0; \
	for wave in 1 2 3 4; do \
	  case $$wave in 1) steps=($(SIGNOFF_WAVE_1));; 2) steps=($(SIGNOFF_WAVE_2));; 3) steps=($(SIGNOFF_WAVE_3));; \
	    4) steps=($(SIGNOFF_WAVE_4));; esac; \
	  pids=(); logs=(); \
	  for step in "$${steps[@]}"; do \
	    number=$$((number + 1)); log=$(STEP_LOGS)/$$number.log; \
	    echo "== wave $$wave, step $$number (log $$log): $$step"; \
	    bash -o pipefail -c "$$step" > $$log 2>&1 & pids+=($$!); logs+=("$$step"); \
	  done; \
	  for index in "$${!pids[@]}"; do \
	    if wait $${pids[$$index]}; then echo "passed: $${logs[$$index]}"; \
	    else echo "FAILED: $${logs[$$index]}"; failed="$$failed\n  $${logs[$$index]}"; fi; \
	  done; \
	done; \
	tail -n 3 $(STEP_LOGS)/*.log; \
	if [ -n "$$failed" ]; then echo -e "signoff steps that failed:$$failed"; exit 1; fi; \
	echo "signoff steps: all passed"

# Continuous integration
ci: signoff-fn mutants place-lane equiv-lane-place early-lane early-top check-floorplan

clean:
	rm -rf $(BUILD)/synth $(BUILD)/$(LANE) $(BUILD)/$(TOP) $(BUILD)/equiv $(BUILD)/signoff-fn \
	  $(BUILD)/signoff-mutants $(BUILD)/cases $(BUILD)/sim
