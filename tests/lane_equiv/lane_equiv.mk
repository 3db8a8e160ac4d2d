# Lane partition of the 1.2 GHz grade against release 1.1's, side by side at the ports, and broken copies of the new
# partition that must fail. Included by the root Makefile after tools/tools.mk and tb/bench.mk (SIM_RUN, SIM_TOP,
# SIM_THREADS, TB_CELLS).

.PHONY: lane-rtl-equiv case-lane-rtl-equiv

LANE_EQUIV_OUT := build/tests/lane_equiv
LANE_EQUIV_SEEDS ?= 1 2 3
LANE_EQUIV_CYCLES ?= 1000000
LANE_EQUIV_CASE_CYCLES ?= 200000
LANE_EQUIV_BENCH := tests/lane_equiv/lane_equiv_tb.sv
LANE_EQUIV_SUFFIX := _r11

# Release 1.1 reads the partition's own settings and the grade reads those of hos_lane_1g2. Release 1.1's files that
# the grade does not share are copied with their modules renamed, so that both compile together.
lane_equiv_old = $(call setting,hos_lane,rtl_files)
lane_equiv_new = $(call setting,hos_lane_1g2,rtl_files)

# $(call lane_equiv_copies,FOLDER)
define lane_equiv_copies
@old="$(lane_equiv_old)"; new="$(lane_equiv_new)"; changed=""; \
  for file in $$old; do case " $$new " in *" $$file "*) ;; *) changed="$$changed $$file";; esac; done; \
  test -n "$$changed" || { echo "lane-rtl-equiv: release 1.1 and the grade read the same files"; exit 1; }; \
  python3 tests/lane_equiv/rename_modules.py --suffix $(LANE_EQUIV_SUFFIX) --out $(1) $$changed > $(1).log || \
    { cat $(1).log; exit 1; }; \
  tail -1 $(1).log
endef

# $(call lane_equiv_run,NEW FILES,OLD FOLDER,SEED,CYCLES,LOG): one run, its exit status in $status and its wall time
# in $seconds
lane_equiv_run = status=0; start=$$(date +%s%N); \
  $(SIM_RUN) $(call SIM_THREADS,1) $(1) $(2)/*.sv $(LANE_EQUIV_BENCH) -v $(TB_CELLS) $(SIM_TOP) lane_equiv_tb \
    +seed=$(3) +cycles=$(4) > $(5) 2>&1 || status=$$?; \
  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

# Passes only where every seed exits with status 0 and prints the bench's pass line and no failure line
lane-rtl-equiv:
	@rm -rf $(LANE_EQUIV_OUT) && mkdir -p $(LANE_EQUIV_OUT)
	$(call lane_equiv_copies,$(LANE_EQUIV_OUT)/old)
	@failed=0; \
	for seed in $(LANE_EQUIV_SEEDS); do \
	  log=$(LANE_EQUIV_OUT)/seed_$$seed.log; \
	  $(call lane_equiv_run,$(lane_equiv_new),$(LANE_EQUIV_OUT)/old,$$seed,$(LANE_EQUIV_CYCLES),$$log); \
	  grep -h -m 10 'LANE EQUIV ERROR' $$log || true; \
	  grep -h '^lane equiv: ' $$log || tail -20 $$log; \
	  if [ $$status -eq 0 ] && grep -qx 'LANE EQUIV PASS' $$log && ! grep -q 'LANE EQUIV FAIL' $$log; then \
	    echo "lane-rtl-equiv: seed $$seed PASS ($$seconds s)"; \
	  else grep -h 'LANE EQUIV FAIL' $$log || true; \
	    echo "lane-rtl-equiv: seed $$seed FAIL (exit status $$status, log $$log)"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "lane-rtl-equiv: PASS (seeds $(LANE_EQUIV_SEEDS), $(LANE_EQUIV_CYCLES) core cycles each)"; \
	else echo "lane-rtl-equiv: FAIL"; exit 1; fi

# Broken copies of the grade's hos_lane.sv. Each must fail the bench on differing outputs, not on thin stimulus.
LANE_EQUIV_CASES := $(LANE_EQUIV_OUT)/cases
LANE_EQUIV_BROKEN := rtl/hos_lane.sv

# go_delay takes the complement of dsk_delay, so every deskew change lands on another delay
LANE_EQUIV_CASE_go_delay_inverted_SED := s/go_delay <= dsk_delay;/go_delay <= ~dsk_delay;/

# The register port's command loads with cfg_we in place of cfg_sel, so a read decodes a stale address
LANE_EQUIV_CASE_command_on_write_SED := s/if (cfg_sel) begin/if (cfg_we) begin/

# core_run follows srst_n a cycle late, so the lane side sees each core reset a cycle after release 1.1 does
LANE_EQUIV_CASE_core_run_late_SED := s/core_run <= core_srst_n;/core_run <= srst_n;/

# The broken copy of a case, and the grade's files with it in place: $(call lane_equiv_broken_files,NAME)
lane_equiv_broken_copy = $(LANE_EQUIV_CASES)/$(1)/$(notdir $(LANE_EQUIV_BROKEN))
lane_equiv_broken_files = $(patsubst $(LANE_EQUIV_BROKEN),$(lane_equiv_broken_copy),$(lane_equiv_new))

# $(call lane_equiv_case,NAME)
define lane_equiv_case
@mkdir -p $(LANE_EQUIV_CASES)/$(1)
@sed '$(LANE_EQUIV_CASE_$(1)_SED)' $(LANE_EQUIV_BROKEN) > $(call lane_equiv_broken_copy,$(1))
@! cmp -s $(LANE_EQUIV_BROKEN) $(call lane_equiv_broken_copy,$(1)) || \
  { echo "case lane-rtl-equiv: $(1): the edit did not apply to $(LANE_EQUIV_BROKEN)"; exit 1; }
@new="$(lane_equiv_new)"; \
  case " $$new " in *" $(LANE_EQUIV_BROKEN) "*) ;; \
    *) echo "case lane-rtl-equiv: $(1): the grade does not read $(LANE_EQUIV_BROKEN)"; exit 1;; esac
@log=$(LANE_EQUIV_CASES)/$(1).log; \
  $(call lane_equiv_run,$(call lane_equiv_broken_files,$(1)),$(LANE_EQUIV_CASES)/old,1,$(LANE_EQUIV_CASE_CYCLES),\
    $$log); \
  grep -h -m 2 'LANE EQUIV ERROR' $$log || true; \
  if [ $$status -ne 0 ] && grep -qx 'LANE EQUIV FAIL' $$log && grep -q 'LANE EQUIV ERROR' $$log; then \
    echo "case lane-rtl-equiv: $(1): failed as it must ($$seconds s)"; \
  else tail -10 $$log; echo "case lane-rtl-equiv: $(1): NOT FAILED (exit status $$status)"; exit 1; fi
endef

case-lane-rtl-equiv:
	@rm -rf $(LANE_EQUIV_CASES) && mkdir -p $(LANE_EQUIV_CASES)
	$(call lane_equiv_copies,$(LANE_EQUIV_CASES)/old)
	$(call lane_equiv_case,go_delay_inverted)
	$(call lane_equiv_case,command_on_write)
	$(call lane_equiv_case,core_run_late)
	@echo "case lane-rtl-equiv: failed as it must"
