# Project checks beyond the sign-off command's, included after the tool set's include. Besides PNR, the tool set
# must give SIM_RUN (a four-state run from a file list), SIM_TOP (the option that names the top) and SIM_GATES (cell
# models without timing checks).

CHECKS_OUT := build/checks
CHECKS_THREADS := 2
CHECKS_PNR = $(PNR) -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
PARTITION_PATHS := u_lane0 u_lane1 u_lane2 u_lane3

# Views of a level come from the flow's build folder, or from a frozen copy of the same layout given as CHECKS_VIEWS.
# The latest layout is the final one where it exists, else the placed one. FLOORPLAN_DEF_<level> picks another.
CHECKS_VIEWS ?= build
final = $(CHECKS_VIEWS)/$(1)/final/$(1)
latest_def = $(firstword $(wildcard $(call final,$(1)).def) $(CHECKS_VIEWS)/$(1)/4_place.def)

# A level whose settings have cts_scan_restitch at 1 stitches its chains again in the clock-tree stage, and its chains
# are those of that stage's report. Otherwise they are the placement's.
restitched = $(filter 1,$(call setting,$(call check_settings,$(1)),cts_scan_restitch,0))
chains = $(CHECKS_VIEWS)/$(1)/reports/scan_chains$(if $(call restitched,$(1)),_cts).rpt

# A grade's checks read its own settings and constraints (flow/hos_top_1g2.cfg.tcl, constraints/hos_top_1g2.func.sdc)
# on views that keep the design names: $(call check_settings,LEVEL)
CHECKS_GRADE ?=
check_settings = $(1)$(if $(CHECKS_GRADE),_$(CHECKS_GRADE))

# Everything that points the checks at a grade, and where they then write: $(call grade_checks,1g2)
grade_checks = CHECKS_GRADE=$(1) CHECKS_VIEWS=build/$(1) CHECKS_OUT=$(call grade_checks_out,$(1)) \
  HANDOFF_VIEWS=build/$(1)/handoff SIGNOFF_TOP=build/signoff/hos_top_$(1)
grade_checks_out = $(if $(1),build/$(1)/checks,$(CHECKS_OUT))

