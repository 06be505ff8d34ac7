# RELEASE 1.1 BENCH
ECO2_MUTANTS := $(ECO2)/mutants
ECO2_CASES := $(ECO2_SRC)/tests/cases
ECO2_BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('designs/hma_tile-eco2.json')); print(' '.join(d['files'] + d['bench']['files']))")
ECO2_REGS := $(ECO2_SRC)/rtl/hma_regs.sv

# MUTANTS
# NAME, the runs that must catch it, and its sed edit. The good copy has no
# edit and must pass the runs of every mutant.
ECO2_MUTANT_NAMES := status_writable dropped_writable id_writable any_size reads_refused \
  unmapped_from_id unmapped_past_next no_hready no_htrans no_hsel first_without_reset \
  second_with_reset hresp_okay_first hresp_okay_second ready_in_first ready_low_second \
  second_dropped_in_reset

ECO2_RUNS.status_writable := registers
ECO2_SED.status_writable := -e 's/(ahb_haddr\[11:2\] == ADDR_STATUS)/1'"'"'b0/'
ECO2_RUNS.dropped_writable := registers
ECO2_SED.dropped_writable := -e 's/(ahb_haddr\[11:2\] == ADDR_DROPPED)/1'"'"'b0/'
ECO2_RUNS.id_writable := registers
ECO2_SED.id_writable := -e 's/(ahb_haddr\[11:2\] == ADDR_ID)/1'"'"'b0/'
ECO2_RUNS.any_size := registers
ECO2_SED.any_size := -e 's/(ahb_hsize != 3'"'"'d2)/1'"'"'b0/'
ECO2_RUNS.reads_refused := registers
ECO2_SED.reads_refused := -e 's/(ahb_hwrite & ((ahb_hsize/(1'"'"'b1 \& ((ahb_hsize/'
ECO2_RUNS.unmapped_from_id := registers
ECO2_SED.unmapped_from_id := -e 's/(ahb_haddr\[11:2\] > ADDR_ID)/(ahb_haddr[11:2] >= ADDR_ID)/'
ECO2_RUNS.unmapped_past_next := registers
ECO2_SED.unmapped_past_next := -e 's/(ahb_haddr\[11:2\] > ADDR_ID)/(ahb_haddr[11:2] > ADDR_ID + 10'"'"'d1)/'
ECO2_RUNS.no_hready := registers
ECO2_SED.no_hready := -e 's/error_first <= ahb_hready & ahb_hsel/error_first <= ahb_hsel/'
ECO2_RUNS.no_htrans := registers
ECO2_SED.no_htrans := -e 's/ahb_hsel & ahb_htrans\[1\] & refused/ahb_hsel \& refused/'
ECO2_RUNS.no_hsel := registers
ECO2_SED.no_hsel := -e 's/error_first <= ahb_hready & ahb_hsel &/error_first <= ahb_hready \&/'
ECO2_RUNS.first_without_reset := reset_fabric
ECO2_SED.first_without_reset := -e 's/error_first <= 1'"'"'b0;/error_first <= ahb_hready \& ahb_hsel \& ahb_htrans[1] \& refused;/'
ECO2_RUNS.second_with_reset := reset_fabric
ECO2_SED.second_with_reset := -e 's/error_second <= error_first;/error_second <= error_first \& rst_fabric_n;/'
ECO2_RUNS.hresp_okay_first := registers
ECO2_SED.hresp_okay_first := -e 's/assign ahb_hresp = error_first | error_second;/assign ahb_hresp = error_second;/'
ECO2_RUNS.hresp_okay_second := registers
ECO2_SED.hresp_okay_second := -e 's/assign ahb_hresp = error_first | error_second;/assign ahb_hresp = error_first;/'
ECO2_RUNS.ready_in_first := registers
ECO2_SED.ready_in_first := -e 's/(rst_fabric_n | error_second) & ~error_first;/(rst_fabric_n | error_second);/'
ECO2_RUNS.ready_low_second := registers
ECO2_SED.ready_low_second := -e 's/(rst_fabric_n | error_second) & ~error_first;/(rst_fabric_n \& ~error_second) \& ~error_first;/'
ECO2_RUNS.second_dropped_in_reset := reset_fabric
ECO2_SED.second_dropped_in_reset := -e 's/(rst_fabric_n | error_second) & ~error_first;/rst_fabric_n \& ~error_first;/'

ECO2_GOOD_RUNS := $(sort $(foreach name,$(ECO2_MUTANT_NAMES),$(ECO2_RUNS.$(name))))

# One copy of the RTL per mutant, its hma_regs.sv edited, under
# build/eco2/mutants/NAME, and a folder per run. The copy named good has no
# edit and runs every run that a mutant relies on.
eco2-mutant-%: eco2-src scripts/gate_netlist.py scripts/eco2_mutant_verdict.py designs/hma_tile-eco2.json
	@rm -rf $(ECO2_MUTANTS)/$* && mkdir -p $(ECO2_MUTANTS)/$*
	@cp $(ECO2_REGS) $(ECO2_MUTANTS)/$*/hma_regs.sv
	@test -s $(ECO2_MUTANTS)/cells.v || python3 -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(ECO2_MUTANTS)/cells.v')"
	@if [ "$*" != good ]; then \
	  [ -n "$(ECO2_RUNS.$*)" ] || { echo "mutant $*: no runs listed"; exit 1; }; \
	  sed -i $(ECO2_SED.$*) $(ECO2_MUTANTS)/$*/hma_regs.sv; \
	  ! cmp -s $(ECO2_REGS) $(ECO2_MUTANTS)/$*/hma_regs.sv || { echo "mutant $*: the copy is unchanged"; exit 1; }; \
	fi
	@for test in $(if $(filter good,$*),$(ECO2_GOOD_RUNS),$(ECO2_RUNS.$*)); do \
	  dir=$(ECO2_MUTANTS)/$*/$$test; mkdir -p $$dir; \
	  printf '%s\n' $(ECO2_MUTANTS)/cells.v tb/models/fakeram_256x64.sv \
	    $(patsubst $(ECO2_REGS),$(ECO2_MUTANTS)/$*/hma_regs.sv,$(ECO2_BENCH_FILES)) \
	    +test=$$test +cases=$(ECO2_CASES) > $$dir/files.f; \
	  $(call run_bench,$$dir,hma_tb); \
	done
	@python3 scripts/eco2_mutant_verdict.py $(ECO2_MUTANTS)/$* $(if $(filter good,$*),--good)

# Every mutant runs, and the target fails on a survivor or on a good copy
# that does not pass.
.PHONY: eco2-mutants
eco2-mutants: eco2-src
	@rm -f $(ECO2_MUTANTS)/cells.v
	@$(MAKE) --no-print-directory eco2-mutant-good
	@survivors=""; for name in $(ECO2_MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory eco2-mutant-$$name || survivors="$$survivors $$name"; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco2-mutants: not caught:$$survivors"; exit 1; fi; \
	echo "eco2-mutants: $(words $(ECO2_MUTANT_NAMES)) of $(words $(ECO2_MUTANT_NAMES)) mutants caught"

# FUNCTION CHECKS OF RELEASE 1.1
# The configuration's corners name the updated kit's Liberty. CI leaves the
# sign-off mutants out (about 12 minutes): tile_function runs them on the
# modules that 1.1 leaves as they are, and eco2-mutants covers the new logic.
ECO2_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: eco2-bench
eco2-bench: eco2-src $(KIT_UPDATE)/banned.tsv
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/hma_tile-eco2.toml --only $(ECO2_BENCH_CHECKS) -j 4 --out build/signoff/eco2-function
