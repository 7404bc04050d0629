SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE test model signoff ci-flow check-floorplan check-floorplan-top check-floorplan-bad check-place-bad

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys -q
BUILD := build

# SOURCES
# The file lists come from the design descriptions, or from rtl/ until those exist
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL_DEFAULT := $(wildcard rtl/fpr_slice*.sv rtl/fpr_park*.sv rtl/fpr_sram_2p128x64.sv \
  rtl/fpr_sram_1p256x64.sv rtl/fpr_clock_gate.sv)
RTL_fpr_slice := $(if $(wildcard designs/fpr_slice.json),$(call json_files,designs/fpr_slice.json),$(SLICE_RTL_DEFAULT))
RTL_fpr_top := $(if $(wildcard design.json),$(call json_files,design.json),$(wildcard rtl/*.sv))
SDC_fpr_slice := constraints/fpr_slice.func.sdc constraints/fpr_environment.tcl
SDC_fpr_top := constraints/fpr_top.func.sdc constraints/fpr_environment.tcl
VIEWS_fpr_top := $(BUILD)/fpr_slice/views/fpr_slice.lef \
  $(foreach corner,SS TT FF,$(BUILD)/fpr_slice/views/fpr_slice_$(corner).lib) \
  $(BUILD)/fpr_slice/views/fpr_slice_SS.insertion
VIEW_STAGE ?= 6_final
GDS_fpr_top := $(BUILD)/fpr_slice/6_final.gds

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)

# STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so
# a stage reruns on a change of content and never on a new date alone.
define stamp
@mkdir -p $(dir $(1)) && hash=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64) && \
  if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(1); fi
endef

# $(call run_stage,BLOCK,STAGE,COMMAND): log, run time and failure of one tool run
define run_stage
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "[$(1)] $(2)"
@start=$$(date +%s); \
  $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/stage_times.txt
endef

# BLOCK RULES
# $(1) block, $(2) short name used in targets
define block_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,flow/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $$(RTL_$(1)),$$(RTL_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_stage,$(1),1_synth,BLOCK=$(1) RTL_FILES="$$(RTL_$(1))" $$(YOSYS) -l $(BUILD)/$(1)/logs/1_synth.yosys.log -c flow/synth.tcl)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v $$(VIEWS_$(1)) FORCE
	$$(call stamp,$$@,flow/stages/floorplan.tcl $$(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(SDC_$(1)) $(BUILD)/$(1)/1_synth.v $$(VIEWS_$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run_stage,$(1),2_floorplan,BLOCK=$(1) SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/floorplan.tcl)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$@,flow/stages/place.tcl $$(FLOW_LIBRARY) flow/$(1)/setup.tcl $$(SDC_$(1)) $(BUILD)/$(1)/2_floorplan.odb)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run_stage,$(1),3_place,BLOCK=$(1) SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/place.tcl)

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$$@,flow/stages/cts.tcl $$(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(SDC_$(1)) $(BUILD)/$(1)/3_place.odb)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run_stage,$(1),4_cts,BLOCK=$(1) SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/cts.tcl)

# The route stage runs the ECO in its own session (flow/stages/eco.tcl) and writes both the routed
# database and the ECO's
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$$@,flow/stages/route.tcl flow/stages/extract.tcl flow/stages/eco.tcl flow/stages/eco_route.tcl $$(FLOW_LIBRARY) flow/$(1)/setup.tcl $$(SDC_$(1)) $(BUILD)/$(1)/4_cts.odb)
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/route.stamp
	$$(call run_stage,$(1),5_route,BLOCK=$(1) SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/route.tcl)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_eco.odb ;

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/5_eco.odb FORCE
	$$(call stamp,$$@,flow/stages/final.tcl flow/stages/gds.py $$(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $$(SDC_$(1)) $(BUILD)/$(1)/5_eco.odb)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/final.stamp
	$$(call run_stage,$(1),6_final,BLOCK=$(1) SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/final.tcl)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $$(GDS_$(1))
	$$(call run_stage,$(1),6_gds,BLOCK=$(1) $$$$PYTHON_EXE flow/stages/gds.py $(BUILD)/$(1) $$(GDS_$(1)))

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$$(VIEW_STAGE).odb FORCE
	$$(call stamp,$$@,flow/stages/views.tcl $$(FLOW_LIBRARY) flow/$(1)/setup.tcl $$(SDC_$(1)) $(BUILD)/$(1)/$$(VIEW_STAGE).odb,$$(VIEW_STAGE))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.stamp
	$$(call run_stage,$(1),views_lef,BLOCK=$(1) STAGE=$$(VIEW_STAGE) $$(OPENROAD) flow/stages/views.tcl)
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	$$(call run_stage,$(1),views_$$*,BLOCK=$(1) STAGE=$$(VIEW_STAGE) CORNER=$$* SDC_FILES="$$(word 1,$$(SDC_$(1)))" $$(OPENROAD) flow/stages/views.tcl)
$(BUILD)/$(1)/views/$(1)_%.insertion: $(BUILD)/$(1)/views/$(1)_%.lib ;

$(2)-synth: $(BUILD)/$(1)/1_synth.v
$(2)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(2)-place: $(BUILD)/$(1)/3_place.odb
$(2)-cts: $(BUILD)/$(1)/4_cts.odb
$(2)-route: $(BUILD)/$(1)/5_route.odb
$(2)-eco: $(BUILD)/$(1)/5_eco.odb
$(2)-final: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
$(2)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
$(2)-signoff: $(2)-final
	signoff run signoff/$(1).toml
.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-final $(2)-views $(2)-signoff
endef

$(eval $(call block_rules,fpr_slice,slice))
$(eval $(call block_rules,fpr_top,top))

# The hand-off and the top take the slice's views from its routed database. Every check runs, and
# the target fails at the end if any failed. The slice's sign-off runs beside the top's build, and
# the own checks beside the top's sign-off; each writes its own folder, and the own checks replace
# the pending list in one step (os.replace), so neither reads the other's half-written file. Their
# logs are printed when they end.
SIGNOFF_RUN ?= signoff run
SIGNOFF_JOBS_SLICE ?= 6
SIGNOFF_JOBS_TOP ?= 8
signoff:
	@mkdir -p $(BUILD)/logs; failed=""; \
	$(MAKE) slice-final || exit 1; \
	echo "signoff: fpr_slice sign-off started beside the top's build, log $(BUILD)/logs/signoff_fpr_slice.log"; \
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS_SLICE) signoff/fpr_slice.toml > $(BUILD)/logs/signoff_fpr_slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-final; top=$$?; \
	wait $$slice || failed="$$failed signoff-fpr_slice"; \
	cat $(BUILD)/logs/signoff_fpr_slice.log; \
	if [ $$top -ne 0 ]; then echo "signoff: failed: top-final$$failed"; exit 1; fi; \
	echo "signoff: own checks started beside the top's sign-off, log $(BUILD)/logs/own_checks.log"; \
	$(MAKE) -k own-checks > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS_TOP) signoff/fpr_top.toml || failed="$$failed signoff-fpr_top"; \
	wait $$own || failed="$$failed own-checks"; \
	cat $(BUILD)/logs/own_checks.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The project's own checks on the final databases, each filing its miss in signoff/pending
OWN_CHECKS := scan-shift scan-shift-top slvt-share xcheck flat-timing clock-levels utilization power-ratio \
  latency-netlist bump-sources-check floorplan-top
own-checks: $(OWN_CHECKS)
.PHONY: own-checks floorplan-top flat-timing clock-levels utilization power-ratio shift-power shift-power-selftest
flat-timing:
	scripts/flat_timing --pending signoff/pending
clock-levels:
	scripts/clock_levels --pending signoff/pending
utilization:
	scripts/utilization --pending signoff/pending
power-ratio:
	scripts/power_ratio --pending signoff/pending fpr_slice fpr_top
# The top's IR feed points in signoff/fpr_top.toml against its floorplan's die and M9 straps
.PHONY: bump-sources-check
bump-sources-check:
	scripts/bump_sources --check --pending signoff/pending $(BUILD)/fpr_top/2_floorplan.odb

# Scan-shift power of the final top, a measurement with no limit of its own, which the hand-off's power view takes
shift-power:
	scripts/shift_power
shift-power-selftest:
	scripts/shift_power --selftest

# Hold cells by class at each level's tree stage, a measurement with no limit of its own. Its self-test
# must fail on a database that has no hold cell (the slice's placement).
.PHONY: hold-cells hold-cells-selftest
hold-cells:
	@for level in fpr_slice fpr_top; do \
	  HOLD_DB=$(BUILD)/$$level/4_cts.odb HOLD_OUT=$(BUILD)/$$level/reports/hold_cells.txt HOLD_LABEL="$$level tree stage" \
	    $(OPENROAD) scripts/hold_cells.tcl > $(BUILD)/$$level/logs/hold_cells.log 2>&1 || \
	    { tail -5 $(BUILD)/$$level/logs/hold_cells.log; exit 1; }; \
	  cat $(BUILD)/$$level/reports/hold_cells.txt; \
	done
hold-cells-selftest:
	@if HOLD_DB=$(BUILD)/fpr_slice/3_place.odb HOLD_OUT=$(BUILD)/fpr_slice/reports/hold_cells_selftest.txt \
	  $(OPENROAD) scripts/hold_cells.tcl > $(BUILD)/fpr_slice/logs/hold_cells_selftest.log 2>&1; then \
	  echo "hold-cells self-test: a placement without hold cells was counted"; exit 1; fi; \
	  grep -q "no hold cell found" $(BUILD)/fpr_slice/logs/hold_cells_selftest.log && echo "hold-cells self-test: failed on a placement without hold cells, as it should"

# PICTURES
# The titles name the runs that built the databases, e.g. make pictures SLICE_RUN="run 5" TOP_RUN="run 7". A
# congestion picture needs the report that global routing writes only while overflow is left.
PYTHON_EXE ?= python3
PICTURE = $(PYTHON_EXE) scripts/picture.py
.PHONY: pictures congestion-picture
pictures:
	@test -n "$(SLICE_RUN)" -a -n "$(TOP_RUN)" || { echo "pictures: name the runs with SLICE_RUN and TOP_RUN"; exit 1; }
	$(PICTURE) layout $(BUILD)/fpr_slice/6_final.def --power M5 M6 M7 \
	  --title "fpr_slice, $(SLICE_RUN), routed (6_final)" --png $(BUILD)/pictures/fpr_slice_final.png
	$(PICTURE) layout $(BUILD)/fpr_top/6_final.def --lef $(BUILD)/fpr_slice/views/fpr_slice.lef --power M8 M9 \
	  --signal M2 M3 M4 M5 M6 M7 --title "fpr_top, $(TOP_RUN), routed (6_final)" --png $(BUILD)/pictures/fpr_top_final.png
congestion-picture:
	@test -n "$(LEVEL)" -a -n "$(RUN)" || { echo "congestion-picture: give LEVEL (fpr_slice or fpr_top) and RUN"; exit 1; }
	$(PICTURE) congestion $(BUILD)/$(LEVEL)/6_final.def $(if $(filter fpr_top,$(LEVEL)),--lef $(BUILD)/fpr_slice/views/fpr_slice.lef) \
	  --report $(or $(REPORT),$(BUILD)/$(LEVEL)/reports/5_route_congestion.rpt) \
	  --title "$(LEVEL), $(RUN), global route (5_route)" --png $(BUILD)/pictures/$(LEVEL)_congestion.png

# The congestion map from the guides that global routing leaves in the database needs no overflow, e.g.
# make congestion-map LEVEL=fpr_top RUN="run 10" PNG=runs/fpr_top_run10_congestion.png
.PHONY: congestion-map congestion-map-bad
congestion-map:
	@test -n "$(LEVEL)" -a -n "$(RUN)" || { echo "congestion-map: give LEVEL (fpr_slice or fpr_top) and RUN"; exit 1; }
	$(PYTHON_EXE) scripts/congestion_map $(or $(DATABASE),$(BUILD)/$(LEVEL)/5_grt.odb) --run "$(RUN)" \
	  --png $(or $(PNG),$(BUILD)/pictures/$(LEVEL)_congestion_map.png)

# A database from before global routing holds no guides and must be refused
congestion-map-bad:
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/congestion_map $(BUILD)/fpr_slice/4_cts.odb --run "clock tree" \
	  --png $(BUILD)/pictures/no_guides.png > $(BUILD)/pictures/no_guides.out 2>&1; test $$? -eq 1
	grep "holds no global-route guides" $(BUILD)/pictures/no_guides.out
	test ! -e $(BUILD)/pictures/no_guides.png

# CI
# $(call check_place,SDC,LOG): the timer's warnings of constraints that match nothing count as errors
check_place = (BLOCK=fpr_slice SDC_FILES=$(1) $(OPENROAD) flow/stages/check_place.tcl 2>&1 | tee $(2) | \
  grep -E "^(FAIL|check_place)") && ! grep -E "WARNING STA-[0-9]+\] .*not found" $(2)

ci-flow: slice-place
	! grep -E "WARNING STA-[0-9]+\] .*not found" $(BUILD)/fpr_slice/logs/2_floorplan.log $(BUILD)/fpr_slice/logs/3_place.log
	$(call check_place,$(word 1,$(SDC_fpr_slice)),$(BUILD)/fpr_slice/logs/check_place.log)
	$(MAKE) check-floorplan check-floorplan-bad check-place-bad

# Constraints that leave outputs free and name a missing port must fail
check-place-bad: $(BUILD)/fpr_slice/3_place.odb
	! { $(call check_place,tests/cases/check_place_bad.sdc,$(BUILD)/fpr_slice/logs/check_place_bad.log); }

check-floorplan: $(BUILD)/fpr_slice/3_place.odb
	BLOCK=fpr_slice SDC_FILES=$(word 1,$(SDC_fpr_slice)) SETTINGS=flow/fpr_slice/setup.tcl $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/fpr_top/3_place.odb
	BLOCK=fpr_top SDC_FILES=$(word 1,$(SDC_fpr_top)) SETTINGS=flow/fpr_top/setup.tcl $(OPENROAD) scripts/check_floorplan.tcl

# A settings file with a supply layer among the signal layers and a rotated table macro must fail,
# and file its misses in a pending list
check-floorplan-bad: $(BUILD)/fpr_slice/3_place.odb
	printf 'floorplan_bad             stale row\nother_row                keep\n' > $(BUILD)/fpr_slice/floorplan_bad.pending
	! BLOCK=fpr_slice SDC_FILES=$(word 1,$(SDC_fpr_slice)) SETTINGS=tests/cases/check_floorplan_bad_setup.tcl \
	  PENDING=$(BUILD)/fpr_slice/floorplan_bad.pending PENDING_KEY=floorplan_bad $(OPENROAD) scripts/check_floorplan.tcl
	grep -q '^other_row ' $(BUILD)/fpr_slice/floorplan_bad.pending
	grep -q '^floorplan_bad  *[0-9][0-9]* floorplan and scan rules missed' $(BUILD)/fpr_slice/floorplan_bad.pending
	! grep -q 'stale row' $(BUILD)/fpr_slice/floorplan_bad.pending

# The top's pin sides, slice orientations and chains on its placed database, among the own checks
floorplan-top:
	BLOCK=fpr_top SDC_FILES=$(word 1,$(SDC_fpr_top)) SETTINGS=flow/fpr_top/setup.tcl \
	  PENDING=signoff/pending PENDING_KEY=floorplan_top $(OPENROAD) scripts/check_floorplan.tcl

model:
	$(MAKE) -C model

test:
	.ci/test

# PROJECT CHECKS
# Scan shift through every chain, the SLVT share and the four-state run, each with the bad input that it must reject
.PHONY: scan-shift scan-shift-top scan-shift-selftest slvt-share slvt-share-selftest xcheck xcheck-selftest
scan-shift:
	scripts/scan_shift fpr_slice
scan-shift-top:
	scripts/scan_shift fpr_top
scan-shift-selftest:
	scripts/scan_shift --selftest
slvt-share:
	scripts/slvt_share build/fpr_top/$(VIEW_STAGE).odb build/fpr_slice/$(VIEW_STAGE).odb
slvt-share-selftest:
	scripts/slvt_share --selftest
xcheck:
	scripts/xcheck
xcheck-selftest:
	scripts/xcheck-selftest
include mk/handoff.mk
include mk/latency.mk

# The worst table read-cycle path of the routed slice
read-cycle-path:
	openroad -no_init -no_splash -threads 2 -exit scripts/read_cycle_path.tcl
.PHONY: read-cycle-path
