# Continuous integration on top of the flow: make -f ci.mk ci, or one step by its target

include Makefile
include tools/equiv.mk
.DEFAULT_GOAL := ci

CI_OUT := $(BUILD)/ci
CI_THREADS ?= 8
EQUIV_THREADS := $(CI_THREADS)
TB_THREADS := $(CI_THREADS)

# The 1.0 GHz grade's levels on the head's RTL, built in build/1g0
CI_GRADE := 1g0
CI_LANE := hos_lane_$(CI_GRADE)
CI_TOP := hos_top_$(CI_GRADE)
CI_LANE_DIR := $(dir_$(CI_LANE))
CI_PLACED := $(CI_LANE_DIR)/4_place.odb
CI_STAGES := $(CI_OUT)/$(CI_LANE)

# Mutants since the bench first passed, coverage since RTL freeze
CI_FUNCTION := lock,design,bench,mutants,coverage

CI_STEPS := ci-tools ci-function-$(CI_LANE) ci-function-$(CI_TOP) ci-place-$(CI_LANE) ci-equiv-$(CI_LANE) \
            ci-early-$(CI_LANE) ci-early-$(CI_TOP) ci-checks-$(CI_LANE) ci-model-selftest ci-bench-1g2 \
            ci-sram-gate ci-bench-extra ci-lane-equiv ci-handoff-lef-corner ci-dry-run

.PHONY: ci $(CI_STEPS) ci-place-rules-func ci-place-rules-shift ci-place-cases ci-floorplan-$(CI_LANE) \
  ci-scan-$(CI_LANE)

# Every step runs, whatever the ones before it gave, and each is timed
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; : > $(CI_OUT)/steps.txt; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	  printf '%-26s %-7s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI_OUT)/steps.txt; \
	done; \
	echo "==== summary"; cat $(CI_OUT)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# 1. Tools

ci-tools:
	@test "$(CI_SETUP)" != failed || { echo "ci-tools: the package installation failed"; exit 1; }
	@missing=0; \
	for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff $(KLAYOUT) verilator yosys tclsh python3; do \
	  if command -v $$tool > /dev/null; then printf '%-10s %s\n' $$tool "$$(command -v $$tool)"; \
	  else echo "ci-tools: $$tool is not on PATH"; missing=1; fi; \
	done; \
	test -d "$(PLATFORM_DIR)/lef" || { echo "ci-tools: no platform at '$(PLATFORM_DIR)'"; missing=1; }; \
	test $$missing -eq 0
	@$(TOOL_VERSIONS)

# 2. Design description and bench of each level

ci-function-$(CI_LANE) ci-function-$(CI_TOP): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/function_$*

# 3. The grade's partition through placement, then its constraints, macros and supplies in each mode. Its floorplan
#    reads release 1.0's partition, which is built from release 1.0's commit where it misses its sums.

ci-place-$(CI_LANE): $(CI_LANE)-place ci-place-rules-func ci-place-rules-shift ci-place-cases

place_rules = PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(CI_LANE) OUT=$(CHECKS_OUT) $(CHECKS_PNR) checks/ci/place_rules.tcl

ci-place-rules-func ci-place-rules-shift: CHECKS_OUT := $(CI_OUT)/checks
ci-place-rules-func ci-place-rules-shift: ci-place-rules-%: $(CI_PLACED)
	$(call run_check,place_rules-$(CI_LANE)-$*,DEF=$(CI_LANE_DIR)/4_place.def SDC=constraints/$(CI_LANE).$*.sdc \
	  $(place_rules))

# Bad inputs: each must fail on its own rule
define expect_rule
@status=0; ( $(2) ) > $(CHECKS_OUT)/cases/$(1).log 2>&1 || status=$$?; \
  grep -E '^place_rules |^  $(3) ' $(CHECKS_OUT)/cases/$(1).log || true; \
  if [ $$status -ne 0 ] && grep -q '^  $(3) .*FAIL$$' $(CHECKS_OUT)/cases/$(1).log; then \
    echo "case $(1): failed on $(3) as it must"; else echo "case $(1): NOT FAILED on $(3)"; exit 1; fi
endef

ci-place-cases: CHECKS_OUT := $(CI_OUT)/checks
ci-place-cases: $(CI_PLACED)
	@mkdir -p $(CHECKS_OUT)/cases
	$(call expect_rule,stray_constraint,DEF=$(CI_LANE_DIR)/4_place.def SDC=tests/cases/ci/stray_constraint.sdc \
	  $(place_rules),constraint messages)
	$(call expect_rule,open_output,DEF=$(CI_LANE_DIR)/4_place.def SDC=tests/cases/ci/open_output.sdc \
	  $(place_rules),unconstrained endpoints)
	python3 tests/cases/ci/damage_def.py macro $(CI_LANE_DIR)/4_place.def $(CHECKS_OUT)/cases/macro.def
	$(call expect_rule,macro,DEF=$(CHECKS_OUT)/cases/macro.def SDC=constraints/$(CI_LANE).func.sdc \
	  EXTRA_LEFS=$(CHECKS_PLATFORM)/lef/fakeram7_128x64.lef $(place_rules),illegal macros)
	python3 tests/cases/ci/damage_def.py supply $(CI_LANE_DIR)/4_place.def $(CHECKS_OUT)/cases/supply.def
	$(call expect_rule,supply,DEF=$(CHECKS_OUT)/cases/supply.def SDC=constraints/$(CI_LANE).func.sdc \
	  $(place_rules),unconnected supply pins)

