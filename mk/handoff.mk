# HAND-OFF
# The views are written from the routed databases as they stand in build/. make handoff never
# rebuilds those, since the hand-off goes on from the best routed database: run make top-final
# and the sign-off run first. HANDOFF_RUN names the runs that built them, for example
# make handoff HANDOFF_RUN="top run 7, slice run 5".
.PHONY: handoff handoff-check handoff-check-selftest

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RUN ?=
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_MACROS := fakeram7_256x32 fakeregfile_128x64 fakeram_256x64
HANDOFF_SOURCES := $(addprefix $(BUILD)/fpr_top/6_final.,odb v spef gds) \
  $(addprefix $(BUILD)/fpr_slice/6_final.,v spef) $(BUILD)/fpr_slice/views/fpr_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/fpr_slice/views/fpr_slice_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/fpr_top.gds $(HANDOFF)/fpr_top.lef $(HANDOFF)/fpr_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fpr_top_$(corner).lib $(HANDOFF)/fpr_top_$(corner).insertion.csv \
    $(HANDOFF)/fpr_top_$(corner).spef $(HANDOFF)/fpr_slice_$(corner).spef) \
  $(HANDOFF)/fpr_top.v $(HANDOFF)/fpr_slice.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fpr_top.$(mode).sdc) \
  $(HANDOFF)/fpr_top.floorplan.def $(HANDOFF)/fpr_top.pins.csv $(HANDOFF)/fpr_top.power.csv $(HANDOFF)/fpr_top.bumps.csv

# $(call handoff_step,NAME,COMMAND): log, run time and failure of one step
define handoff_step
@mkdir -p $(HANDOFF_WORK)/logs
@echo "[handoff] $(1)"
@start=$$(date +%s); \
  $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt
endef

handoff_copy = @mkdir -p $(@D) && cp $(1) $@.tmp && mv $@.tmp $@

handoff: $(HANDOFF)/manifest.txt

# The models' timing and power parts are kept, so that a change to one does not rerun the other
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/fpr_top_$(corner).timing.lib \
  $(HANDOFF_WORK)/fpr_top_$(corner).power.json) $(HANDOFF_WORK)/fpr_top.physical.v $(HANDOFF_WORK)/fpr_slice.physical.v

# SOURCES
# The stamp changes with the size or date of any routed source and with the run's name, so every
# view follows a new database without make reaching into the flow's own rules
$(HANDOFF_WORK)/sources.stamp: FORCE
	@[ -n "$(strip $(HANDOFF_RUN))" ] || { echo "handoff: name the runs, for example HANDOFF_RUN=\"top run 7, slice run 5\""; exit 1; }
	@missing=$$(for file in $(HANDOFF_SOURCES); do [ -s $$file ] || echo $$file; done); \
	  [ -z "$$missing" ] || { echo "handoff: missing" $$missing "(make top-final first)"; exit 1; }
	$(call stamp,$@,/dev/null,$(shell stat -c '%n %s %Y' $(HANDOFF_SOURCES) 2>/dev/null) $(HANDOFF_RUN))

$(BUILD)/signoff/%/report.json:
	@echo "handoff: no sign-off report $@ (signoff run signoff/$*.toml, at least --only power,ir)"; exit 1

# LAYOUT AND NETLISTS
$(HANDOFF)/fpr_top.gds: $(HANDOFF_WORK)/sources.stamp
	$(call handoff_copy,$(BUILD)/fpr_top/6_final.gds)
$(HANDOFF)/fpr_slice.lef: $(HANDOFF_WORK)/sources.stamp
	$(call handoff_copy,$(BUILD)/fpr_slice/views/fpr_slice.lef)
$(HANDOFF)/fpr_top.v $(HANDOFF)/fpr_slice.v: $(HANDOFF)/%.v: $(HANDOFF_WORK)/sources.stamp
	$(call handoff_copy,$(BUILD)/$*/6_final.v)

# The kit's extraction rules hold one corner, so each corner's file is the same extraction
$(HANDOFF)/fpr_top_%.spef: $(HANDOFF_WORK)/sources.stamp
	$(call handoff_copy,$(BUILD)/fpr_top/6_final.spef)
$(HANDOFF)/fpr_slice_%.spef: $(HANDOFF_WORK)/sources.stamp
	$(call handoff_copy,$(BUILD)/fpr_slice/6_final.spef)

$(HANDOFF)/fpr_top.lef: $(HANDOFF_WORK)/sources.stamp flow/handoff/abstract.tcl $(FLOW_LIBRARY)
	$(call handoff_step,abstract,BLOCK=fpr_top HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF)/fpr_top.floorplan.def: $(HANDOFF_WORK)/sources.stamp flow/handoff/floorplan.tcl $(FLOW_LIBRARY)
	$(call handoff_step,floorplan,BLOCK=fpr_top HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/floorplan.tcl)
$(HANDOFF)/fpr_top.pins.csv: $(HANDOFF)/fpr_top.floorplan.def ;

# CONSTRAINTS
$(HANDOFF)/fpr_top.%.sdc: $(HANDOFF_WORK)/sources.stamp flow/handoff/sdc.tcl constraints/fpr_top.%.sdc \
  constraints/fpr_environment.tcl $(FLOW_LIBRARY)
	$(call handoff_step,sdc_$*,BLOCK=fpr_top MODE=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/sdc.tcl)

