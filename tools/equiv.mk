# EQUIVALENCE
# The stage whose netlist is proved; synth is the synthesized netlist and
# final the ECO stage's, which the Makefile builds.
EQUIV_STAGE_hma_slice ?= final
EQUIV_STAGE_hma_tile ?= final
EQUIV_BUDGET ?= 900
EQUIV_PYTHON ?= python3

# Liberty as synth.tcl reads it, slow corner
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# Clocks and scan
EQUIV_CLOCKS_hma_slice := clk_core
EQUIV_CLOCKS_hma_tile := clk_core clk_fabric
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

# Spare flops taken into use, as INSTANCE=REGISTER: the copy of the netlist
# names each after the synthesized register that it holds.
EQUIV_RENAME_hma_slice ?=
EQUIV_RENAME_hma_tile ?=

# Block pins that the copy of the netlist ties to a constant before the
# proof, as BLOCK.PIN=VALUE. None: the tile's RTL wires the slices' chains as
# the layout does.
EQUIV_TIES_hma_slice :=
EQUIV_TIES_hma_tile :=

define equiv_rules
$(1)_EQUIV := build/$(1)/equiv

# Another netlist can be given by EQUIV_NETLIST_LEVEL, with the folder of its
# synthesis in EQUIV_SYNTH_LEVEL for the hints, and another RTL folder by
# EQUIV_RTL_LEVEL.
EQUIV_SYNTH_$(1) ?= build/$(1)/synth
EQUIV_RTL_$(1) ?= rtl

# Stages write their netlist beside the database, just after it.
ifndef EQUIV_NETLIST_$(1)
ifeq ($$(EQUIV_STAGE_$(1)),synth)
EQUIV_NETLIST_$(1) := $$(EQUIV_SYNTH_$(1))/$(1).v
else ifeq ($$(EQUIV_STAGE_$(1)),final)
EQUIV_NETLIST_$(1) := build/$(1)/final.v
else
EQUIV_NETLIST_$(1) := build/$(1)/$$(EQUIV_STAGE_$(1)).v
$$(EQUIV_NETLIST_$(1)): build/$(1)/$$(EQUIV_STAGE_$(1)).odb
	@test -f $$@ -a ! $$< -nt $$@ || { echo "$$@ is missing or older than $$<: run the $$(EQUIV_STAGE_$(1)) stage of $(1) again"; exit 1; }
endif
endif

$$($(1)_EQUIV)/in/ref.v: $$(wildcard $$(EQUIV_RTL_$(1))/*.sv) tools/equiv.mk
	@mkdir -p $$($(1)_EQUIV)/in
	$$(call run_logged,$$(SYNTH) ref --top $(1) $$(EQUIV_LIBS:%=--lib %) $$(BLACK_BOXES_$(1):%=--blackbox %) \
	  $$(EQUIV_SCAN_OUTPUTS:%=--remove-port %) --threads $$(THREADS) -I $$(EQUIV_RTL_$(1)) -y $$(EQUIV_RTL_$(1)) \
	  --findings $$($(1)_EQUIV)/ref.findings -o $$@ $$(EQUIV_RTL_$(1))/hma_pkg.sv $$(EQUIV_RTL_$(1))/$(1).sv,$$($(1)_EQUIV)/ref.log)

# The proof runs on every call, so no earlier pass stands for another
# netlist. eqcheck refuses a path through a link and inputs in its own
# folder: it runs in the resolved folder with the inputs one below. Exit 0
# alone passes.
.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV)/in/ref.v $$(EQUIV_NETLIST_$(1)) $$(EQUIV_SYNTH_$(1))/$(1).v
	@rm -f $$($(1)_EQUIV)/equivalent $$($(1)_EQUIV)/report.json $$($(1)_EQUIV)/exit_code
	rm -rf $$($(1)_EQUIV)/in/stages
	cp -r $$(EQUIV_SYNTH_$(1))/stages $$($(1)_EQUIV)/in/stages
	$$(call run_logged,$$(EQUIV_PYTHON) tools/equiv_job.py --top $(1) --netlist $$(EQUIV_NETLIST_$(1)) \
	  --copy $$($(1)_EQUIV)/in/netlist.v --reference $$($(1)_EQUIV)/in/ref.v --stages $$($(1)_EQUIV)/in/stages \
	  --job $$($(1)_EQUIV)/job.yaml $$(EQUIV_LIBS:%=--lib %) $$(EQUIV_CLOCKS_$(1):%=--clock %) \
	  $$(EQUIV_CONSTANTS:%=--constant %) $$(EQUIV_SCAN_OUTPUTS:%=--remove-port %) \
	  $$(EQUIV_TIES_$(1):%=--tie-box-pin %) $$(EQUIV_RENAME_$(1):%=--rename-register %) \
	  $$(if $$(EQUIV_RENAME_$(1)),--synth $$(EQUIV_SYNTH_$(1))/$(1).v) --threads $$(THREADS) --budget $$(EQUIV_BUDGET),$$($(1)_EQUIV)/job.log)
	@cd "$$$$(realpath $$($(1)_EQUIV))" && { $$(call prove_equal,job.yaml) > eqcheck.out 2>&1; echo $$$$? > exit_code; }
	@grep -h "Verdict:" $$($(1)_EQUIV)/eqcheck.out || tail -20 $$($(1)_EQUIV)/eqcheck.out
	@test "$$$$(cat $$($(1)_EQUIV)/exit_code)" = 0 -a -s $$($(1)_EQUIV)/report.json || \
	  { echo "$(1): $$(EQUIV_NETLIST_$(1)) is not proved equal to the RTL (exit $$$$(cat $$($(1)_EQUIV)/exit_code))"; exit 1; }
	@echo "$(1): $$(EQUIV_NETLIST_$(1)) proved equal to the RTL" | tee $$($(1)_EQUIV)/equivalent
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: $(LEVELS:%=equiv-%)
