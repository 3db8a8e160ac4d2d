# Physical flow of Gordes-HOS, synthesis to GDS, for the lane partition and the top

include tools/tools.mk
include checks/checks.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:
.SUFFIXES:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
export STAGE_HOOKS
BUILD := build
OPENROAD ?= openroad
KLAYOUT ?= klayout

LEVELS := hos_lane hos_top
STAGES := synth floorplan scan place cts route eco views

# Settings of a level, read from its Tcl file: $(call setting,LEVEL,NAME)
setting = $(shell printf 'source flow/platform.tcl\nsource flow/%s.cfg.tcl\nputs [set %s]\n' $(1) $(2) | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# Settings of a stage: every variable of the level's file that starts with the prefix
settings = $(shell printf 'source flow/platform.tcl\nsource flow/%s.cfg.tcl\nforeach v [lsort [info globals %s_*]] { puts "$$v=[set $$v]" }\n' $(1) $(2) | PLATFORM_DIR=$(PLATFORM_DIR) tclsh | sha256sum)

# A stamp holds the sum of the stage's inputs and settings. It is rewritten only when that sum changes, so a stage
# runs again for new content, never for a new date alone.
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1) | cut -c1-64; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one stage with its log and wall time
define run_stage
@mkdir -p $(OUT)/logs $(OUT)/reports
@echo "== $(LEVEL) $(1)"
@start=$$(date +%s); \
  $(2) > $(OUT)/logs/$(1).out 2>&1 || { tail -40 $(OUT)/logs/$(1).out; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(OUT)/logs/$(1).time
endef

FORCE:
.PHONY: FORCE all handoff $(LEVELS) $(foreach l,$(LEVELS),$(addprefix $(l)-,$(STAGES) picture clean)) tool-versions

all: hos_lane hos_top

tool-versions:
	@$(TOOL_VERSIONS)

# The rules of one level; $(1) is the level, $(2) its stages
define level_rules
$(1): $(1)-$(lastword $(2))
$(1)-synth: $(BUILD)/$(1)/synth/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-views: $(BUILD)/$(1)/8_views.done

$(1)-clean:
	rm -rf $(BUILD)/$(1)

$(1)-picture: OUT := $(BUILD)/$(1)
$(1)-picture:
	QT_QPA_PLATFORM=offscreen DEF=$$(firstword $$(wildcard $$(OUT)/final/$(1).def $$(OUT)/4_place.def $$(OUT)/2_floorplan.def)) \
	  OUT=$$(OUT) LEVEL=$(1) $(OPENROAD) -exit -no_splash -no_init flow/picture.tcl

$(BUILD)/$(1)/%: LEVEL := $(1)
$(BUILD)/$(1)/%: OUT := $(BUILD)/$(1)
$(BUILD)/$(1)/%: SDC_FUNC ?= constraints/$(1).func.sdc
$(BUILD)/$(1)/%: SDC_FILES ?= $$(wildcard constraints/$(1).*.sdc constraints/port_*.sdc)
$(BUILD)/$(1)/%: STAGE_ENV = LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$$(SDC_FUNC)

$(BUILD)/$(1)/synth/1_synth.sum: FORCE
	$$(call stamp,$$(call setting,$(1),rtl_files) $$(SDC_FILES) tools/synth.tcl tools/tools.mk flow/platform.tcl \
	  $$(call setting,$(1),synth_inputs),$$(call settings,$(1),synth) $$(call setting,$(1),rtl_files) $$(PLATFORM_DIR))
$(BUILD)/$(1)/synth/1_synth.v: $(BUILD)/$(1)/synth/1_synth.sum
	$$(call run_stage,1_synth,$$(STAGE_ENV) $$(SYNTH_RUN))

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/synth/1_synth.v FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/floorplan.tcl flow/top_outline.tcl flow/pdn.tcl flow/common.tcl flow/platform.tcl \
	  $$(call setting,$(1),floorplan_inputs),$$(call settings,$(1),design) $$(call settings,$(1),floorplan) $$(THREADS))
$(BUILD)/$(1)/3_scan.sum: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/scan.tcl flow/common.tcl,$$(call settings,$(1),scan))
$(BUILD)/$(1)/4_place.sum: $(BUILD)/$(1)/3_scan.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/place.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/common.tcl,\
	  $$(call settings,$(1),scan) $$(call settings,$(1),place) $$(THREADS))
$(BUILD)/$(1)/5_cts.sum: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/cts.tcl flow/clock_trunk.tcl flow/common.tcl,$$(call settings,$(1),cts) $$(THREADS))
$(BUILD)/$(1)/6_route.sum: $(BUILD)/$(1)/5_cts.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/route.tcl flow/common.tcl,$$(call settings,$(1),route) $$(THREADS))
$(BUILD)/$(1)/7_eco.sum: $(BUILD)/$(1)/6_route.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/eco.tcl flow/gds.py flow/common.tcl,\
	  $$(call settings,$(1),route) $$(call settings,$(1),eco) $$(THREADS))
$(BUILD)/$(1)/8_views.sum: $(BUILD)/$(1)/7_eco.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/views.tcl flow/common.tcl,$$(call settings,$(1),views))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	$$(call run_stage,2_floorplan,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/2_floorplan.log flow/floorplan.tcl)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.sum
	$$(call run_stage,3_scan,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/3_scan.log flow/scan.tcl)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sum
	$$(call run_stage,4_place,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/4_place.log flow/place.tcl)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sum
	$$(call run_stage,5_cts,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/5_cts.log flow/cts.tcl)
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sum
	$$(call run_stage,6_route,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/6_route.log flow/route.tcl)
