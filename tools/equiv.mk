# Equivalence of a level's netlist against its RTL: make -f ci.mk equiv-LEVEL EQUIV_NETLIST=FILE

EQUIV_OUT := build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S := 1200

# Every cell flavour, since layout repair may take SLVT. The checker reads the compressed files as they are.
EQUIV_LIBS = $(shell printf 'source flow/platform.tcl\nputs [cell_libs SS {RVT LVT SLVT}]\n' | \
  PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# The lane alone, release 1.1's and the 1.0 GHz grade's: the top would need the partition and the SRAMs as boxes.
# A level's settings name its sources and its build folder holds the synthesis stages.
EQUIV_LEVELS := hos_lane hos_lane_1g0

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))

# The scan outputs are tied to 0 in the RTL and stitched in layout, so they leave both sides, and scan_en is held
# at 0. The checker refuses paths through a link and inputs in its own folder: it runs in the real folder, with
# its inputs in in/.
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv $*: EQUIV_NETLIST is not set"; exit 1; }
	@test -s $(EQUIV_NETLIST) || { echo "equiv $*: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(dir_$*)/synth/stages || { echo "equiv $*: no synthesis stages in $(dir_$*)/synth"; exit 1; }
	@rm -rf $(EQUIV_OUT)/$*
	@mkdir -p $(EQUIV_OUT)/$*/in
	@echo "equiv $*: reference from the RTL, netlist $(EQUIV_NETLIST)"
	@$(SYNTH) ref --top $(design_$*) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_OUT)/$*/in/ref.findings -o $(EQUIV_OUT)/$*/in/ref.v \
	  $(call setting,$*,rtl_files) > $(EQUIV_OUT)/$*/ref.log 2>&1 || { cat $(EQUIV_OUT)/$*/ref.log; exit 1; }
	@cp -r $(dir_$*)/synth/stages $(EQUIV_OUT)/$*/in/stages
	@python3 tools/equiv_job.py --design designs/$*.json --netlist $(EQUIV_NETLIST) --folder $(EQUIV_OUT)/$* \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --const scan_en=0 --hints in/stages \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	@cd "$$(realpath $(EQUIV_OUT)/$*)" && status=0 && \
	  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  { grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' | cut -c1-400 || true; }; \
	  if [ $$status -eq 0 ]; then echo "equiv $*: PASS"; else tail -20 eqcheck.out; echo "equiv $*: FAIL (exit $$status)"; exit 1; fi
