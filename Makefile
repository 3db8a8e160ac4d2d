# Physical flow of Gordes-HOS, synthesis to GDS, for the lane partition and the top

include tools/tools.mk
include checks/checks.mk
include tb/bench.mk
include tests/sram_gate/sram_gate.mk
include tests/bench_extra.mk
include tests/lane_equiv/lane_equiv.mk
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

# Settings of a level, read from its Tcl file: $(call setting,LEVEL,NAME), or $(call setting,LEVEL,NAME,DEFAULT) for
# a setting that a level may leave out
setting = $(shell printf 'source flow/platform.tcl\nsource flow/%s.cfg.tcl\n%s\nputs [set %s]\n' $(1) \
  '$(if $(3),if {![info exists $(2)]} {set $(2) $(3)})' $(2) | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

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
.PHONY: FORCE all handoff $(LEVELS) $(GRADE_LEVELS) \
  $(foreach l,$(LEVELS) $(GRADE_LEVELS),$(addprefix $(l)-,$(STAGES) picture clean)) tool-versions

all: hos_top_1g0 hos_top_1g2

tool-versions:
	@$(TOOL_VERSIONS)

# Levels of the grades on the head's RTL, 1.2 GHz (release 2.3) and 1.0 GHz (release 1.4): the same designs, built
# from their own settings and constraints, which source release 1.1's, each grade in a folder of its own. GRADE is
# the 1.2 GHz grade, whose first timing and bad-input cases came first.
GRADES := 1g2 1g0
GRADE := 1g2
grade_period_1g2 := 0.832
grade_period_1g0 := 1
GRADE_LEVELS := $(foreach grade,$(GRADES),hos_lane_$(grade) hos_top_$(grade))
$(foreach level,$(LEVELS),$(eval dir_$(level) := $(BUILD)/$(level))$(eval design_$(level) := $(level)))
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(eval dir_$(level)_$(grade) := $(BUILD)/$(grade)/$(level))\
  $(eval design_$(level)_$(grade) := $(level))$(eval grade_$(level)_$(grade) := $(grade))\
  $(eval sdc_common_$(level)_$(grade) := constraints/$(level).common.sdc)))

# The rules of one level; $(1) is the level's settings name, $(2) its stages
define level_rules
$(1): $(1)-$(lastword $(2))
$(1)-synth: $(dir_$(1))/synth/1_synth.v
$(1)-floorplan: $(dir_$(1))/2_floorplan.odb
$(1)-scan: $(dir_$(1))/3_scan.odb
$(1)-place: $(dir_$(1))/4_place.odb
$(1)-cts: $(dir_$(1))/5_cts.odb
$(1)-route: $(dir_$(1))/6_route.odb
$(1)-eco: $(dir_$(1))/7_eco.odb
$(1)-views: $(dir_$(1))/8_views.done

$(1)-clean:
	rm -rf $(dir_$(1))

$(1)-picture: OUT := $(dir_$(1))
$(1)-picture:
	QT_QPA_PLATFORM=offscreen DEF=$$(firstword $$(wildcard $$(OUT)/final/$(design_$(1)).def $$(OUT)/4_place.def $$(OUT)/2_floorplan.def)) \
	  OUT=$$(OUT) LEVEL=$(1) $(OPENROAD) -exit -no_splash -no_init flow/picture.tcl

$(dir_$(1))/%: LEVEL := $(1)
$(dir_$(1))/%: OUT := $(dir_$(1))
$(dir_$(1))/%: SDC_FUNC ?= constraints/$(1).func.sdc
$(dir_$(1))/%: SDC_FILES ?= $$(wildcard constraints/$(1).*.sdc $(sdc_common_$(1)) constraints/port_*.sdc)
$(dir_$(1))/%: STAGE_ENV = LEVEL=$(1) OUT=$(dir_$(1)) SDC=$$(SDC_FUNC)

$(dir_$(1))/synth/1_synth.sum: FORCE
	$$(call stamp,$$(call setting,$(1),rtl_files) $$(SDC_FILES) tools/synth.tcl tools/tools.mk flow/platform.tcl \
	  $$(call setting,$(1),synth_inputs),$$(call settings,$(1),synth) $$(call setting,$(1),rtl_files) $$(PLATFORM_DIR))
