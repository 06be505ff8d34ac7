# GATE-LEVEL SIMULATION
SIMCHECK := build/simcheck
SIMCHECK_PYTHON ?= python3
SIMCHECK_TIMEOUT ?= 900
SIMCHECK_NETLIST_hma_slice ?= build/hma_slice/final.v
SIMCHECK_NETLIST_hma_tile ?= build/hma_tile/final.v

SIMCHECK_SCRIPTS := scripts/gate_netlist.py scripts/scan_flush.py scripts/four_state.py
SCAN_BENCH := tb/scan/scan_flush_checker.sv tb/scan/slice_flush_tb.sv tb/scan/tile_flush_tb.sv tb/models/fakeram_256x64.sv
RESET_BENCH := tb/scan/reset_x_tb.sv tb/models/fakeram_256x64.sv

# The simulator's exit code is kept for the verdict, which also fails a
# time-out (124).
# $(call run_bench,FOLDER,TOP)
run_bench = timeout $(SIMCHECK_TIMEOUT) $(call simulate_netlist,$(1)/files.f,$(2),1) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.exit

# SCAN SHIFT
# The damaged runs break one link in a copy of the level's own netlist:
# CHAIN:FLOP:tie puts that flop's scan input on 0, CHAIN:FLOP:skip takes the
# flop out by joining the next scan input to its own.
SCAN_DAMAGE_hma_slice ?= 3:900:tie
SCAN_DAMAGE_hma_tile ?= 8:100:skip
SCAN_NETLISTS_hma_slice := $(SIMCHECK_NETLIST_hma_slice)
SCAN_NETLISTS_hma_tile := $(SIMCHECK_NETLIST_hma_tile) $(SIMCHECK_NETLIST_hma_slice)
SCAN_ARGUMENTS_hma_slice := --slice-netlist $(SIMCHECK_NETLIST_hma_slice)
SCAN_ARGUMENTS_hma_tile := --netlist $(SIMCHECK_NETLIST_hma_tile) --slice-netlist $(SIMCHECK_NETLIST_hma_slice)

define scan_flush_rules
.PHONY: scan-flush-$(1) scan-flush-$(1)-fault
scan-flush-$(1): $$(SCAN_NETLISTS_$(1)) $$(SIMCHECK_SCRIPTS) $$(SCAN_BENCH)
	$$(SIMCHECK_PYTHON) scripts/scan_flush.py prepare --level $(1) $$(SCAN_ARGUMENTS_$(1)) --out $$(SIMCHECK)/scan-$(1)
	@$$(call run_bench,$$(SIMCHECK)/scan-$(1),$(2))
	@$$(SIMCHECK_PYTHON) scripts/scan_flush.py verdict --out $$(SIMCHECK)/scan-$(1)

scan-flush-$(1)-fault: $$(SCAN_NETLISTS_$(1)) $$(SIMCHECK_SCRIPTS) $$(SCAN_BENCH)
	$$(SIMCHECK_PYTHON) scripts/scan_flush.py prepare --level $(1) $$(SCAN_ARGUMENTS_$(1)) \
	  --damage $$(SCAN_DAMAGE_$(1)) --out $$(SIMCHECK)/scan-$(1)-fault
	@$$(call run_bench,$$(SIMCHECK)/scan-$(1)-fault,$(2))
	@$$(SIMCHECK_PYTHON) scripts/scan_flush.py verdict --expect-fail --out $$(SIMCHECK)/scan-$(1)-fault
endef
$(eval $(call scan_flush_rules,hma_slice,slice_flush_tb))
$(eval $(call scan_flush_rules,hma_tile,tile_flush_tb))

# A copy of the tile whose mesh_tx_valid no longer sees test_mode must fail
# the watch on the mesh outputs.
.PHONY: scan-flush-hma_tile-ungated
scan-flush-hma_tile-fault: scan-flush-hma_tile-ungated
scan-flush-hma_tile-ungated: $(SCAN_NETLISTS_hma_tile) $(SIMCHECK_SCRIPTS) $(SCAN_BENCH)
	$(SIMCHECK_PYTHON) scripts/scan_flush.py prepare --level hma_tile $(SCAN_ARGUMENTS_hma_tile) \
	  --ungate mesh_tx_valid --out $(SIMCHECK)/scan-hma_tile-ungated
	@$(call run_bench,$(SIMCHECK)/scan-hma_tile-ungated,tile_flush_tb)
	@$(SIMCHECK_PYTHON) scripts/scan_flush.py verdict --expect-fail --out $(SIMCHECK)/scan-hma_tile-ungated

.PHONY: scan-flush scan-flush-fault
scan-flush: scan-flush-hma_slice scan-flush-hma_tile
scan-flush-fault: scan-flush-hma_slice-fault scan-flush-hma_tile-fault

# FOUR-STATE RESET
# The tile netlist with its slices, and the RTL. The damaged runs are a copy
# of the netlist whose irq flop never loads its reset value, and a run
# without any reset.
RESET_NETLISTS := $(SIMCHECK_NETLIST_hma_tile) $(SIMCHECK_NETLIST_hma_slice)
RESET_ARGUMENTS := --mode netlist --netlist $(SIMCHECK_NETLIST_hma_tile) --slice-netlist $(SIMCHECK_NETLIST_hma_slice)
RESET_CUT_OUTPUT ?= irq

