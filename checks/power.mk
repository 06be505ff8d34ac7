# SRAM EVERY-CYCLE POWER
# From the platform's view, at the core period, against the per-SRAM budget.
# The clock tables are read at the 60 ps clock slew limit, the slowest edge
# that a legal tree gives the SRAM clock pin.
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
SRAM_ARGS := --period-ns 0.714 --clock-slew-ns 0.060

.PHONY: sram-power sram-power-fault
sram-power:
	python3 scripts/sram_power.py --lib $(SRAM_LIB) $(SRAM_ARGS) --limit-mw 3

# A budget of 5 mW passes the view's figure, and one of 2 mW fails with it.
# A copy whose clock energy rises from 1 pJ per edge at 9 ps to 3 pJ at 227 ps
# passes 3 mW at 9 ps (2.930 mW) and fails it at 60 ps (4.241 mW). A copy with
# one clock value for two slews, and a missing view, fail.
SRAM_FAULT := build/checks/sram-power-fault
sram-power-fault:
	@mkdir -p $(SRAM_FAULT)
	sed 's/"1.345, 1.345"/"1.000, 3.000"/' $(SRAM_LIB) > $(SRAM_FAULT)/sloped.lib
	sed 's/"1.345, 1.345"/"1.345"/' $(SRAM_LIB) > $(SRAM_FAULT)/short.lib
	python3 scripts/sram_power.py --lib $(SRAM_LIB) $(SRAM_ARGS) --limit-mw 5
	! python3 scripts/sram_power.py --lib $(SRAM_LIB) $(SRAM_ARGS) --limit-mw 2
	python3 scripts/sram_power.py --lib $(SRAM_FAULT)/sloped.lib --period-ns 0.714 --clock-slew-ns 0.009 --limit-mw 3
	! python3 scripts/sram_power.py --lib $(SRAM_FAULT)/sloped.lib $(SRAM_ARGS) --limit-mw 3
	! python3 scripts/sram_power.py --lib $(SRAM_FAULT)/short.lib $(SRAM_ARGS) --limit-mw 5
	! python3 scripts/sram_power.py --lib $(SRAM_FAULT)/missing.lib $(SRAM_ARGS) --limit-mw 5

# TILE DROP AT THE TILE'S OWN CELLS
# From the voltage files of the tile's sign-off run; the sign-off charges
# each slice at a single node, which this check reports without judging.
TILE_IR_RUN ?= build/signoff/hma_tile
TILE_IR_ARGS := --macro hma_slice --volts 0.7 --limit-pct 2.0

.PHONY: tile-ir tile-ir-fault
tile-ir:
	python3 scripts/tile_ir.py --ir $(TILE_IR_RUN)/ir --def build/hma_tile/final.def $(TILE_IR_ARGS)

# A cell 21 mV down on VDD (3%) fails, the same files with it at 7 mV
# (1%) pass, and a missing voltage file fails.
TILE_IR_FAULT := build/checks/tile-ir-fault
tile-ir-fault:
	@mkdir -p $(TILE_IR_FAULT)/bad $(TILE_IR_FAULT)/good
	@printf 'COMPONENTS 2 ;\n    - u_slice_0 hma_slice + FIXED ( 0 0 ) N ;\n    - cell_a BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n' > $(TILE_IR_FAULT)/tile.def
	@for kind in bad good; do \
	  volts=$$([ $$kind = bad ] && echo 0.679 || echo 0.693); \
	  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_slice_0,VDD,M1,1.0,1.0,0.600\ncell_a,VDD,M1,2.0,2.0,%s\n' $$volts > $(TILE_IR_FAULT)/$$kind/VDD.voltage.csv; \
	  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_slice_0,VSS,M1,1.0,1.0,0.050\ncell_a,VSS,M1,2.0,2.0,0.003\n' > $(TILE_IR_FAULT)/$$kind/VSS.voltage.csv; \
	done
	python3 scripts/tile_ir.py --ir $(TILE_IR_FAULT)/good --def $(TILE_IR_FAULT)/tile.def $(TILE_IR_ARGS)
	! python3 scripts/tile_ir.py --ir $(TILE_IR_FAULT)/bad --def $(TILE_IR_FAULT)/tile.def $(TILE_IR_ARGS)
	! python3 scripts/tile_ir.py --ir $(TILE_IR_FAULT)/missing --def $(TILE_IR_FAULT)/tile.def $(TILE_IR_ARGS)
