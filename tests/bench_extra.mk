# Runs beside the design benches: the marker and reset-access benches and the hand-made mutations, included after
# tb/bench.mk

.PHONY: markers-bench markers-fault cancel-mutations case-cancel-mutations reset-access-bench reset-access-fault \
  handover-load-proof case-handover-load-proof

# One simulator thread a run and four runs at once
EXTRA_JOBS ?= 4
extra_sim = $(SIM_RUN) $(call SIM_THREADS,1)

# $(call mutant_runs,DESIGN FILE,OUTPUT FOLDER,PLUSARGS,PATCHES,MORE OPTIONS)
mutant_runs = python3 tests/mutations/mutant_runs.py --design $(1) --out $(2) --run "$(3)" --sim="$(extra_sim)" \
  --top-option="$(SIM_TOP)" --cells $(TB_CELLS) --jobs $(EXTRA_JOBS) $(5) $(4)

# Marker bench: lock kept through centrings and lost exactly at the fourth missed marker

MARKERS_OUT := build/tests/markers
MARKERS_DESIGN ?= designs/hos_top.json
MARKERS_BENCH := --bench-top hos_markers_tb --bench-file tb/hos_model_pkg.sv --bench-file tests/markers/hos_markers_tb.sv
MARKERS_RUN := +test=centring

markers-bench:
	@$(call mutant_runs,$(MARKERS_DESIGN),$(MARKERS_OUT)/rtl,$(MARKERS_RUN),,$(MARKERS_BENCH))

# The lock machine with the centring step taken one word late, which must fail the marker bench
markers-fault:
	@$(call mutant_runs,$(MARKERS_DESIGN),$(MARKERS_OUT)/fault,$(MARKERS_RUN),tests/faults/lock_centring_late.patch,\
	  $(MARKERS_BENCH))

# Handover cancel: eight changes, each of which must fail the top bench's handover run

CANCEL_OUT := build/tests/cancel
CANCEL_DESIGN ?= designs/hos_top.json
CANCEL_PATCHES := tests/faults/cancel_ignored.patch tests/faults/cancel_keeps_next.patch \
  tests/faults/cancel_late_error.patch $(sort $(wildcard tests/mutations/cancel/*.patch))

cancel-mutations:
	@test $(words $(CANCEL_PATCHES)) -eq 8 || { echo "cancel mutations: $(words $(CANCEL_PATCHES)) patches, not 8"; exit 1; }
	@start=$$(date +%s); status=0; \
	  $(call mutant_runs,$(CANCEL_DESIGN),$(CANCEL_OUT),+test=handover,$(CANCEL_PATCHES)) || status=$$?; \
	  echo "cancel-mutations: $$(( $$(date +%s) - start )) s"; exit $$status

# Bad inputs, each of which must fail the target: a harmless change, which the run cannot catch, a patch that does
# not apply, and a run that the bench does not have, which fails on the unchanged RTL too
CANCEL_CASES := $(CANCEL_OUT)/cases

case-cancel-mutations:
	@mkdir -p $(CANCEL_CASES)
	@status=0; $(call mutant_runs,$(CANCEL_DESIGN),$(CANCEL_CASES)/patches,+test=handover,\
	  tests/mutations/cases/harmless.patch tests/mutations/cases/stale.patch) > $(CANCEL_CASES)/patches.out 2>&1 \
	  || status=$$?; cat $(CANCEL_CASES)/patches.out; \
	  if [ $$status -ne 0 ] && grep -Eq '^  unchanged +0 .* pass ' $(CANCEL_CASES)/patches.out && \
	    grep -Eq '^  harmless +0 .* NOT CAUGHT +BENCH PASS$$' $(CANCEL_CASES)/patches.out && \
	    grep -Eq '^  stale .* NOT CAUGHT +patch does not apply' $(CANCEL_CASES)/patches.out; then \
	    echo "case cancel-mutations, bad patches: failed as it must"; \
	  else echo "case cancel-mutations, bad patches: NOT FAILED"; exit 1; fi
	@status=0; $(call mutant_runs,$(CANCEL_DESIGN),$(CANCEL_CASES)/bench,+test=none,$(CANCEL_PATCHES)) \
	  > $(CANCEL_CASES)/bench.out 2>&1 || status=$$?; cat $(CANCEL_CASES)/bench.out; \
	  if [ $$status -ne 0 ] && grep -Eq '^  unchanged +1 .* FAIL +BENCH FAIL: none: unknown test none' \
	    $(CANCEL_CASES)/bench.out && grep -q '^  8 patched runs left out' $(CANCEL_CASES)/bench.out; then \
	    echo "case cancel-mutations, broken bench: failed as it must"; \
	  else echo "case cancel-mutations, broken bench: NOT FAILED"; exit 1; fi

# Register accesses around core resets: the reset-access bench on the RTL, then on a copy whose register file sets the
# lane selects in a core reset, which both runs must catch

RESET_ACCESS_OUT := build/tests/reset_access
RESET_ACCESS_DESIGN ?= designs/hos_top_1g0.json
RESET_ACCESS_BENCH := --bench-top hos_reset_access_tb --bench-file tb/hos_model_pkg.sv \
  --bench-file tests/reset_access/hos_reset_access_tb.sv
RESET_ACCESS_RUNS := writes waiting

reset-access-bench:
	@status=0; for run in $(RESET_ACCESS_RUNS); do \
	  $(call mutant_runs,$(RESET_ACCESS_DESIGN),$(RESET_ACCESS_OUT)/rtl_$$run,+test=$$run,,$(RESET_ACCESS_BENCH)) \
	  || status=1; done; exit $$status

reset-access-fault:
	@status=0; for run in $(RESET_ACCESS_RUNS); do \
	  $(call mutant_runs,$(RESET_ACCESS_DESIGN),$(RESET_ACCESS_OUT)/fault_$$run,+test=$$run,\
	    tests/faults/lane_select_in_reset.patch,$(RESET_ACCESS_BENCH)) || status=1; done; exit $$status

# Handover load: the lane's phasor banks behind mutant 7 of the top's sign-off draw, proved equal to those behind the
# unchanged handover by the formal tools, and a handover that drops its pending load, which must fail the same proof

HANDOVER_LOAD_OUT := build/tests/handover_load
HANDOVER_LOAD_TIMEOUT ?= 3600

# $(call handover_load_proof,PATCH NAME)
handover_load_proof = python3 tests/handover_load/load_proof.py --patch tests/handover_load/$(1).patch \
  --out $(HANDOVER_LOAD_OUT)/$(1) --timeout $(HANDOVER_LOAD_TIMEOUT)

handover-load-proof:
	@$(call handover_load_proof,load_request_stuck)

case-handover-load-proof:
	@mkdir -p $(HANDOVER_LOAD_OUT)
	@status=0; $(call handover_load_proof,pending_dropped) > $(HANDOVER_LOAD_OUT)/case.out 2>&1 || status=$$?; \
	  cat $(HANDOVER_LOAD_OUT)/case.out; \
	  if [ $$status -ne 0 ] && grep -q 'NOT PROVED, counterexample in ' $(HANDOVER_LOAD_OUT)/case.out; then \
	    echo "case handover-load-proof: failed as it must"; \
	  else echo "case handover-load-proof: NOT FAILED"; exit 1; fi