$(dir_$(1))/synth/1_synth.v: $(dir_$(1))/synth/1_synth.sum
	$$(call run_stage,1_synth,$$(STAGE_ENV) $$(SYNTH_RUN))

$(dir_$(1))/2_floorplan.sum: $(dir_$(1))/synth/1_synth.v FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/floorplan.tcl flow/top_outline.tcl flow/pdn.tcl flow/common.tcl flow/platform.tcl \
	  $$(call setting,$(1),floorplan_inputs),$$(call settings,$(1),design) $$(call settings,$(1),floorplan) $$(THREADS))
$(dir_$(1))/3_scan.sum: $(dir_$(1))/2_floorplan.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/scan.tcl flow/common.tcl,$$(call settings,$(1),scan))
$(dir_$(1))/4_place.sum: $(dir_$(1))/3_scan.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/place.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/common.tcl,\
	  $$(call settings,$(1),scan) $$(call settings,$(1),place) $$(THREADS))
$(dir_$(1))/5_cts.sum: $(dir_$(1))/4_place.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/cts.tcl flow/clock_trunk.tcl flow/scan_restitch.tcl flow/common.tcl $(STAGE_HOOKS)/repair_hold.tcl,$$(call settings,$(1),cts) $$(THREADS))
$(dir_$(1))/6_route.sum: $(dir_$(1))/5_cts.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/route.tcl flow/common.tcl $(STAGE_HOOKS)/repair_hold.tcl,$$(call settings,$(1),route) $$(THREADS))
$(dir_$(1))/7_eco.sum: $(dir_$(1))/6_route.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/eco.tcl flow/gds.py flow/common.tcl $(STAGE_HOOKS)/repair_hold.tcl,\
	  $$(call settings,$(1),route) $$(call settings,$(1),eco) $$(THREADS))
$(dir_$(1))/8_views.sum: $(dir_$(1))/7_eco.odb FORCE
	$$(call stamp,$$< $$(SDC_FILES) flow/views.tcl flow/common.tcl $(if $(filter $(1),$(GRADE_LEVELS)),flow/handoff_spef.tcl) \
	  $(if $(filter hos_top%,$(1)),flow/abstract_cutout.py),\
	  $$(call settings,$(1),views))

$(dir_$(1))/2_floorplan.odb: $(dir_$(1))/2_floorplan.sum
	$$(call run_stage,2_floorplan,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/2_floorplan.log flow/floorplan.tcl)
$(dir_$(1))/3_scan.odb: $(dir_$(1))/3_scan.sum
	$$(call run_stage,3_scan,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/3_scan.log flow/scan.tcl)
$(dir_$(1))/4_place.odb: $(dir_$(1))/4_place.sum
	$$(call run_stage,4_place,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/4_place.log flow/place.tcl)
$(dir_$(1))/5_cts.odb: $(dir_$(1))/5_cts.sum
	$$(call run_stage,5_cts,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/5_cts.log flow/cts.tcl)
$(dir_$(1))/6_route.odb: $(dir_$(1))/6_route.sum
	$$(call run_stage,6_route,$$(STAGE_ENV) $$(PNR_RUN) $$(OUT)/logs/6_route.log flow/route.tcl)
$(dir_$(1))/7_eco.odb: $(dir_$(1))/7_eco.sum
	$$(call run_stage,7_eco,$$(STAGE_ENV) KLAYOUT=$(KLAYOUT) $$(PNR_RUN) $$(OUT)/logs/7_eco.log flow/eco.tcl)