$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.sum
	$$(call run_stage,7_eco,$$(STAGE_ENV) KLAYOUT=$(KLAYOUT) $$(PNR_RUN) $$(OUT)/logs/7_eco.log flow/eco.tcl)

# Each corner's views in a session of its own
$(BUILD)/$(1)/8_views.done: $(BUILD)/$(1)/8_views.sum
	$$(call run_stage,8_views_SS,$$(STAGE_ENV) CORNER=SS $$(PNR_RUN) $$(OUT)/logs/8_views_SS.log flow/views.tcl)
	$$(call run_stage,8_views_TT,$$(STAGE_ENV) CORNER=TT $$(PNR_RUN) $$(OUT)/logs/8_views_TT.log flow/views.tcl)
	$$(call run_stage,8_views_FF,$$(STAGE_ENV) CORNER=FF $$(PNR_RUN) $$(OUT)/logs/8_views_FF.log flow/views.tcl)
	touch $$@
endef

$(eval $(call level_rules,hos_lane,$(STAGES)))
$(eval $(call level_rules,hos_top,$(STAGES)))

# The top starts from the partition's routed views
$(BUILD)/hos_top/synth/1_synth.sum $(BUILD)/hos_top/2_floorplan.sum: $(BUILD)/hos_lane/8_views.done

# Views for chip integration, rebuilt whole in build/handoff from the final views of both levels, with constraints
# that stand alone, the Gray-bus and lane stress reports, a README and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
STA ?= sta
STRESS_SEEDS := 1 2 3

handoff_env = LEVEL=$(1) MODE=$(2) HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) FINAL=$(BUILD)/$(1)/final \
  PLATFORM_DIR=$(PLATFORM_DIR)

handoff: hos_top
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/final/$$level.{gds,lef,v,spef} $(BUILD)/$$level/final/$${level}_{SS,TT,FF}.lib $(HANDOFF)/; \
	done
	@echo "== handoff: constraints, written on the routed layout and read back one corner a session"
	@status=0; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/$$level.$$mode; \
	  $(call handoff_env,$$level,$$mode) ROLE=write $(OPENROAD) -exit -no_splash -no_init -threads 4 \
	    flow/handoff_sdc.tcl > $$log.write.log 2>&1 || { tail -20 $$log.write.log; exit 1; }; \
	  pids=(); \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_env,$$level,$$mode) ROLE=load CORNER=$$corner $(STA) -no_splash -exit flow/handoff_sdc.tcl \
	      > $$log.$$corner.log 2>&1 & pids+=($$!); \
	  done; \
	  for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	  for corner in $(HANDOFF_CORNERS); do tail -1 $$log.$$corner.log; done; \
	done; done; \
	python3 flow/handoff.py sdc $(HANDOFF_WORK) > $(HANDOFF)/sdc_check.txt && test $$status -eq 0
	@echo "== handoff: reports"
	$(checks_make) check-gray-hos_lane check-gray-hos_top
	python3 flow/handoff.py gray $(CHECKS_OUT)/gray_bus-hos_lane.log $(CHECKS_OUT)/gray_bus-hos_top.log \
	  > $(HANDOFF)/gray_bus.txt
	python3 flow/handoff.py stress-files designs/hos_top.json $(PLATFORM_DIR) > $(HANDOFF_WORK)/stress.f
	for seed in $(STRESS_SEEDS); do \
	  $(SIM_RUN) -f $(HANDOFF_WORK)/stress.f $(SIM_TOP) hos_tb +test=stress +seed=$$seed +period_ns=1 \
	    > $(HANDOFF_WORK)/stress_$$seed.log 2>&1 || { tail -20 $(HANDOFF_WORK)/stress_$$seed.log; exit 1; }; \
	done
	python3 flow/handoff.py stress $(foreach seed,$(STRESS_SEEDS),$(HANDOFF_WORK)/stress_$(seed).log) \
	  > $(HANDOFF)/lane_stress.txt
	python3 flow/handoff.py readme > $(HANDOFF)/README.rst
	python3 flow/handoff.py manifest $(HANDOFF) > $(HANDOFF)/manifest.txt
	cat $(HANDOFF)/manifest.txt

# Sign-off: both levels from their sources, the project checks, then the sign-off command on the partition and on
# the top, whose levels check reads the partition's verdict, and the flat timing held against the top's report.
# Every step goes ahead even if one before it fails.
.PHONY: signoff
signoff: handoff
	$(MAKE) --no-print-directory checks
	status=0; \
	signoff run signoff/hos_lane.toml || status=1; \
	signoff run signoff/hos_top.toml || status=1; \
	$(MAKE) --no-print-directory check-timing-signoff-func check-timing-signoff-shift || status=1; \
	exit $$status

# Release: the same from a clean build folder, with the release bars, each level's wall time in the log
.PHONY: release
release: handoff
	$(MAKE) --no-print-directory checks
	status=0; \
	for level in hos_lane hos_top; do \
	  start=$$(date +%s); \
	  signoff run signoff/$$level.toml --release || status=1; \
	  echo "release: $$level sign-off $$(( $$(date +%s) - start )) s"; \
	done; \
	$(MAKE) --no-print-directory check-timing-signoff-func check-timing-signoff-shift || status=1; \
	exit $$status
