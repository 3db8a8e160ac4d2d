# SRAM wrappers' clock gate against release 2.0's wrappers: the bench, and a bad-input case that must fail.
# Included by the root Makefile after tools/tools.mk and tb/bench.mk (SIM_RUN, SIM_TOP, SIM_THREADS, TB_CELLS).

.PHONY: sram-gate case-sram-gate

SRAM_GATE_OUT := build/tests/sram_gate
SRAM_GATE_SEED ?= 1
SRAM_GATE_CYCLES ?= 100000
SRAM_GATE_THREADS ?= 1
SRAM_GATE_WRAPPERS := rtl/hos_sram_256x64.sv rtl/hos_sram_128x64.sv
SRAM_GATE_SOURCES := models/fakeram_256x64.sv models/fakeram7_128x64.sv rtl/hos_clock_gate.sv
SRAM_GATE_BENCH := tests/sram_gate/sram_gate_tb.sv
SRAM_GATE_ARGS = +seed=$(SRAM_GATE_SEED) +cycles=$(SRAM_GATE_CYCLES)

# $(call sram_gate_run,WRAPPER FILES,LOG): the bench's run, its output in LOG, its exit status in $status and its
# wall time in $seconds
sram_gate_run = status=0; start=$$(date +%s%N); \
  $(SIM_RUN) $(call SIM_THREADS,$(SRAM_GATE_THREADS)) $(SRAM_GATE_SOURCES) $(1) $(SRAM_GATE_BENCH) -v $(TB_CELLS) \
    $(SIM_TOP) sram_gate_tb $(SRAM_GATE_ARGS) > $(2) 2>&1 || status=$$?; \
  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

# Passes only on exit status 0 and the bench's pass line, with no failure line
sram-gate:
	@mkdir -p $(SRAM_GATE_OUT)
	@$(call sram_gate_run,$(SRAM_GATE_WRAPPERS),$(SRAM_GATE_OUT)/sram_gate.log); \
	  grep -h -m 10 'SRAM GATE ERROR' $(SRAM_GATE_OUT)/sram_gate.log || true; \
	  grep -h '^sram gate: ' $(SRAM_GATE_OUT)/sram_gate.log || tail -20 $(SRAM_GATE_OUT)/sram_gate.log; \
	  if [ $$status -eq 0 ] && grep -qx 'SRAM GATE PASS' $(SRAM_GATE_OUT)/sram_gate.log && \
	    ! grep -q 'SRAM GATE FAIL' $(SRAM_GATE_OUT)/sram_gate.log; then \
	    echo "sram-gate: PASS (seed $(SRAM_GATE_SEED), $$seconds s, log $(SRAM_GATE_OUT)/sram_gate.log)"; \
	  else echo "sram-gate: FAIL (exit status $$status, log $(SRAM_GATE_OUT)/sram_gate.log)"; exit 1; fi

# Bad inputs: wrapper copies made here, one size broken and the other as it is. Each run must fail with the bench's
# own message for the broken size.
SRAM_GATE_CASES := $(SRAM_GATE_OUT)/cases

# The 256x64 gate enabled by ce without ~scan_en: the macro clock runs in shift cycles that do not access it
SRAM_GATE_CASE_enable_without_scan_SED := s/\.en      (macro_ce)/.en      (ce)/
SRAM_GATE_CASE_enable_without_scan_BROKEN := rtl/hos_sram_256x64.sv
SRAM_GATE_CASE_enable_without_scan_OTHER := rtl/hos_sram_128x64.sv
SRAM_GATE_CASE_enable_without_scan_MESSAGE := SRAM GATE ERROR 256x64 cycle [0-9]*: macro clk rose 1 times, macro ce_in was 0

# The 128x64 read data register on the gated clock: rdata no longer follows the macro every cycle
SRAM_GATE_CASE_rdata_on_gated_clock_SED := s/always_ff @(posedge clk)/always_ff @(posedge macro_clk)/
SRAM_GATE_CASE_rdata_on_gated_clock_BROKEN := rtl/hos_sram_128x64.sv
SRAM_GATE_CASE_rdata_on_gated_clock_OTHER := rtl/hos_sram_256x64.sv
SRAM_GATE_CASE_rdata_on_gated_clock_MESSAGE := SRAM GATE ERROR 128x64 cycle [0-9]*: rdata [0-9a-fx]*, reference

# $(call sram_gate_case,NAME)
define sram_gate_case
@mkdir -p $(SRAM_GATE_CASES)
@sed '$(SRAM_GATE_CASE_$(1)_SED)' $(SRAM_GATE_CASE_$(1)_BROKEN) > $(SRAM_GATE_CASES)/$(1).sv
@! cmp -s $(SRAM_GATE_CASE_$(1)_BROKEN) $(SRAM_GATE_CASES)/$(1).sv || \
  { echo "case sram-gate: $(1): the edit did not apply to $(SRAM_GATE_CASE_$(1)_BROKEN)"; exit 1; }
@$(call sram_gate_run,$(SRAM_GATE_CASES)/$(1).sv $(SRAM_GATE_CASE_$(1)_OTHER),$(SRAM_GATE_CASES)/$(1).log); \
  grep -h -m 2 'SRAM GATE ERROR' $(SRAM_GATE_CASES)/$(1).log || true; \
  if [ $$status -ne 0 ] && grep -qx 'SRAM GATE FAIL' $(SRAM_GATE_CASES)/$(1).log && \
    grep -q -- '$(SRAM_GATE_CASE_$(1)_MESSAGE)' $(SRAM_GATE_CASES)/$(1).log; then \
    echo "case sram-gate: $(1): failed as it must"; \
  else tail -10 $(SRAM_GATE_CASES)/$(1).log; echo "case sram-gate: $(1): NOT FAILED (exit status $$status)"; exit 1; fi
endef

case-sram-gate:
	$(call sram_gate_case,enable_without_scan)
	$(call sram_gate_case,rdata_on_gated_clock)
	@echo "case sram-gate: failed as it must"