# Each corner's views in a session of its own. A grade's views read the routed layout extracted by OpenROAD, the
# sign-off command's extractor, as its hand-off set does; the 1.0 GHz levels read the flow's own extraction.
$(dir_$(1))/8_views.done: VIEWS_ENV = $(if $(filter $(1),$(GRADE_LEVELS)),VIEWS_SPEF=$(dir_$(1))/views_spef/$(design_$(1)).spef)
$(dir_$(1))/8_views.done: $(dir_$(1))/8_views.sum
	$(if $(filter $(1),$(GRADE_LEVELS)),$$(call run_stage,8_views_spef,rm -rf $$(OUT)/views_spef && \
	  mkdir -p $$(OUT)/views_spef && $(foreach block,$(call setting,$(1),block_names),\
	  cp $(dir_$(block)_$(grade_$(1)))/final/$(block).lef $$(OUT)/views_spef/ &&) \
	  LEVEL=$(1) HANDOFF=$$(OUT)/views_spef FINAL=$$(OUT)/final PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(OPENROAD) -exit -no_splash -no_init -threads 4 flow/handoff_spef.tcl))
	$$(call run_stage,8_views_SS,$$(STAGE_ENV) $$(VIEWS_ENV) CORNER=SS $$(PNR_RUN) $$(OUT)/logs/8_views_SS.log flow/views.tcl)
	$$(call run_stage,8_views_TT,$$(STAGE_ENV) $$(VIEWS_ENV) CORNER=TT $$(PNR_RUN) $$(OUT)/logs/8_views_TT.log flow/views.tcl)
	$$(call run_stage,8_views_FF,$$(STAGE_ENV) $$(VIEWS_ENV) CORNER=FF $$(PNR_RUN) $$(OUT)/logs/8_views_FF.log flow/views.tcl)
	touch $$@
endef

$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call level_rules,$(level),$(STAGES))))

# The top starts from the partition's routed views
$(dir_hos_top)/synth/1_synth.sum $(dir_hos_top)/2_floorplan.sum: $(dir_hos_lane)/8_views.done
$(foreach grade,$(GRADES),$(eval $(dir_hos_top_$(grade))/synth/1_synth.sum $(dir_hos_top_$(grade))/2_floorplan.sum: \
  $(dir_hos_lane_$(grade))/8_views.done))

# Setup and hold by path class in each mode and corner, on a level's final layout under a grade's constraints:
# $(call path_classes,SETTINGS,FINAL VIEWS WITHOUT SUFFIX,LEVEL,OUTPUT FOLDER,GRADE)
CLASS_CORNERS := SS TT FF
define path_classes
@mkdir -p $(4)
@status=0; pids=(); \
for mode in func shift; do for corner in $(CLASS_CORNERS); do \
  LEVEL=$(1) CORNER=$$corner ODB=$(2).odb SPEF=$(2).spef SDC=constraints/$(3)_$(5).$$mode.sdc \
    REPORT=$(4)/$(3).$$mode.$$corner.txt $(PNR) -exit -no_splash -threads 2 flow/path_classes.tcl \
    > $(4)/$(3).$$mode.$$corner.log 2>&1 & pids+=($$!); \
done; done; \
for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
cat $(4)/$(3).*.txt; test $$status -eq 0
endef

.PHONY: $(addprefix classes-,$(GRADES))
$(addprefix classes-,$(GRADES)): classes-%: hos_top_%
	$(call path_classes,hos_lane_$*,$(dir_hos_lane_$*)/final/hos_lane,hos_lane,$(BUILD)/$*/classes,$*)
	$(call path_classes,hos_top_$*,$(dir_hos_top_$*)/final/hos_top,hos_top,$(BUILD)/$*/classes,$*)

# Release 1.0, rebuilt whole from its commit in a folder of its own, whose layouts must match the sums of its
# record. The grades take their pins from it, and the tops' frozen tables start from its top.
BASE_COMMIT := a358993dc9493189f15273b720e661632d22619f
BASE := $(BUILD)/base_1.0
BASE_SUMS := runs/release_1.0.sums

.PHONY: base
base: $(BASE)/base.sum

# The grades keep release 1.0's pins, read from the base's views. A partition reads the base partition's DEF alone,
# so it waits on that level of the base, and a top on the whole base.
$(foreach grade,$(GRADES),$(dir_hos_lane_$(grade))/2_floorplan.sum): $(BASE)/hos_lane.sum
$(foreach grade,$(GRADES),$(dir_hos_top_$(grade))/2_floorplan.sum): $(BASE)/base.sum

