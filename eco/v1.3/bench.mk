# RELEASE 1.3 BENCH
ECO5_MUTANTS := $(ECO5)/mutants
ECO5_CASES := $(ECO5_SRC)/tests/cases
ECO5_DESIGN := designs/hma_tile-eco5.json
ECO5_BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(ECO5_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
ECO5_REGS := $(ECO5_SRC)/rtl/hma_regs.sv

# REGISTER BLOCK UNIT TEST
# DROPPED through core resets, with each bit of the Gray count reaching the
# block at its own delay, as no run of the whole tile can show. The block
# comes from ECO5_UNIT_REGS, so that another copy of hma_regs.sv can be
# tried, such as build/eco4/src/rtl/hma_regs.sv after make eco4-src.
ECO5_UNIT := $(ECO5)/regs-unit
ECO5_UNIT_REGS ?= $(ECO5_REGS)
ECO5_UNIT_TOP := hma_regs_dropped_tb

# $(call eco5_unit_files,HMA_REGS)
eco5_unit_files = $(addprefix $(ECO5_SRC)/rtl/,hma_pkg.sv hma_sync.sv hma_reset_sync.sv hma_regs_core.sv) \
  $(1) $(ECO5_SRC)/tb/hma_regs_dropped_tb.sv

.PHONY: eco5-regs-unit
eco5-regs-unit: eco5-src
	@test -s $(ECO5_UNIT_REGS) || { echo "eco5-regs-unit: $(ECO5_UNIT_REGS) is missing"; exit 1; }
	@rm -rf $(ECO5_UNIT) && mkdir -p $(ECO5_UNIT)
	@printf '%s\n' $(call eco5_unit_files,$(ECO5_UNIT_REGS)) > $(ECO5_UNIT)/files.f
	@$(call run_bench,$(ECO5_UNIT),$(ECO5_UNIT_TOP))
	@grep -E '^(NOTE|ERROR)' $(ECO5_UNIT)/sim.log | head -16
	@if [ "$$(cat $(ECO5_UNIT)/sim.exit)" = 0 ] && grep -q '^BENCH PASS' $(ECO5_UNIT)/sim.log; then \
	  echo "eco5-regs-unit: $(ECO5_UNIT_REGS) passes"; \
	else \
	  echo "eco5-regs-unit: $(ECO5_UNIT_REGS) fails, log $(ECO5_UNIT)/sim.log"; exit 1; \
	fi

# ONE BENCH RUN
# A run of the 1.3 bench and vectors on the RTL in ECO5_RUN_RTL, such as
# release 1.2's, build/eco4/src/rtl after make eco4-src.
ECO5_RUN_RTL ?= $(ECO5_SRC)/rtl
ECO5_BENCH_RUNS := $(ECO5)/runs

eco5-run-%: eco5-src scripts/gate_netlist.py $(ECO5_DESIGN)
	@test -d $(ECO5_RUN_RTL) || { echo "eco5-run-$*: $(ECO5_RUN_RTL) is missing"; exit 1; }
	@rm -rf $(ECO5_BENCH_RUNS)/$* && mkdir -p $(ECO5_BENCH_RUNS)/$*
	@test -s $(ECO5_BENCH_RUNS)/cells.v || python3 -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(ECO5_BENCH_RUNS)/cells.v')"
	@printf '%s\n' $(ECO5_BENCH_RUNS)/cells.v tb/models/fakeram_256x64.sv \
	  $(patsubst $(ECO5_SRC)/rtl/%,$(ECO5_RUN_RTL)/%,$(ECO5_BENCH_FILES)) \
	  +test=$* +cases=$(ECO5_CASES) > $(ECO5_BENCH_RUNS)/$*/files.f
	@$(call run_bench,$(ECO5_BENCH_RUNS)/$*,hma_tb)
	@grep -E '^(ERROR|BENCH)' $(ECO5_BENCH_RUNS)/$*/sim.log | head -12
	@[ "$$(cat $(ECO5_BENCH_RUNS)/$*/sim.exit)" = 0 ] && grep -q '^BENCH PASS' $(ECO5_BENCH_RUNS)/$*/sim.log

# MUTANTS
# NAME, the runs that must catch it, and its sed edit of the mended status
# crossings. The run regs_unit is the unit test above; the others are bench
# runs. The good copy has no edit and must pass the runs of every mutant.
ECO5_MUTANT_NAMES := in_reset_fabric_reset in_reset_fabric_reset_low levels_fabric_reset dropped_fabric_reset \
  done_fabric_reset quiet_fabric_reset count_stage_skipped dropped_unmasked dropped_hidden_in_reset_only \
  dropped_hidden_quiet_only

# The mended synchronizers, as sed finds each one's reset
eco5_sync_reset = -e '/) $(1) (/,/);/s/\.rst_n (1.b1)/.rst_n (rst_fabric_n)/'
ECO5_HIDDEN := assign dropped_hidden = in_reset_sync | (|reset_quiet);

# Each synchronizer given its fabric reset back, the reset status both as
# release 1.2 had it, reading as in reset for two cycles after, and reset
# low. The edit that joins two lines goes first, so that the range of the
# next one still meets the instance's name.
ECO5_RUNS.in_reset_fabric_reset := reset_fabric
ECO5_SED.in_reset_fabric_reset := \
  -e '/^    \.WIDTH (1)/{N;s/\.WIDTH (1)\n  ) u_sync_in_reset (/.WIDTH       (1),\n    .RESET_VALUE (1'"'"'b1)\n  ) u_sync_in_reset (/}' \
  $(call eco5_sync_reset,u_sync_in_reset)
ECO5_RUNS.in_reset_fabric_reset_low := reset_fabric
ECO5_SED.in_reset_fabric_reset_low := $(call eco5_sync_reset,u_sync_in_reset)
ECO5_RUNS.levels_fabric_reset := reset_fabric
ECO5_SED.levels_fabric_reset := $(call eco5_sync_reset,u_sync_levels)
ECO5_RUNS.dropped_fabric_reset := reset_fabric
ECO5_SED.dropped_fabric_reset := $(call eco5_sync_reset,u_sync_dropped)
ECO5_RUNS.done_fabric_reset := reset_fabric
ECO5_SED.done_fabric_reset := $(call eco5_sync_reset,u_sync_done)
ECO5_RUNS.quiet_fabric_reset := reset_fabric
ECO5_SED.quiet_fabric_reset := -e 's/^    reset_quiet <= {reset_quiet\[1:0\], in_reset_sync};/    reset_quiet <= rst_fabric_n ? {reset_quiet[1:0], in_reset_sync} : 3'"'"'b111;/'
ECO5_RUNS.count_stage_skipped := regs_unit
ECO5_SED.count_stage_skipped := -e 's/dropped_count\[i\] = ^(dropped_late >> i)/dropped_count[i] = ^(dropped_sync >> i)/'
ECO5_RUNS.dropped_unmasked := regs_unit
ECO5_SED.dropped_unmasked := -e 's/ & ~dropped_hidden;/;/'
ECO5_RUNS.dropped_hidden_in_reset_only := regs_unit
ECO5_SED.dropped_hidden_in_reset_only := -e 's/$(ECO5_HIDDEN)/assign dropped_hidden = in_reset_sync;/'
ECO5_RUNS.dropped_hidden_quiet_only := regs_unit
ECO5_SED.dropped_hidden_quiet_only := -e 's/$(ECO5_HIDDEN)/assign dropped_hidden = |reset_quiet;/'

ECO5_GOOD_RUNS := $(sort $(foreach name,$(ECO5_MUTANT_NAMES),$(ECO5_RUNS.$(name))))

# One copy of hma_regs.sv per mutant under build/eco5/mutants/NAME, and a
# folder per run. An edit that leaves the file as it was stops the target,
# since the text it looks for has moved.
eco5-mutant-%: eco5-src scripts/gate_netlist.py scripts/eco2_mutant_verdict.py $(ECO5_DESIGN)
	@rm -rf $(ECO5_MUTANTS)/$* && mkdir -p $(ECO5_MUTANTS)/$*
	@cp $(ECO5_REGS) $(ECO5_MUTANTS)/$*/hma_regs.sv
	@test -s $(ECO5_MUTANTS)/cells.v || python3 -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(ECO5_MUTANTS)/cells.v')"
	@if [ "$*" != good ]; then \
	  [ -n "$(ECO5_RUNS.$*)" ] || { echo "mutant $*: no runs listed"; exit 1; }; \
	  sed -i $(ECO5_SED.$*) $(ECO5_MUTANTS)/$*/hma_regs.sv; \
	  ! cmp -s $(ECO5_REGS) $(ECO5_MUTANTS)/$*/hma_regs.sv || { echo "mutant $*: the copy is unchanged"; exit 1; }; \
	fi
	@for test in $(if $(filter good,$*),$(ECO5_GOOD_RUNS),$(ECO5_RUNS.$*)); do \
	  dir=$(ECO5_MUTANTS)/$*/$$test; mkdir -p $$dir; \
	  if [ $$test = regs_unit ]; then \
	    printf '%s\n' $(call eco5_unit_files,$(ECO5_MUTANTS)/$*/hma_regs.sv) > $$dir/files.f; \
	    $(call run_bench,$$dir,$(ECO5_UNIT_TOP)); \
	  else \
	    printf '%s\n' $(ECO5_MUTANTS)/cells.v tb/models/fakeram_256x64.sv \
	      $(patsubst $(ECO5_REGS),$(ECO5_MUTANTS)/$*/hma_regs.sv,$(ECO5_BENCH_FILES)) \
	      +test=$$test +cases=$(ECO5_CASES) > $$dir/files.f; \
	    $(call run_bench,$$dir,hma_tb); \
	  fi; \
	done
	@python3 scripts/eco2_mutant_verdict.py $(ECO5_MUTANTS)/$* $(if $(filter good,$*),--good)

# Every mutant runs, and the target fails on a survivor or on a good copy
# that does not pass.
.PHONY: eco5-mutants
eco5-mutants: eco5-src
	@rm -f $(ECO5_MUTANTS)/cells.v
	@$(MAKE) --no-print-directory eco5-mutant-good
	@survivors=""; for name in $(ECO5_MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory eco5-mutant-$$name || survivors="$$survivors $$name"; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco5-mutants: not caught:$$survivors"; exit 1; fi; \
	echo "eco5-mutants: $(words $(ECO5_MUTANT_NAMES)) of $(words $(ECO5_MUTANT_NAMES)) mutants caught"

# FUNCTION CHECKS OF RELEASE 1.3
# As for 1.2: CI leaves the sign-off mutants out, and eco5-mutants covers
# the mended crossings.
ECO5_BENCH_CONFIG ?= signoff/hma_tile-eco5.toml
ECO5_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ECO5_BENCH_OUT ?= build/signoff/eco5-function
.PHONY: eco5-bench
eco5-bench: eco5-src $(KIT_UPDATE)/banned.tsv
	cd $(ECO5_SRC) && python3 -m pytest -q -p no:cacheprovider model
	signoff run $(ECO5_BENCH_CONFIG) --only $(ECO5_BENCH_CHECKS) -j 4 --out $(ECO5_BENCH_OUT)