# Netlist and DEF of a stage of the grade's partition, written from its database
$(CI_STAGES)/%.v: $(CI_LANE_DIR)/%.odb
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(CHECKS_PLATFORM) LEVEL=$(CI_LANE) DB=$< NETLIST=$@ DEF=$(@:.v=.def) $(CHECKS_PNR) \
	  checks/ci/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

# 4. Placed netlist, scan stitched, against the head's RTL

ci-equiv-$(CI_LANE): EQUIV_NETLIST := $(CI_STAGES)/4_place.v
ci-equiv-$(CI_LANE): $(CI_STAGES)/4_place.v equiv-$(CI_LANE)

# 5. Constraints and taps before routing: the placed partition, and the top from synthesis on the partition's views

ci-early-$(CI_LANE): $(CI_PLACED)
	signoff run signoff/$(CI_LANE).toml --early $(CI_LANE_DIR)/4_place.def -j $(CI_THREADS) \
	  --out $(CI_OUT)/early_$(CI_LANE)

ci-early-$(CI_TOP): $(CI_TOP)-synth
	signoff run signoff/$(CI_TOP).toml --early $(dir_$(CI_TOP))/synth/1_synth.v -j $(CI_THREADS) \
	  --out $(CI_OUT)/early_$(CI_TOP)

# 6. Floorplan and chain rules, and the scan shift, on the partition after the clock tree, whose stage may stitch
#    the chains again. The chain report is the one that the level's settings name (checks/checks.mk).

ci-checks-$(CI_LANE): ci-floorplan-$(CI_LANE) ci-scan-$(CI_LANE)

ci-floorplan-$(CI_LANE) ci-scan-$(CI_LANE): CHECKS_OUT := $(CI_OUT)/checks
ci-floorplan-$(CI_LANE) ci-scan-$(CI_LANE): CHECKS_GRADE := $(CI_GRADE)
ci-floorplan-$(CI_LANE) ci-scan-$(CI_LANE): CHECKS_VIEWS := $(BUILD)/$(CI_GRADE)

ci-floorplan-$(CI_LANE): FLOORPLAN_DEF_hos_lane := $(CI_STAGES)/5_cts.def
ci-floorplan-$(CI_LANE): $(CI_STAGES)/5_cts.v check-floorplan-hos_lane

ci-scan-$(CI_LANE): $(CI_STAGES)/5_cts.v sim-tools
	@mkdir -p $(CHECKS_OUT)
	$(call run_check,scan_shift-$(CI_LANE),PLATFORM_DIR=$(CHECKS_PLATFORM) python3 checks/scan_shift.py --top hos_lane \
	  --netlist $(CI_STAGES)/5_cts.v --chains $(call chains,hos_lane) --out $(CHECKS_OUT)/scan_$(CI_LANE) && \
	  $(SIM_RUN) -f $(CHECKS_OUT)/scan_$(CI_LANE)/files.f $(SIM_TOP) scan_shift_tb $(SIM_GATES))

# 7. Reference model self-test, and the short bench runs of the 1.2 GHz grade on the RTL, each with its bad input

.PHONY: ci-model-selftest ci-bench-1g2
ci-model-selftest: model-selftest case-model-selftest

ci-bench-1g2: bench-1g2-short case-bench-1g2

# 8. SRAM wrappers' clock gate against release 2.0's wrappers, and its bad input

.PHONY: ci-sram-gate
ci-sram-gate:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-gate case-sram-gate

# 9. The marker bench against the late centring step, the handover cancel's eight changes with their bad inputs,
#    and the reset-access bench against lane selects set in a core reset

.PHONY: ci-bench-extra
ci-bench-extra:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) markers-bench markers-fault cancel-mutations \
	  case-cancel-mutations reset-access-fault

# 10. The grade's partition against release 2.1's, side by side at the ports, with its broken copies

.PHONY: ci-lane-equiv
ci-lane-equiv:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-rtl-equiv case-lane-rtl-equiv

# 11. The grade's abstract check and corner cut on generated abstracts and layouts, with their bad inputs

.PHONY: ci-handoff-lef-corner
ci-handoff-lef-corner: case-handoff-lef-corner

# 12. Dry runs of the sign-off, release and hand-off targets, and the dry-run check's bad input

.PHONY: ci-dry-run
ci-dry-run: dry-run-check case-dry-run