# The base's levels are built again only where their layouts miss the record's sums, by release 1.0's own make at
# its own thread count. The sources are unpacked again and each level that misses is removed first, while a level
# that matches is kept, so that the top can be built on a partition that is already there:
# $(call base_build,LEVELS)
define base_build
@mkdir -p $(BASE)
@missing=""; \
for level in $(1); do \
  python3 flow/layout_sum.py --check $(BASE_SUMS) --root $(BASE)/build --only $$level/ > $(BASE)/sums_$$level.txt \
    2>&1 || missing="$$missing $$level"; \
done; \
if [ -z "$$missing" ]; then \
  echo "base: the layouts of release 1.0's $(1) match their record"; \
else \
  git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || \
    { echo "base: commit $(BASE_COMMIT) of release 1.0 is not in this clone's history"; exit 1; }; \
  echo "== base: release 1.0's$$missing from commit $(BASE_COMMIT)"; \
  find $(BASE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
  for level in $$missing; do rm -rf $(BASE)/build/$$level; done; \
  git archive $(BASE_COMMIT) | tar -x -C $(BASE); \
  start=$$(date +%s); \
  env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u THREADS make --no-print-directory -C $(BASE) $(1) \
    > $(BASE)/build.log 2>&1 || { tail -20 $(BASE)/build.log; exit 1; }; \
  echo "base: built in $$(( $$(date +%s) - start )) s"; \
  for level in $(1); do \
    python3 flow/layout_sum.py --check $(BASE_SUMS) --root $(BASE)/build --only $$level/ | \
      tee $(BASE)/sums_$$level.txt; \
  done; \
fi
$(call stamp,$(BASE_SUMS),$(BASE_COMMIT) $(1))
endef

$(BASE)/base.sum: FORCE
	$(call base_build,hos_lane hos_top)

$(BASE)/hos_lane.sum: FORCE
	$(call base_build,hos_lane)

# $(call expect_message,NAME,COMMAND,MESSAGE): a bad input must make COMMAND fail with MESSAGE in its log
MESSAGE_CASES ?= $(BUILD)/checks/cases
define expect_message
@mkdir -p $(MESSAGE_CASES)
@status=0; ( $(2) ) > $(MESSAGE_CASES)/$(1).log 2>&1 || status=$$?; \
  grep -h -m 3 -- '$(3)' $(MESSAGE_CASES)/$(1).log || true; \
  if [ $$status -ne 0 ] && grep -q -- '$(3)' $(MESSAGE_CASES)/$(1).log; then echo "case $(1): failed as it must"; \
  else echo "case $(1): NOT FAILED (exit status $$status)"; exit 1; fi
endef

# Views for chip integration, rebuilt whole from the final views of both levels, with constraints that stand alone,
# the Gray-bus and lane stress reports, a README and a manifest, each grade's in build/GRADE/handoff. Each set keeps
# its work files in a folder beside it.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
STA ?= sta
STRESS_SEEDS := 1 2 3

# The values of one set: $(call handoff_set,TARGET,VIEWS,GRADE,OUT,PERIOD,SPEF) gives TARGET the final views in
# VIEWS with the settings and constraints of GRADE, the output folder OUT, lane stress runs at a core_clk period of
# PERIOD ns, and its SPEF files copied from the flow (SPEF=copy) or extracted again from the routed DEF by OpenROAD,
# the sign-off command's extractor (SPEF=extract). A grade's settings, constraints and reports carry its name, its
# views the design's.
define handoff_set
$(1): handoff_views := $(2)
$(1): handoff_suffix := $(if $(3),_$(3))
$(1): handoff_level := $(if $(3),$$$${level}_$(3),$$$$level)
$(1): handoff_out := $(4)
$(1): handoff_py := python3 flow/handoff.py$(if $(3), --grade $(3))
$(1): handoff_checks := $(if $(3),$(call grade_checks,$(3)),CHECKS_VIEWS=$(2))
$(1): handoff_checks_out := $(call grade_checks_out,$(3))
$(1): handoff_period := $(5)
$(1): handoff_spef := $(6)
endef

handoff_env = LEVEL=$(handoff_level) MODE=$$mode HANDOFF=$(handoff_out) WORK=$(handoff_out)_work \
  FINAL=$(handoff_views)/$$level/final PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: $(addprefix handoff-views-,$(GRADES))
$(foreach grade,$(GRADES),$(eval $(call handoff_set,handoff-views-$(grade),$(BUILD)/$(grade),$(grade),\
  $(BUILD)/$(grade)/handoff,$(grade_period_$(grade)),extract)))

# What every set holds
$(addprefix handoff-views-,$(GRADES)):
	rm -rf $(handoff_out) $(handoff_out)_work
	mkdir -p $(handoff_out) $(handoff_out)_work
	for level in $(LEVELS); do \
	  cp $(handoff_views)/$$level/final/$$level.{gds,lef,v} $(handoff_views)/$$level/final/$${level}_{SS,TT,FF}.lib $(handoff_out)/; \
	done
	for level in $(LEVELS); do \
	  if [ "$(handoff_spef)" = copy ]; then cp $(handoff_views)/$$level/final/$$level.spef $(handoff_out)/; \
	  elif [ "$(handoff_spef)" = extract ]; then \
	    LEVEL=$(handoff_level) HANDOFF=$(handoff_out) FINAL=$(handoff_views)/$$level/final PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(OPENROAD) -exit -no_splash -no_init -threads 4 flow/handoff_spef.tcl > $(handoff_out)_work/$$level.spef.log 2>&1 \
	      || { tail -20 $(handoff_out)_work/$$level.spef.log; exit 1; }; \
	    tail -1 $(handoff_out)_work/$$level.spef.log; \
	  else echo "handoff: no SPEF source '$(handoff_spef)'"; exit 1; fi; \
	done
	@echo "== handoff: constraints, written on the routed layout and read back one corner a session"
	@status=0; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	  log=$(handoff_out)_work/$$level.$$mode; \
	  $(handoff_env) ROLE=write $(OPENROAD) -exit -no_splash -no_init -threads 4 \
	    flow/handoff_sdc.tcl > $$log.write.log 2>&1 || { tail -20 $$log.write.log; exit 1; }; \
	  pids=(); \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_env) ROLE=load CORNER=$$corner $(STA) -no_splash -exit flow/handoff_sdc.tcl \
	      > $$log.$$corner.log 2>&1 & pids+=($$!); \
	  done; \
	  for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	  for corner in $(HANDOFF_CORNERS); do tail -1 $$log.$$corner.log; done; \
	done; done; \
	$(handoff_py) sdc $(handoff_out)_work > $(handoff_out)/sdc_check.txt && test $$status -eq 0
	@echo "== handoff: reports"
	$(checks_make) $(handoff_checks) check-gray-hos_lane check-gray-hos_top
	$(handoff_py) gray $(handoff_checks_out)/gray_bus-hos_lane.log $(handoff_checks_out)/gray_bus-hos_top.log \
	  > $(handoff_out)/gray_bus.txt
	$(handoff_py) stress-files designs/hos_top$(handoff_suffix).json $(PLATFORM_DIR) > $(handoff_out)_work/stress.f
	for seed in $(STRESS_SEEDS); do \
	  $(SIM_RUN) -f $(handoff_out)_work/stress.f $(SIM_TOP) hos_tb +test=stress +seed=$$seed +period_ns=$(handoff_period) \
	    > $(handoff_out)_work/stress_$$seed.log 2>&1 || { tail -20 $(handoff_out)_work/stress_$$seed.log; exit 1; }; \
	done
	$(handoff_py) stress $(foreach seed,$(STRESS_SEEDS),$(handoff_out)_work/stress_$(seed).log) \
	  > $(handoff_out)/lane_stress.txt