# TIMING AND POWER MODELS
# Timing comes from the routed top with the slices as their views, one corner a session. Power is
# taken flat, with each slice copy annotated, at the bench workload's activity.
$(HANDOFF_WORK)/fpr_top_%.timing.lib: $(HANDOFF_WORK)/sources.stamp flow/handoff/liberty.tcl $(FLOW_LIBRARY) \
  $(SDC_fpr_top)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_step,timing_$*,BLOCK=fpr_top CORNER=$* HANDOFF_DIR=$(HANDOFF_WORK) \
	  SDC_FILES=$(word 1,$(SDC_fpr_top)) $(OPENROAD) flow/handoff/liberty.tcl)
$(HANDOFF)/fpr_top_%.insertion.csv: $(HANDOFF_WORK)/fpr_top_%.timing.lib
	$(call handoff_copy,$(HANDOFF_WORK)/fpr_top_$*.insertion.csv)

$(HANDOFF_WORK)/activity/power_ratio.log: $(HANDOFF_WORK)/sources.stamp scripts/power_ratio scripts/power_ratio.tcl \
  scripts/power_ratio_tb.sv
	@mkdir -p $(@D)
	@echo "[handoff] activity"
	@start=$$(date +%s); scripts/power_ratio --out $(HANDOFF_WORK)/activity fpr_top > $@.tmp 2>&1; \
	  mv $@.tmp $@; echo "activity $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; tail -4 $@

$(HANDOFF_WORK)/activity/shift_power.log: $(HANDOFF_WORK)/sources.stamp scripts/shift_power scripts/shift_power_tb.sv \
  scripts/shift_power_result.py scripts/power_ratio.tcl scripts/power_ratio_window.py
	@mkdir -p $(@D)
	@echo "[handoff] shift activity"
	@start=$$(date +%s); scripts/shift_power --out $(HANDOFF_WORK)/shift > $@.tmp 2>&1; \
	  mv $@.tmp $@; echo "shift_power $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; tail -1 $@

$(HANDOFF_WORK)/%.physical.v: $(HANDOFF)/%.v
	sed -E '/^ [^ ]+ [^ ]+ +\(\);$$/d' $< > $@

$(HANDOFF_WORK)/fpr_top_%.power.json: $(HANDOFF_WORK)/activity/power_ratio.log flow/handoff/power.tcl \
  $(HANDOFF_WORK)/fpr_top.physical.v $(HANDOFF_WORK)/fpr_slice.physical.v $(HANDOFF)/fpr_top_%.spef \
  $(HANDOFF)/fpr_slice_%.spef
	$(call handoff_step,power_$*,CORNER=$* POWER_OUT=$@ POWER_MACROS="$(HANDOFF_MACROS)" \
	  POWER_NETLISTS="$(HANDOFF_WORK)/fpr_top.physical.v $(HANDOFF_WORK)/fpr_slice.physical.v" POWER_TOP=fpr_top \
	  POWER_TOP_SPEF=$(HANDOFF)/fpr_top_$*.spef POWER_BLOCK=fpr_slice POWER_BLOCK_SPEF=$(HANDOFF)/fpr_slice_$*.spef \
	  POWER_SDC=$(word 1,$(SDC_fpr_top)) POWER_SCOPE=power_ratio_tb/bench/dut \
	  POWER_SAIF=$(HANDOFF_WORK)/activity/fpr_top/full.saif sta -no_init -no_splash -threads 4 -exit flow/handoff/power.tcl)

$(HANDOFF)/fpr_top_%.lib: $(HANDOFF_WORK)/fpr_top_%.timing.lib $(HANDOFF_WORK)/fpr_top_%.power.json \
  $(HANDOFF)/fpr_top.lef flow/handoff/liberty_power.py
	python3 flow/handoff/liberty_power.py $(HANDOFF_WORK)/fpr_top_$*.timing.lib $(HANDOFF_WORK)/fpr_top_$*.power.json \
	  $@.tmp --cell fpr_top --clock clk_core --period-ps 1176 \
	  --area $$(awk '$$1 == "SIZE" {print $$2 * $$4; exit}' $(HANDOFF)/fpr_top.lef) \
	  --note "fpr_top at $*, $(HANDOFF_RUN). Timing by write_timing_model from the routed top with the slices as their views. Leakage, and internal and switching power at the bench workload's full load as clk_core internal energy, from a flat analysis with each slice annotated. Macro power rests on typical-only views and is an estimate."
	mv $@.tmp $@

# POWER VIEW
$(HANDOFF)/fpr_top.power.csv: $(HANDOFF_WORK)/sources.stamp $(BUILD)/signoff/fpr_top/report.json \
  $(BUILD)/signoff/fpr_slice/report.json $(HANDOFF_WORK)/activity/power_ratio.log \
  $(HANDOFF_WORK)/activity/shift_power.log signoff/fpr_top.toml flow/handoff/power_view.py
	python3 flow/handoff/power_view.py --top-report $(BUILD)/signoff/fpr_top/report.json \
	  --block-report $(BUILD)/signoff/fpr_slice/report.json --ratio-log $(HANDOFF_WORK)/activity/power_ratio.log \
	  --shift-log $(HANDOFF_WORK)/activity/shift_power.log \
	  --config signoff/fpr_top.toml --run "$(HANDOFF_RUN)" --power $@.tmp --bumps $(HANDOFF)/fpr_top.bumps.csv
	mv $@.tmp $@
$(HANDOFF)/fpr_top.bumps.csv: $(HANDOFF)/fpr_top.power.csv ;

# MANIFEST
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	@{ echo "fpr_top hand-off from $(HANDOFF_RUN), written by make handoff"; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.tmp
	@mv $@.tmp $@
	@echo "[handoff] $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $@"

# READ-BACK
handoff-check:
	scripts/handoff_check $(HANDOFF)

handoff-check-selftest:
	scripts/handoff_check --selftest