.PHONY: four-state four-state-rtl four-state-fault
four-state: $(RESET_NETLISTS) $(SIMCHECK_SCRIPTS) $(RESET_BENCH)
	$(SIMCHECK_PYTHON) scripts/four_state.py prepare $(RESET_ARGUMENTS) --out $(SIMCHECK)/four-state
	@$(call run_bench,$(SIMCHECK)/four-state,reset_x_tb)
	@$(SIMCHECK_PYTHON) scripts/four_state.py verdict --out $(SIMCHECK)/four-state

FOUR_STATE_DESIGN ?= designs/hma_tile.json
four-state-rtl: $(RTL) $(FOUR_STATE_DESIGN) $(SIMCHECK_SCRIPTS) $(RESET_BENCH)
	$(SIMCHECK_PYTHON) scripts/four_state.py prepare --mode rtl --design $(FOUR_STATE_DESIGN) --out $(SIMCHECK)/four-state-rtl
	@$(call run_bench,$(SIMCHECK)/four-state-rtl,reset_x_tb)
	@$(SIMCHECK_PYTHON) scripts/four_state.py verdict --out $(SIMCHECK)/four-state-rtl

four-state-fault: $(RESET_NETLISTS) $(SIMCHECK_SCRIPTS) $(RESET_BENCH)
	$(SIMCHECK_PYTHON) scripts/four_state.py prepare $(RESET_ARGUMENTS) --cut-reset $(RESET_CUT_OUTPUT) \
	  --out $(SIMCHECK)/four-state-cut
	@$(call run_bench,$(SIMCHECK)/four-state-cut,reset_x_tb)
	@$(SIMCHECK_PYTHON) scripts/four_state.py verdict --expect-fail --out $(SIMCHECK)/four-state-cut
	$(SIMCHECK_PYTHON) scripts/four_state.py prepare $(RESET_ARGUMENTS) --reset-cycles 0 --out $(SIMCHECK)/four-state-no-reset
	@$(call run_bench,$(SIMCHECK)/four-state-no-reset,reset_x_tb)
	@$(SIMCHECK_PYTHON) scripts/four_state.py verdict --expect-fail --out $(SIMCHECK)/four-state-no-reset

.PHONY: simcheck simcheck-fault
simcheck: scan-flush four-state four-state-rtl
simcheck-fault: scan-flush-fault four-state-fault