# A grade's set: both levels from build/GRADE, the clock trees, and the top's abstract held to release 1.1's, which
# is release 1.0's file. The set is written whole even where the abstract or the clock trees fail, so that the
# failures stand in it and the checks can still read it, and the target then fails on their verdicts. The clock
# check reads the set through its manifest, so a first manifest is written ahead of it and the last one at the end.
RELEASE_TOP_LEF := $(BASE)/build/hos_top/final/hos_top.lef

define grade_handoff
.PHONY: handoff-$(1)
handoff-views-$(1): hos_lane_$(1) hos_top_$(1)
handoff-$(1): base handoff-views-$(1)
	python3 flow/handoff.py --grade $(1) lef $(RELEASE_TOP_LEF) $(BUILD)/$(1)/handoff/hos_top.lef \
	  > $(BUILD)/$(1)/handoff/lef_check.txt || cat $(BUILD)/$(1)/handoff/lef_check.txt
	$$(MAKE) --no-print-directory abstract-read-$(1)
	python3 flow/handoff.py --grade $(1) manifest $(BUILD)/$(1)/handoff > $(BUILD)/$(1)/handoff/manifest.txt
	$$(checks_make) $$(call grade_checks,$(1)) check-timing-clocks || true
	python3 flow/handoff.py --grade $(1) clocks $$(call grade_checks_out,$(1))/timing-hos_top-clocks.log \
	  > $(BUILD)/$(1)/handoff/clock_tree.txt
	python3 flow/handoff.py --grade $(1) readme --period $(grade_period_$(1)) > $(BUILD)/$(1)/handoff/README.rst
	python3 flow/handoff.py --grade $(1) manifest $(BUILD)/$(1)/handoff > $(BUILD)/$(1)/handoff/manifest.txt
	cat $(BUILD)/$(1)/handoff/manifest.txt
	@failed=0; for report in lef_check clock_tree; do \
	  tail -1 $(BUILD)/$(1)/handoff/$$$$report.txt; tail -1 $(BUILD)/$(1)/handoff/$$$$report.txt | grep -q ': PASS' || failed=1; \
	done; test $$$$failed -eq 0