# $(call run_check,NAME,COMMAND): the full log goes to the build folder, the check's own lines to the screen. A check
# passes only with exit status 0 and its own PASS line.
define run_check
@mkdir -p $(CHECKS_OUT)
@status=0; ( $(2) ) > $(CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
  if grep -q '^$(firstword $(subst -, ,$(1))) .*: \(PASS\|FAIL\)' $(CHECKS_OUT)/$(1).log; then \
    sed -n '/^$(firstword $(subst -, ,$(1))) /,$$p' $(CHECKS_OUT)/$(1).log | grep -v '^\[' ; \
  else tail -20 $(CHECKS_OUT)/$(1).log; echo "$(1): FAIL (no verdict, exit status $$status)"; exit 1; fi; \
  grep -q '^$(firstword $(subst -, ,$(1))) .*: PASS' $(CHECKS_OUT)/$(1).log && test $$status -eq 0
endef

# The same, for a bad input: the check must give its own FAIL verdict
define expect_fail
@mkdir -p $(CHECKS_OUT)/cases
@( $(2) ) > $(CHECKS_OUT)/cases/$(1).log 2>&1 || true; \
  sed -n '/^$(firstword $(subst -, ,$(1))) /,$$p' $(CHECKS_OUT)/cases/$(1).log | grep -v '^\[' | tail -40; \
  if grep -q '^$(firstword $(subst -, ,$(1))) .*: FAIL' $(CHECKS_OUT)/cases/$(1).log; then \
    echo "case $(1): failed as it must"; else echo "case $(1): NOT FAILED"; exit 1; fi
endef

CHECKS := check-floorplan-hos_lane check-gray-hos_lane check-slvt-hos_lane check-scan-hos_lane check-xprop \
          check-floorplan-hos_top check-gray-hos_top check-slvt check-timing-func check-timing-shift \
          check-timing-clocks check-scan-hos_top
CHECK_CASES := case-floorplan-pins case-floorplan-chain case-floorplan-keepout case-floorplan-sram case-floorplan-sparse \
               case-gray \
               case-slvt case-timing case-scan-netlist case-scan-report case-xprop \
               case-handoff-lef case-handoff-spef case-dry-run

.PHONY: checks checks-1g2 checks-1g0 check-cases sim-tools $(CHECKS) $(CHECK_CASES) check-timing check-timing-signoff-func \
  check-timing-signoff-shift case-timing-func case-timing-clocks case-timing-manifest case-timing-signoff \
  case-timing-handoff dry-run-check

checks_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

checks:
	@failed=0; for check in $(CHECKS); do $(checks_make) $$check || failed=$$((failed + 1)); done; \
	  echo "checks: $$failed of $(words $(CHECKS)) failed"; test $$failed -eq 0

checks-1g2 checks-1g0: checks-%:
	@$(checks_make) checks $(call grade_checks,$*)

# The bad inputs that need built views take them from the 1.0 GHz grade
check-cases:
	@failed=0; for case in $(CHECK_CASES); do $(checks_make) $(call grade_checks,1g0) $$case || failed=$$((failed + 1)); done; \
	  echo "check cases: $$failed of $(words $(CHECK_CASES)) targets not failed"; test $$failed -eq 0

# 1. Floorplan and scan rules

check-floorplan-hos_lane check-floorplan-hos_top: check-floorplan-%:
	$(call run_check,floorplan-$*,PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(call check_settings,$*) \
	  DEF=$(or $(FLOORPLAN_DEF_$*),$(call latest_def,$*)) SDC=constraints/$(call check_settings,$*).func.sdc \
	  CHAINS_OUT=$(CHECKS_OUT)/$*.chains CHAIN_REPORT=$(call chains,$*) $(CHECKS_PNR) checks/floorplan.tcl)

# 2. Gray pointer buses: routed with extracted parasitics where the final views exist, else placed

gray_inputs_hos_lane = $(if $(wildcard $(call final,hos_lane).spef),\
  NETLISTS=$(call final,hos_lane).v SPEF=$(call final,hos_lane).spef PROPAGATED=1,\
  DEF=$(CHECKS_VIEWS)/hos_lane/4_place.def)
gray_inputs_hos_top = NETLISTS="$(call final,hos_top).v $(call final,hos_lane).v" SPEF=$(call final,hos_top).spef \
  PARTITION_SPEF=$(call final,hos_lane).spef PARTITION_PATHS="$(PARTITION_PATHS)" PROPAGATED=1

check-gray-hos_lane check-gray-hos_top: check-gray-%:
	$(call run_check,gray_bus-$*,PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(call check_settings,$*) $(gray_inputs_$*) \
	  $(CHECKS_PNR) checks/gray_bus.tcl)

# 3. SLVT share

check-slvt-hos_lane:
	$(call run_check,slvt-hos_lane,python3 checks/slvt_share.py --top hos_lane $(call final,hos_lane).v)

check-slvt:
	$(call run_check,slvt-hos_top,python3 checks/slvt_share.py --top hos_top --partition hos_lane \
	  $(call final,hos_top).v $(call final,hos_lane).v)

# 4. Flat timing over the top and its four partitions, read from the hand-off set: each mode at SS and FF, the
#    clock trees at SS, then each mode against the top's sign-off report. The make signoff target runs the checks
#    ahead of the sign-off command, so that list leaves the comparison out; check-timing holds all of it.

HANDOFF_VIEWS ?= build/handoff
SIGNOFF_TOP ?= build/signoff/hos_top

flat_views = PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(call check_settings,hos_top) \
  MANIFEST=$(HANDOFF_VIEWS)/manifest.txt NETLISTS="$(HANDOFF_VIEWS)/hos_top.v $(HANDOFF_VIEWS)/hos_lane.v" \
  SPEF=$(HANDOFF_VIEWS)/hos_top.spef PARTITION_SPEF=$(HANDOFF_VIEWS)/hos_lane.spef PARTITION_PATHS="$(PARTITION_PATHS)"
flat_mode = MODE=$(1) SDC=$(HANDOFF_VIEWS)/hos_top.$(1).sdc PARTITION_SDC=$(HANDOFF_VIEWS)/hos_lane.$(1).sdc

check-timing: check-timing-func check-timing-shift check-timing-clocks check-timing-signoff-func \
  check-timing-signoff-shift

check-timing-func check-timing-shift: check-timing-%:
	$(call run_check,timing-hos_top-$*,$(flat_views) $(call flat_mode,$*) CORNERS="SS FF" \
	  $(CHECKS_PNR) checks/flat_timing.tcl)

check-timing-clocks:
	$(call run_check,timing-hos_top-clocks,$(flat_views) MODE=clocks SDC=$(HANDOFF_VIEWS)/hos_top.func.sdc \
	  PARTITION_SDC=$(HANDOFF_VIEWS)/hos_lane.func.sdc CORNERS=SS $(CHECKS_PNR) checks/flat_timing.tcl)

check-timing-signoff-func check-timing-signoff-shift: check-timing-signoff-%:
	$(call run_check,timing-hos_top-signoff-$*,$(flat_views) $(call flat_mode,$*) CORNERS="SS FF" \
	  SIGNOFF=$(SIGNOFF_TOP) $(CHECKS_PNR) checks/flat_timing.tcl)

# 5. Scan shift through every chain of the final netlists

scan_inputs_hos_lane = --top hos_lane --netlist $(call final,hos_lane).v --chains $(call chains,hos_lane)
scan_inputs_hos_top = --top hos_top --netlist $(call final,hos_top).v --netlist $(call final,hos_lane).v \
  --chains $(call chains,hos_lane) --top-chains $(call chains,hos_top) \
  --partitions 4 --models $(CHECKS_PLATFORM)/verilog/fakeram7_128x64.sv \
  --models $(CHECKS_PLATFORM)/verilog/fakeram_256x64.v

check-scan-hos_lane check-scan-hos_top: check-scan-%: sim-tools
	$(call run_check,scan_shift-$*,PLATFORM_DIR=$(CHECKS_PLATFORM) python3 checks/scan_shift.py $(scan_inputs_$*) \
	  --out $(CHECKS_OUT)/scan_$* && $(SIM_RUN) -f $(CHECKS_OUT)/scan_$*/files.f $(SIM_TOP) scan_shift_tb $(SIM_GATES))

# 6. Four-state run of the RTL from an all-X start

xprop_files = $(1) $(CHECKS_PLATFORM)/verilog/fakeram7_128x64.sv $(CHECKS_PLATFORM)/verilog/fakeram_256x64.v \
  "-v $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" checks/x_after_reset_tb.sv

check-xprop: sim-tools
	@mkdir -p $(CHECKS_OUT)/xprop
	@printf '%s\n' $(call xprop_files,$(wildcard rtl/*.sv)) > $(CHECKS_OUT)/xprop/files.f
	$(call run_check,x_after_reset,$(SIM_RUN) -f $(CHECKS_OUT)/xprop/files.f $(SIM_TOP) x_after_reset_tb)

sim-tools:
	@test -n "$(SIM_RUN)" || { echo "checks: SIM_RUN is not set by the tool set's include"; exit 1; }

# 7. Dry runs: make -n on the sign-off, release and hand-off targets prints their steps and starts none of them. Each
#    runs in a copy of the project with an empty build folder and stand-ins for the commands that build or sign off.

DRY_RUN_TARGETS := signoff release signoff-1g0 release-1g0 signoff-1g2 release-1g2 handoff handoff-1g0 handoff-1g2
DRY_RUN_COMMANDS = signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(OPENROAD) $(STA) $(KLAYOUT) yosys verilator python3 git
# $(call dry_run,NAME,MAKEFILE,TARGETS)
dry_run = bash checks/dry_run.sh $(CHECKS_OUT)/dry_run/$(1) $(2) "$(DRY_RUN_COMMANDS)" $(3)

dry-run-check:
	$(call run_check,dry_run-project,$(call dry_run,project,Makefile,$(DRY_RUN_TARGETS)))

# Bad inputs, each of which its check must fail

case_level_pins := hos_lane
case_level_chain := hos_lane
case_level_keepout := hos_top
case_level_sram := hos_top
case_level_sparse := hos_lane

case-floorplan-pins case-floorplan-chain case-floorplan-keepout case-floorplan-sram case-floorplan-sparse: case-floorplan-%:
	@mkdir -p $(CHECKS_OUT)/cases
	python3 tests/cases/floorplan/damage_def.py $* $(call latest_def,$(case_level_$*)) \
	  $(CHECKS_OUT)/cases/floorplan_$*.def
	$(call expect_fail,floorplan-$*,PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(call check_settings,$(case_level_$*)) \
	  DEF=$(CHECKS_OUT)/cases/floorplan_$*.def SDC=constraints/$(call check_settings,$(case_level_$*)).func.sdc \
	  CHAINS_OUT=$(CHECKS_OUT)/cases/floorplan_$*.chains $(CHECKS_PNR) checks/floorplan.tcl)

case-gray:
	$(call expect_fail,gray_bus-slow-bit,PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=hos_lane \
	  NETLISTS=tests/cases/gray/slow_bit.v $(CHECKS_PNR) checks/gray_bus.tcl)

case-slvt:
	$(call expect_fail,slvt-heavy,python3 checks/slvt_share.py --top hos_top --partition hos_lane \
	  tests/cases/slvt/slvt_heavy.v)

case-timing: case-timing-func case-timing-clocks case-timing-manifest case-timing-signoff case-timing-handoff

case-timing-func case-timing-clocks: case-timing-%:
	python3 tests/cases/timing/make_case.py $(CHECKS_OUT)/cases/timing
	$(call expect_fail,timing-slow-clock-$*,PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=hos_top MODE=$* \
	  CORNERS="$(if $(filter clocks,$*),SS,SS FF)" SDC=$(CHECKS_OUT)/cases/timing/case.sdc \
	  NETLISTS="$(CHECKS_OUT)/cases/timing/hos_top.v $(CHECKS_OUT)/cases/timing/hos_lane.v" \
	  $(CHECKS_PNR) checks/flat_timing.tcl)

# The hand-off set with one file unlike its manifest, which must stop the check before any timing
case-timing-manifest:
	python3 tests/cases/timing/damage_handoff.py manifest $(HANDOFF_VIEWS) $(CHECKS_OUT)/cases/timing_manifest
	$(call expect_fail,timing-changed-manifest,$(flat_views) MANIFEST=$(CHECKS_OUT)/cases/timing_manifest/manifest.txt \
	  $(call flat_mode,func) CORNERS=SS $(CHECKS_PNR) checks/flat_timing.tcl)

# A sign-off report whose worst core_clk setup slack at SS is 50 ps better than the layout's
case-timing-signoff:
	python3 tests/cases/timing/damage_handoff.py signoff $(SIGNOFF_TOP) $(CHECKS_OUT)/cases/timing_signoff
	$(call expect_fail,timing-better-signoff,$(flat_views) $(call flat_mode,func) CORNERS=SS \
	  SIGNOFF=$(CHECKS_OUT)/cases/timing_signoff $(CHECKS_PNR) checks/flat_timing.tcl)

# Hand-off constraints of the partition with one input budget changed, read back against the flow's at SS
case-timing-handoff:
	python3 tests/cases/timing/damage_handoff.py sdc $(HANDOFF_VIEWS) $(HANDOFF_VIEWS)_work $(CHECKS_OUT)/cases/timing_handoff
	$(call expect_fail,handoff_sdc-changed-budget,LEVEL=hos_lane MODE=func ROLE=load CORNER=SS \
	  HANDOFF=$(CHECKS_OUT)/cases/timing_handoff WORK=$(CHECKS_OUT)/cases/timing_handoff FINAL=- \
	  PLATFORM_DIR=$(CHECKS_PLATFORM) $(STA) -no_splash -exit flow/handoff_sdc.tcl)

case-scan-netlist: sim-tools
	@mkdir -p $(CHECKS_OUT)/cases
	python3 tests/cases/scan/break_chain.py $(call final,hos_lane).v $(CHECKS_OUT)/cases/hos_lane_broken.v
	$(call expect_fail,scan_shift-broken-chain,PLATFORM_DIR=$(CHECKS_PLATFORM) python3 checks/scan_shift.py \
	  --top hos_lane --netlist $(CHECKS_OUT)/cases/hos_lane_broken.v --chains $(call chains,hos_lane) \
	  --out $(CHECKS_OUT)/cases/scan_broken && $(SIM_RUN) -f $(CHECKS_OUT)/cases/scan_broken/files.f \
	  $(SIM_TOP) scan_shift_tb $(SIM_GATES))

case-scan-report: sim-tools
	@mkdir -p $(CHECKS_OUT)/cases
	python3 tests/cases/scan/wrong_length.py $(call chains,hos_lane) $(CHECKS_OUT)/cases/wrong_length.rpt
	$(call expect_fail,scan_shift-wrong-length,PLATFORM_DIR=$(CHECKS_PLATFORM) python3 checks/scan_shift.py \
	  --top hos_lane --netlist $(call final,hos_lane).v --chains $(CHECKS_OUT)/cases/wrong_length.rpt \
	  --out $(CHECKS_OUT)/cases/scan_wrong && $(SIM_RUN) -f $(CHECKS_OUT)/cases/scan_wrong/files.f \
	  $(SIM_TOP) scan_shift_tb $(SIM_GATES))

# A makefile whose sub-make lines also start the sign-off command and write into the build folder
case-dry-run:
	$(call expect_fail,dry_run-recursive,$(call dry_run,recursive,tests/cases/dry_run/recursive.mk,signoff stamp))
	@grep -Eq '^  signoff .* signoff \(1\) +unchanged +FAIL$$' $(CHECKS_OUT)/cases/dry_run-recursive.log && \
	  grep -Eq '^  stamp .* none +[0-9]+ changed +FAIL$$' $(CHECKS_OUT)/cases/dry_run-recursive.log || \
	  { echo "case dry_run-recursive: not failed on both targets for their own reasons"; exit 1; }

case-xprop: sim-tools
	@mkdir -p $(CHECKS_OUT)/cases/xprop
	sh tests/cases/xprop/unreset_error.sh $(CHECKS_OUT)/cases/xprop
	@printf '%s\n' $(call xprop_files,$$(cat $(CHECKS_OUT)/cases/xprop/rtl.list)) \
	  > $(CHECKS_OUT)/cases/xprop/files.f
	$(call expect_fail,x_after_reset-unreset-error,$(SIM_RUN) -f $(CHECKS_OUT)/cases/xprop/files.f \
	  $(SIM_TOP) x_after_reset_tb)
