# RELEASE 1.2 BENCH
ECO4_MUTANTS := $(ECO4)/mutants
ECO4_CASES := $(ECO4_SRC)/tests/cases
ECO4_DESIGN := designs/hma_tile-eco4.json
ECO4_BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(ECO4_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
ECO4_REGS := $(ECO4_SRC)/rtl/hma_regs.sv

# MUTANTS
# NAME, the runs that must catch it, and its sed edit of the refused flag,
# its enable bit, irq and their read-back. The good copy has no edit and
# must pass the runs of every mutant.
ECO4_MUTANT_NAMES := clear_wins set_without_hready set_without_hsel set_without_htrans set_one_cycle_late \
  set_by_any_transfer clear_any_size clear_any_value clear_by_bit0 clear_at_enable clear_any_offset \
  enable_ignored enable_from_bit0 irq_cross_enable irq_flags_unqualified irq_acc_done_unqualified \
  irq_combinational reset_keeps_flag reset_keeps_enable status_read_missing enable_read_missing \
  status_read_swapped enable_read_swapped

# The clear term of the refused flag, as sed looks for it and as it writes it
ECO4_CLEAR := word_write && data_addr == ADDR_IRQ_STATUS && ahb_hwdata\[1\]
ECO4_CLEAR_TEXT := word_write \&\& data_addr == ADDR_IRQ_STATUS \&\& ahb_hwdata[1]

ECO4_RUNS.clear_wins := registers
ECO4_SED.clear_wins := -e 's/end else if (refused_accept) begin/end else if (refused_accept \& ~($(ECO4_CLEAR_TEXT))) begin/'
ECO4_RUNS.set_without_hready := registers
ECO4_SED.set_without_hready := -e 's/end else if (refused_accept) begin/end else if (ahb_hsel \& ahb_htrans[1] \& refused) begin/'
ECO4_RUNS.set_without_hsel := registers
ECO4_SED.set_without_hsel := -e 's/end else if (refused_accept) begin/end else if (ahb_hready \& ahb_htrans[1] \& refused) begin/'
ECO4_RUNS.set_without_htrans := registers
ECO4_SED.set_without_htrans := -e 's/end else if (refused_accept) begin/end else if (ahb_hready \& ahb_hsel \& refused) begin/'
ECO4_RUNS.set_one_cycle_late := registers reset_fabric
ECO4_SED.set_one_cycle_late := -e 's/end else if (refused_accept) begin/end else if (error_first) begin/'
ECO4_RUNS.set_by_any_transfer := registers
ECO4_SED.set_by_any_transfer := -e 's/end else if (refused_accept) begin/end else if (ahb_hready \& ahb_hsel \& ahb_htrans[1]) begin/'
ECO4_RUNS.clear_any_size := registers
ECO4_SED.clear_any_size := -e 's/$(ECO4_CLEAR)/data_phase \&\& data_addr == ADDR_IRQ_STATUS \&\& ahb_hwdata[1]/'
ECO4_RUNS.clear_any_value := registers
ECO4_SED.clear_any_value := -e 's/$(ECO4_CLEAR)/word_write \&\& data_addr == ADDR_IRQ_STATUS/'
ECO4_RUNS.clear_by_bit0 := registers
ECO4_SED.clear_by_bit0 := -e 's/$(ECO4_CLEAR)/word_write \&\& data_addr == ADDR_IRQ_STATUS \&\& ahb_hwdata[0]/'
ECO4_RUNS.clear_at_enable := registers
ECO4_SED.clear_at_enable := -e 's/$(ECO4_CLEAR)/word_write \&\& data_addr == ADDR_IRQ_ENABLE \&\& ahb_hwdata[1]/'
ECO4_RUNS.clear_any_offset := registers
ECO4_SED.clear_any_offset := -e 's/$(ECO4_CLEAR)/word_write \&\& ahb_hwdata[1]/'
ECO4_RUNS.enable_ignored := registers
ECO4_SED.enable_ignored := -e 's/| (irq_refused & irq_enable_refused);/| irq_refused;/'
ECO4_RUNS.enable_from_bit0 := registers
ECO4_SED.enable_from_bit0 := -e 's/irq_enable_refused <= ahb_hwdata\[1\];/irq_enable_refused <= ahb_hwdata[0];/'
ECO4_RUNS.irq_cross_enable := registers
ECO4_SED.irq_cross_enable := -e 's/irq <= (irq_status & irq_enable) | (irq_refused & irq_enable_refused);/irq <= (irq_status | irq_refused) \& (irq_enable | irq_enable_refused);/'
ECO4_RUNS.irq_flags_unqualified := registers
ECO4_SED.irq_flags_unqualified := -e 's/irq <= (irq_status & irq_enable) | (irq_refused & irq_enable_refused);/irq <= irq_status | irq_refused;/'
ECO4_RUNS.irq_acc_done_unqualified := registers
ECO4_SED.irq_acc_done_unqualified := -e 's/irq <= (irq_status & irq_enable) |/irq <= irq_status |/'
ECO4_RUNS.irq_combinational := registers
ECO4_SED.irq_combinational := -e 's/^  logic irq_refused;/  logic irq_refused;\n  logic irq_late;/' \
  -e 's/^      irq <= /      irq_late <= /' \
  -e 's/^  \/\/ READ DATA/  assign irq = (irq_status \& irq_enable) | (irq_refused \& irq_enable_refused);\n\n  \/\/ READ DATA/'
ECO4_RUNS.reset_keeps_flag := reset_fabric
ECO4_SED.reset_keeps_flag := -e '0,/irq_refused <= 1'"'"'b0;/s//irq_refused <= irq_refused;/'
ECO4_RUNS.reset_keeps_enable := reset_fabric
ECO4_SED.reset_keeps_enable := -e 's/irq_enable_refused <= 1'"'"'b0;/irq_enable_refused <= irq_enable_refused;/'
ECO4_RUNS.status_read_missing := registers
ECO4_SED.status_read_missing := -e 's/ahb_hrdata\[1\] = irq_refused;/ahb_hrdata[1] = 1'"'"'b0;/'
ECO4_RUNS.enable_read_missing := registers
ECO4_SED.enable_read_missing := -e 's/ahb_hrdata\[1\] = irq_enable_refused;/ahb_hrdata[1] = 1'"'"'b0;/'
ECO4_RUNS.status_read_swapped := registers
ECO4_SED.status_read_swapped := -e 's/ahb_hrdata\[0\] = irq_status;/ahb_hrdata[0] = irq_refused;/' \
  -e 's/ahb_hrdata\[1\] = irq_refused;/ahb_hrdata[1] = irq_status;/'
ECO4_RUNS.enable_read_swapped := registers
ECO4_SED.enable_read_swapped := -e 's/ahb_hrdata\[0\] = irq_enable;/ahb_hrdata[0] = irq_enable_refused;/' \
  -e 's/ahb_hrdata\[1\] = irq_enable_refused;/ahb_hrdata[1] = irq_enable;/'

ECO4_GOOD_RUNS := $(sort $(foreach name,$(ECO4_MUTANT_NAMES),$(ECO4_RUNS.$(name))))

# One copy of hma_regs.sv per mutant under build/eco4/mutants/NAME, and a
# folder per run. The copy named good has no edit and runs every run that a
# mutant relies on. An edit that leaves the file as it was stops the target,
# since the text it looks for has moved.
eco4-mutant-%: eco4-src scripts/gate_netlist.py scripts/eco2_mutant_verdict.py $(ECO4_DESIGN)
	@rm -rf $(ECO4_MUTANTS)/$* && mkdir -p $(ECO4_MUTANTS)/$*
	@cp $(ECO4_REGS) $(ECO4_MUTANTS)/$*/hma_regs.sv
	@test -s $(ECO4_MUTANTS)/cells.v || python3 -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(ECO4_MUTANTS)/cells.v')"
	@if [ "$*" != good ]; then \
	  [ -n "$(ECO4_RUNS.$*)" ] || { echo "mutant $*: no runs listed"; exit 1; }; \
	  sed -i $(ECO4_SED.$*) $(ECO4_MUTANTS)/$*/hma_regs.sv; \
	  ! cmp -s $(ECO4_REGS) $(ECO4_MUTANTS)/$*/hma_regs.sv || { echo "mutant $*: the copy is unchanged"; exit 1; }; \
	fi
	@for test in $(if $(filter good,$*),$(ECO4_GOOD_RUNS),$(ECO4_RUNS.$*)); do \
	  dir=$(ECO4_MUTANTS)/$*/$$test; mkdir -p $$dir; \
	  printf '%s\n' $(ECO4_MUTANTS)/cells.v tb/models/fakeram_256x64.sv \
	    $(patsubst $(ECO4_REGS),$(ECO4_MUTANTS)/$*/hma_regs.sv,$(ECO4_BENCH_FILES)) \
	    +test=$$test +cases=$(ECO4_CASES) > $$dir/files.f; \
	  $(call run_bench,$$dir,hma_tb); \
	done
	@python3 scripts/eco2_mutant_verdict.py $(ECO4_MUTANTS)/$* $(if $(filter good,$*),--good)

# Every mutant runs, and the target fails on a survivor or on a good copy
# that does not pass.
.PHONY: eco4-mutants
eco4-mutants: eco4-src
	@rm -f $(ECO4_MUTANTS)/cells.v
	@$(MAKE) --no-print-directory eco4-mutant-good
	@survivors=""; for name in $(ECO4_MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory eco4-mutant-$$name || survivors="$$survivors $$name"; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco4-mutants: not caught:$$survivors"; exit 1; fi; \
	echo "eco4-mutants: $(words $(ECO4_MUTANT_NAMES)) of $(words $(ECO4_MUTANT_NAMES)) mutants caught"

# FUNCTION CHECKS OF RELEASE 1.2
# As for 1.1: CI leaves the sign-off mutants out, and eco4-mutants covers
# the new logic.
ECO4_BENCH_CONFIG ?= signoff/hma_tile-eco4.toml
ECO4_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ECO4_BENCH_OUT ?= build/signoff/eco4-function
.PHONY: eco4-bench
eco4-bench: eco4-src $(KIT_UPDATE)/banned.tsv
	cd $(ECO4_SRC) && python3 -m pytest -q -p no:cacheprovider model
	signoff run $(ECO4_BENCH_CONFIG) --only $(ECO4_BENCH_CHECKS) -j 4 --out $(ECO4_BENCH_OUT)