endef
$(foreach grade,$(GRADES),$(eval $(call grade_handoff,$(grade))))

# Bad input of the hand-off SPEF step: the grade's partition with a flow SPEF cut after its first 100 nets, so
# that the extracted SPEF holds more nets than the flow's
.PHONY: case-handoff-spef
case-handoff-spef: CASE_DIR = $(CHECKS_OUT)/cases/handoff_spef
case-handoff-spef: hos_lane_1g2
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)/final $(CASE_DIR)/set
	ln -s $(abspath $(dir_hos_lane_1g2))/final/hos_lane.def $(CASE_DIR)/final/hos_lane.def
	awk '/^\*D_NET /{n++} n<=100' $(dir_hos_lane_1g2)/final/hos_lane.spef > $(CASE_DIR)/final/hos_lane.spef
	$(call expect_fail,handoff_spef-short,LEVEL=hos_lane_1g2 HANDOFF=$(CASE_DIR)/set FINAL=$(CASE_DIR)/final \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash -no_init -threads 4 flow/handoff_spef.tcl)

# Bad input of the abstract comparison: release 1.1's top abstract with core_clk moved up by four M4 tracks
case-handoff-lef:
	@mkdir -p $(CHECKS_OUT)/cases
	python3 tests/cases/handoff/move_pin.py $(RELEASE_TOP_LEF) core_clk $(CHECKS_OUT)/cases/hos_top_moved_pin.lef
	$(call expect_fail,lef_check-moved-pin,python3 flow/handoff.py lef $(RELEASE_TOP_LEF) \
	  $(CHECKS_OUT)/cases/hos_top_moved_pin.lef)

# The grade's corner on a small generated layout and abstracts, so that no build is needed. The views stage's cut
# must pass the clean layout and refuse the one with a cell and a wire in the corner, leaving the abstract whole.
# The abstract check must pass the cut abstract, and fail it with an M3 shape in the corner, with a footprint over
# the whole die, and uncut.
.PHONY: case-handoff-lef-corner
case-handoff-lef-corner: CASE_DIR = $(CHECKS_OUT)/cases/handoff_lef_corner
case-handoff-lef-corner: CASE_CORNER = $(call setting,hos_top_$(GRADE),views_lef_cutout)
case-handoff-lef-corner:
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	python3 tests/cases/handoff/corner_lef.py $(CASE_DIR) $(GRADE)
	cp $(CASE_DIR)/reference.lef $(CASE_DIR)/cut.lef
	python3 flow/abstract_cutout.py --def $(CASE_DIR)/clean.def --tech-lef $(CASE_DIR)/tech.lef \
	  --lefs $(CASE_DIR)/cells.lef --cutout $(CASE_CORNER) $(CASE_DIR)/cut.lef
	python3 flow/handoff.py --grade $(GRADE) lef $(CASE_DIR)/reference.lef $(CASE_DIR)/cut.lef
	cp $(CASE_DIR)/reference.lef $(CASE_DIR)/bad_cut.lef
	$(call expect_fail,abstract_cutout-corner-cell,python3 flow/abstract_cutout.py --def $(CASE_DIR)/bad.def \
	  --tech-lef $(CASE_DIR)/tech.lef --lefs $(CASE_DIR)/cells.lef --cutout $(CASE_CORNER) $(CASE_DIR)/bad_cut.lef)
	cmp $(CASE_DIR)/reference.lef $(CASE_DIR)/bad_cut.lef
	$(call expect_fail,lef_check-corner-m3,python3 flow/handoff.py --grade $(GRADE) lef $(CASE_DIR)/reference.lef \
	  $(CASE_DIR)/corner_m3.lef)
	$(call expect_fail,lef_check-corner-footprint,python3 flow/handoff.py --grade $(GRADE) lef \
	  $(CASE_DIR)/reference.lef $(CASE_DIR)/corner_footprint.lef)
	$(call expect_fail,lef_check-corner-uncut,python3 flow/handoff.py --grade $(GRADE) lef \
	  $(CASE_DIR)/reference.lef $(CASE_DIR)/reference.lef)