# WRITE BUFFER FAULTS
# Copies of the RTL whose scheduler drops the parked line, or holds the write
# engine while a line is parked. The first must fail the read-backs of the
# write buffer burst scenario (run model) and of the O2 lines (run directed),
# the second the receive credits of O2 (run directed).
BENCH_FAULT := build/tb-fault
BENCH_FILES = $(shell $(SIMCHECK_PYTHON) -c "import json; d = json.load(open('designs/hma_tile.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_DROP_SED := -e 's/buf_valid <= (buf_valid \& ~buf_write) | new_park;/buf_valid <= buf_valid \& ~buf_write;/'
BENCH_STALL_SED := -e '/^  logic  *buf_valid;$$/d' \
  -e 's/^  assign take = \(.*\) \& dq_head_valid;$$/  logic buf_valid;\n  assign take = \1 \& dq_head_valid \& ~buf_valid;/'

# $(call bench_fault,NAME,SED,TEST,EXPECTED_ERROR)
define bench_fault
	rm -rf $(BENCH_FAULT)/$(1) && mkdir -p $(BENCH_FAULT)/$(1)/rtl
	cp rtl/*.sv $(BENCH_FAULT)/$(1)/rtl/
	sed -i $(2) $(BENCH_FAULT)/$(1)/rtl/hma_scheduler.sv
	@! cmp -s rtl/hma_scheduler.sv $(BENCH_FAULT)/$(1)/rtl/hma_scheduler.sv || { echo "bench fault $(1): the copy is unchanged"; exit 1; }
	$(SIMCHECK_PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(BENCH_FAULT)/$(1)/cells.v')"
	printf '%s\n' $(BENCH_FAULT)/$(1)/cells.v tb/models/fakeram_256x64.sv \
	  $(patsubst rtl/%,$(BENCH_FAULT)/$(1)/rtl/%,$(BENCH_FILES)) +test=$(3) > $(BENCH_FAULT)/$(1)/files.f
	@$(call run_bench,$(BENCH_FAULT)/$(1),hma_tb)
	@grep -q '^BENCH FAIL' $(BENCH_FAULT)/$(1)/sim.log && grep -q '$(4)' $(BENCH_FAULT)/$(1)/sim.log \
	  && ! grep -qx 0 $(BENCH_FAULT)/$(1)/sim.exit \
	  && echo "bench fault $(1): the bench fails as expected ($$(grep -m1 '$(4)' $(BENCH_FAULT)/$(1)/sim.log))" \
	  || { echo "bench fault $(1): the bench did not fail on '$(4)'"; tail -5 $(BENCH_FAULT)/$(1)/sim.log; exit 1; }
endef

.PHONY: bench-write-buffer-fault
bench-write-buffer-fault: $(RTL) designs/hma_tile.json scripts/gate_netlist.py
	$(call bench_fault,drop,$(BENCH_DROP_SED),model,response mismatch)
	$(call bench_fault,drop-directed,$(BENCH_DROP_SED),directed,response mismatch)
	$(call bench_fault,stall,$(BENCH_STALL_SED),directed,receive credits per cycle)

# SNAPSHOT FAULT
# A copy of the RTL whose scheduler takes the core copy of the registers in
# every cycle but the one in which an ACC starts, so that the shape check and
# the run read the core copy up to four cycles after the start. Run acc must
# fail on it with an ERROR for an ACC whose COMMIT reaches the core copy in
# the first cycles of the check.
BENCH_SNAPSHOT_SED := -e 's/^    if (acc_ready) begin$$/    if (!(acc_ready)) begin/'

.PHONY: bench-snapshot-fault
bench-snapshot-fault: $(RTL) designs/hma_tile.json scripts/gate_netlist.py
	$(call bench_fault,snapshot,$(BENCH_SNAPSHOT_SED),acc,unexpected ERROR response)

# BOOTH MULTIPLY
# One column's multiply over every signed weight and activation pair, on the
# RTL and on two copies of it. The copy whose digits 101 and 110 lose their
# negative mark must fail. The copy that marks the digit 111 negative is the
# surviving mutant, and must pass, which shows it equivalent.
BOOTH := build/booth
BOOTH_BENCH := tb/booth/booth_exhaustive_tb.sv
BOOTH_FILES := hma_pkg.sv hma_clock_gate.sv hma_mac_column.sv
BOOTH_SIGN_SED := -e 's/!(weight\[2\*digit+1\] \&\& weight\[2\*digit\])/!(weight[2*digit+1] || weight[2*digit])/'
BOOTH_MUTANT_SED := -e 's/weight\[2\*digit+2\] \&\& !(weight\[2\*digit+1\] \&\& weight\[2\*digit\]);/weight[2*digit+2];/'

# $(call booth_run,NAME,RTL_FOLDER)
define booth_run
	$(SIMCHECK_PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); from gate_netlist import write_cell_models; write_cell_models('$(BOOTH)/$(1)/cells.v')"
	printf '%s\n' $(BOOTH)/$(1)/cells.v $(addprefix $(2)/,$(BOOTH_FILES)) $(BOOTH_BENCH) > $(BOOTH)/$(1)/files.f
	@$(call run_bench,$(BOOTH)/$(1),booth_exhaustive_tb)
endef

# $(call booth_copy,NAME,SED)
define booth_copy
	rm -rf $(BOOTH)/$(1) && mkdir -p $(BOOTH)/$(1)/rtl
	cp rtl/*.sv $(BOOTH)/$(1)/rtl/
	sed -i $(2) $(BOOTH)/$(1)/rtl/hma_mac_column.sv
	@! cmp -s rtl/hma_mac_column.sv $(BOOTH)/$(1)/rtl/hma_mac_column.sv || { echo "booth $(1): the copy is unchanged"; exit 1; }
	$(call booth_run,$(1),$(BOOTH)/$(1)/rtl)
endef

# $(call booth_passes,NAME)
booth_passes = grep -q '^BOOTH PASS' $(BOOTH)/$(1)/sim.log && grep -qx 0 $(BOOTH)/$(1)/sim.exit \
  && echo "booth $(1): $$(grep -m1 '^BOOTH [0-9]' $(BOOTH)/$(1)/sim.log)" \
  || { echo "booth $(1): the comparison did not pass"; tail -12 $(BOOTH)/$(1)/sim.log; exit 1; }

# $(call booth_fails,NAME)
booth_fails = grep -q '^BOOTH FAIL' $(BOOTH)/$(1)/sim.log && ! grep -qx 0 $(BOOTH)/$(1)/sim.exit \
  && echo "booth $(1): the comparison fails as expected ($$(grep -m1 '^BOOTH [0-9]' $(BOOTH)/$(1)/sim.log))" \
  || { echo "booth $(1): the comparison did not fail"; tail -12 $(BOOTH)/$(1)/sim.log; exit 1; }

.PHONY: booth-exhaustive booth-exhaustive-fault
booth-exhaustive: $(addprefix rtl/,$(BOOTH_FILES)) $(BOOTH_BENCH) scripts/gate_netlist.py
	rm -rf $(BOOTH)/rtl && mkdir -p $(BOOTH)/rtl
	$(call booth_run,rtl,rtl)
	@$(call booth_passes,rtl)

booth-exhaustive-fault: $(RTL) $(BOOTH_BENCH) scripts/gate_netlist.py
	$(call booth_copy,sign,$(BOOTH_SIGN_SED))
	@$(call booth_fails,sign)
	$(call booth_copy,mutant,$(BOOTH_MUTANT_SED))
	@$(call booth_passes,mutant)
