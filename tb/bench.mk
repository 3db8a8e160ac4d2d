# Reference model self-test and testbench runs on the RTL, included after the tool set's include

include tools/sim_threads.mk

TB_OUT := build/tb
TB_THREADS ?= 4
tb_sim = $(SIM_RUN) $(call SIM_THREADS,$(TB_THREADS))

# The RTL instantiates the kit's clock-gate cell
TB_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: model-selftest case-model-selftest bench-1g2 bench-1g2-short case-bench-1g2 \
  bench-hos_lane_1g2 bench-hos_top_1g2

# Model self-test, which passes only with exit status 0 and its own pass line

SELFTEST_MODEL ?= tb/hos_model_pkg.sv
SELFTEST_LOG ?= $(TB_OUT)/model_selftest.log

model-selftest:
	@mkdir -p $(dir $(SELFTEST_LOG))
	@test -n "$(SIM_RUN)" || { echo "model self-test: SIM_RUN is not set by the tool set's include"; exit 1; }
	@status=0; $(tb_sim) $(SELFTEST_MODEL) tb/hos_model_selftest.sv $(SIM_TOP) hos_model_selftest \
	  > $(SELFTEST_LOG) 2>&1 || status=$$?; \
	  grep -h -m 20 ': got .*, expected ' $(SELFTEST_LOG) || true; \
	  grep -h 'checks, [0-9]* errors' $(SELFTEST_LOG) || tail -20 $(SELFTEST_LOG); \
	  if [ $$status -eq 0 ] && grep -qx 'SELFTEST PASS' $(SELFTEST_LOG) && ! grep -q 'SELFTEST FAIL' $(SELFTEST_LOG); \
	  then echo "model self-test: PASS"; else echo "model self-test: FAIL (exit status $$status)"; exit 1; fi

# A model copy with another pilot register seed, which must fail on the pilot chips
case-model-selftest:
	@mkdir -p $(TB_OUT)/cases
	sed 's/\(PILOT_SEED = 8.h\)5A;/\15B;/' tb/hos_model_pkg.sv > $(TB_OUT)/cases/hos_model_pkg.sv
	@! cmp -s tb/hos_model_pkg.sv $(TB_OUT)/cases/hos_model_pkg.sv || \
	  { echo "case model-selftest: the pilot seed was not found in the model"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-selftest \
	  SELFTEST_MODEL=$(TB_OUT)/cases/hos_model_pkg.sv SELFTEST_LOG=$(TB_OUT)/cases/model_selftest.log \
	  > $(TB_OUT)/cases/model_selftest.out 2>&1 || status=$$?; \
	  head -4 $(TB_OUT)/cases/model_selftest.out; \
	  if [ $$status -ne 0 ] && grep -q '^model self-test: FAIL' $(TB_OUT)/cases/model_selftest.out && \
	    grep -q 'chip 0: got' $(TB_OUT)/cases/model_selftest.out; then echo "case model-selftest: failed as it must"; \
	  else cat $(TB_OUT)/cases/model_selftest.out; echo "case model-selftest: NOT FAILED"; exit 1; fi

# Bench runs of the 1.2 GHz grade, each plusargs entry of the design file at its core_clk period_ns

BENCH_1G2 := hos_lane_1g2 hos_top_1g2
BENCH_1G2_SHORT := --only +test=workload
BENCH_1G2_SHORT_hos_top_1g2 := --only "+test=stress +seed=1"

# $(call bench_runs,DESIGN FILE,OUTPUT FOLDER,OPTIONS)
bench_runs = python3 tb/bench_runs.py --design $(1) --out $(2) --sim="$(tb_sim)" --top-option="$(SIM_TOP)" \
  --cells $(TB_CELLS) $(3)

bench-hos_lane_1g2 bench-hos_top_1g2: bench-%:
	@$(call bench_runs,designs/$*.json,$(TB_OUT)/$*)

bench-1g2:
	@status=0; for design in $(BENCH_1G2); do \
	  $(call bench_runs,designs/$$design.json,$(TB_OUT)/$$design) || status=1; done; exit $$status

bench-1g2-short:
	@status=0; $(foreach design,$(BENCH_1G2),\
	  $(call bench_runs,designs/$(design).json,$(TB_OUT)/$(design),$(BENCH_1G2_SHORT) $(BENCH_1G2_SHORT_$(design))) \
	  || status=1;) exit $$status

# The lane's design file with its register run renamed to a test that the bench does not have
case-bench-1g2:
	@mkdir -p $(TB_OUT)/cases
	sed 's/"+test=regs"/"+test=none"/' designs/hos_lane_1g2.json > $(TB_OUT)/cases/hos_lane_1g2.json
	@status=0; $(call bench_runs,$(TB_OUT)/cases/hos_lane_1g2.json,$(TB_OUT)/cases/hos_lane_1g2,\
	  --only +test=workload --only +test=none) > $(TB_OUT)/cases/bench_1g2.out 2>&1 || status=$$?; \
	  grep -h 'BENCH FAIL' $(TB_OUT)/cases/bench_1g2.out | head -1 || true; \
	  if [ $$status -ne 0 ] && grep -q '^  +test=none .* FAIL .*unknown test none' $(TB_OUT)/cases/bench_1g2.out && \
	    grep -q '^  +test=workload .* pass ' $(TB_OUT)/cases/bench_1g2.out; then \
	    echo "case bench-1g2: failed as it must"; \
	  else cat $(TB_OUT)/cases/bench_1g2.out; echo "case bench-1g2: NOT FAILED"; exit 1; fi