# A grade's abstract read back in OpenROAD: with the technology LEF alone, as a placer reads it, then with an
# OVERLAP layer made ahead of it to show the footprint
.PHONY: $(addprefix abstract-read-,$(GRADES))
$(addprefix abstract-read-,$(GRADES)): abstract-read-%:
	( for overlap in 0 1; do \
	    ABSTRACT=$(BUILD)/$*/handoff/hos_top.lef CUTOUT="$(call setting,hos_top_$*,views_lef_cutout)" \
	      OVERLAP_LAYER=$$overlap PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/abstract_read.tcl || exit 1; \
	  done ) > $(BUILD)/$*/handoff/abstract_read.txt 2>&1 || { cat $(BUILD)/$*/handoff/abstract_read.txt; exit 1; }
	tail -1 $(BUILD)/$*/handoff/abstract_read.txt

# Sign-off runs, a target for each level: signoff-run-LEVEL, and release-run-LEVEL with the release bars and the
# run's wall time in the log
SIGNOFF_LEVELS := $(LEVELS) $(GRADE_LEVELS)
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addprefix release-run-,$(SIGNOFF_LEVELS))
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml

$(addprefix release-run-,$(SIGNOFF_LEVELS)): release-run-%:
	start=$$(date +%s); status=0; \
	signoff run signoff/$*.toml --release || status=$$?; \
	echo "release$(if $(grade_$*),-$(grade_$*)): $* sign-off $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The sign-off and release targets hand their steps to a sub-make with -k, so that every step goes ahead even if
# one before it fails. Note that make -n still runs a recipe line that starts a sub-make, so such a line starts
# nothing else, and the sub-make then only prints its steps.

# The 1.0 GHz grade is the block's own clock: make signoff, release and handoff run its targets
.PHONY: signoff release handoff
signoff: signoff-1g0
release: release-1g0
handoff: handoff-1g0

# Each grade's release layouts must be those of its release run, file for file, whatever changed around them since
release_sums_1g2 := runs/release_2.3.sums
release_sums_1g0 := runs/release_1.4.sums
.PHONY: check-release-2.3 check-release-1.4 $(addprefix release-sums-,$(GRADES))
check-release-2.3: hos_top_1g2 release-sums-1g2
check-release-1.4: hos_top_1g0 release-sums-1g0

$(addprefix release-sums-,$(GRADES)): release-sums-%:
	python3 flow/layout_sum.py --check $(release_sums_$*) --root $(BUILD)

# Flat timing of a grade's layouts against its top's sign-off report
.PHONY: $(addprefix timing-signoff-,$(GRADES))
$(addprefix timing-signoff-,$(GRADES)): timing-signoff-%:
	$(checks_make) $(call grade_checks,$*) check-timing-signoff-func check-timing-signoff-shift

