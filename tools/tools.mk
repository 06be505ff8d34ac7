# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_TOP,BLACK_BOXES)
SYNTH := gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)"

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT)
PNR := laypnr
place_and_route = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -exit $(1)

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
SIM := poppy
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_netlist,FILE_LIST,TOP,SEED)
# Untimed: the specify blocks of the cell models are left out.
SIM_THREADS ?= 4
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# EQUIVALENCE
# $(call prove_equal,JOB)
EQUIV := eqcheck
prove_equal = $(EQUIV) --config $(1)

TOOL_VERSIONS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# DROP AT THE SLICE PINS
# $(call drop_at_parts,ODB,NET,PARTS,CELL_POWER,BUMPS,OUT_DIR)
DROP_THREADS ?= 4
drop_at_parts = ODB=$(1) NET=$(2) PARTS=$(3) POWER_TSV=$(4) BUMPS=$(5) OUT=$(6) THREADS=$(DROP_THREADS) \
  $(PNR) -exit tools/drop_standin.tcl