# Sign-off of a grade: its hand-off set, the project checks on its layouts, the sign-off command on the partition and
# then on the top, whose levels check reads the partition's verdict, and the flat timing held against the top's
# report
.PHONY: $(addprefix signoff-,$(GRADES)) $(addprefix release-,$(GRADES))
$(addprefix signoff-,$(GRADES)): signoff-%: handoff-%
	$(MAKE) --no-print-directory -k checks-$* signoff-run-hos_lane_$* signoff-run-hos_top_$* timing-signoff-$*

# Release of a grade: the same with the release bars. The top's frozen table starts from release 1.0's top, which
# the base target holds to its record. release-1g2 builds release 2.3 and release-1g0 release 1.4, whose layouts
# must then be those of their release runs.
$(addprefix release-,$(GRADES)): release-%: base handoff-%
	$(MAKE) --no-print-directory -k checks-$* release-run-hos_lane_$* release-run-hos_top_$* timing-signoff-$* \
	  release-sums-$*

# Worst setup slack at the clock gates' enable pins of a level's routed layout, at both corners
.PHONY: gate-enables-%
gate-enables-%:
	@LEVEL=$* OUT=$(dir_$*) SDC=constraints/$*.func.sdc $(PNR_RUN) $(dir_$*)/logs/gate_enables.log \
	  flow/gate_enables.tcl > /dev/null 2>&1 || { tail -20 $(dir_$*)/logs/gate_enables.log; exit 1; }
	@grep '^gate_enables' $(dir_$*)/logs/gate_enables.log

# Hold cells of a routed level by the cause of their path, at FF
.PHONY: hold-classes case-hold-classes
HOLD_THREADS := 4
hold_log = $(basename $(REPORT)).log

# make hold-classes LEVEL_CFG=hos_top_1g0 ODB=X.odb SPEF=X.spef SDC=constraints/hos_top_1g0.func.sdc REPORT=DIR/X.txt,
# where LEVEL_CFG names the level's settings and BLOCK_VIEWS may name a folder whose block LEF and FF Liberty files
# replace the settings' own. The session log and the cells one a line (.cells.tsv) go beside the report.
hold-classes:
	@test -n "$(LEVEL_CFG)" -a -n "$(ODB)" -a -n "$(SPEF)" -a -n "$(SDC)" -a -n "$(REPORT)" || \
	  { echo "hold-classes: give LEVEL_CFG, ODB, SPEF, SDC and REPORT"; exit 1; }
	@mkdir -p $(dir $(REPORT))
	@start=$$(date +%s); \
	  LEVEL=$(LEVEL_CFG) ODB=$(ODB) SPEF=$(SPEF) SDC=$(SDC) REPORT=$(REPORT) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	    $(PNR) -exit -no_splash -threads $(HOLD_THREADS) flow/hold_classes.tcl > $(hold_log) 2>&1 || \
	    { grep -v '^read ' $(hold_log) | tail -20; exit 1; }; \
	  sed -n '/^Hold cells of /,$$p' $(hold_log); echo "hold-classes: $$(( $$(date +%s) - start )) s"

# Bad input: the 1.0 GHz grade's partition with its first hold cell's output unconnected, which leaves that cell with no
# endpoint. HOLD_CASE_FINAL may point at a frozen copy of the partition's final views.
HOLD_CASE_FINAL ?= $(dir_hos_lane_1g0)/final
HOLD_CASES ?= $(CHECKS_OUT)/cases/hold

case-hold-classes: MESSAGE_CASES = $(HOLD_CASES)
case-hold-classes:
	@mkdir -p $(HOLD_CASES)
	ODB=$(HOLD_CASE_FINAL)/hos_lane.odb CASE_ODB=$(HOLD_CASES)/hos_lane_open_hold.odb \
	  $(PNR) -exit -no_splash -threads 1 tests/cases/hold/open_output.tcl | grep '^open_output'
	$(call expect_message,hold-classes-open-output,LEVEL=hos_lane_1g0 ODB=$(HOLD_CASES)/hos_lane_open_hold.odb \
	  SPEF=$(HOLD_CASE_FINAL)/hos_lane.spef SDC=constraints/hos_lane_1g0.func.sdc REPORT=$(HOLD_CASES)/hos_lane.txt \
	  $(PNR) -exit -no_splash -threads $(HOLD_THREADS) flow/hold_classes.tcl,FAIL (hold cell .* drives no net))
