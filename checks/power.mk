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
TILE_LAYOUT ?= build/hma_tile
SLICE_LAYOUT ?= build/hma_slice
TILE_IR_ARGS := --macro hma_slice --volts 0.7 --limit-pct 2.0

.PHONY: tile-ir tile-ir-fault
tile-ir:
	python3 scripts/tile_ir.py --ir $(TILE_IR_RUN)/ir --def $(TILE_LAYOUT)/final.def $(TILE_IR_ARGS)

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

# TILE DROP AT THE SLICE PINS
# Each slice is cut into parts one M5 pin strap of each net wide, and each
# part is charged the power of the slice's own sign-off run that lands in it,
# with each SRAM's every-cycle power spread over the SRAM. The place-and-route
# tool's drop analysis solves the final tile with these parts, and the script
# judges its voltage files and the totals against the tile's configuration.
DROP_STANDIN ?= build/checks/drop-standin
DROP_TILE_RUN ?= build/signoff/hma_tile
DROP_SLICE_RUN ?= build/signoff/hma_slice
DROP_STANDIN_PARTS ?= 32 16
DROP_STANDIN_MACRO_MW ?=
DROP_STANDIN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)
DROP_CONFIG ?= signoff/hma_tile.toml
DROP_STANDIN_JUDGE = --config $(DROP_CONFIG) --macro hma_slice --volts 0.7 \
  --limit-pct 2.0 --total-limit-pct 3.0 --headroom-pct 1.8

.PHONY: tile-drop-standin tile-drop-standin-fault
tile-drop-standin:
	@mkdir -p $(DROP_STANDIN)
	@rm -f $(DROP_STANDIN)/parts.tsv $(DROP_STANDIN)/*.voltage.csv
	python3 scripts/tile_drop_standin.py parts --tile-def $(TILE_LAYOUT)/final.def --macro hma_slice \
	  --slice-def $(SLICE_LAYOUT)/final.def --slice-power $(DROP_SLICE_RUN)/power/instances.tsv \
	  --slice-config signoff/hma_slice.common.toml $(DROP_STANDIN_LEFS:%=--lef %) --parts $(DROP_STANDIN_PARTS) \
	  $(DROP_STANDIN_MACRO_MW:%=--macro-mw %) --out $(DROP_STANDIN)/parts.tsv
	@for net in VDD VSS; do \
	  $(call drop_at_parts,$(TILE_LAYOUT)/final.odb,$$net,$(DROP_STANDIN)/parts.tsv,$(DROP_TILE_RUN)/power/instances.tsv,signoff/hma_tile.bumps.toml,$(DROP_STANDIN)) \
	    > $(DROP_STANDIN)/$$net.log 2>&1 || { tail -20 $(DROP_STANDIN)/$$net.log; exit 1; }; \
	  echo "$$net: $$(grep -h 'Percentage drop' $(DROP_STANDIN)/$$net.log)"; \
	done
	python3 scripts/tile_drop_standin.py judge --parts $(DROP_STANDIN)/parts.tsv --voltages $(DROP_STANDIN) \
	  --slice-ir $(DROP_SLICE_RUN)/ir $(DROP_STANDIN_JUDGE)

# Hand-written files of one slice in two parts. The good set passes, and so
# does a cell 13.3 mV down (1.9%) until the 1.8% headroom is given as the
# limit. A part 21 mV down (3%), a line that does not parse, a file without
# terminals, a missing file and parts 10 mW short of the configured slice
# each fail with their own message.
DROP_STANDIN_FAULT := $(DROP_STANDIN)/fault
DROP_STANDIN_FAULT_JUDGE = python3 scripts/tile_drop_standin.py judge --config $(DROP_STANDIN_FAULT)/tile.toml \
  --macro hma_slice --volts 0.7 --limit-pct 2.0 --total-limit-pct 3.0 --headroom-pct 1.8 \
  --slice-ir $(DROP_STANDIN_FAULT)/slice
# $(call standin_expect_failure,NAME,ARGUMENTS,MESSAGE)
standin_expect_failure = $(DROP_STANDIN_FAULT_JUDGE) $(2) > $(DROP_STANDIN_FAULT)/$(1).out; \
  test $$? -eq 1 && grep '$(3)' $(DROP_STANDIN_FAULT)/$(1).out
tile-drop-standin-fault:
	@rm -rf $(DROP_STANDIN_FAULT)
	@mkdir -p $(addprefix $(DROP_STANDIN_FAULT)/,slice good part_down unparsed empty cell_high)
	@printf '[power]\nmacro_mw.hma_slice = 59.3\n' > $(DROP_STANDIN_FAULT)/tile.toml
	@for kind in good short; do \
	  watts=$$([ $$kind = good ] && echo 2.965e-02 || echo 2.465e-02); \
	  printf 'part\tslice\tcolumn\trow\tx0\ty0\tx1\ty1\twatts\n' > $(DROP_STANDIN_FAULT)/$$kind.tsv; \
	  for row in 0 1; do \
	    printf 'part_u_slice_0_0_%s\tu_slice_0\t0\t%s\t0.000\t%s.000\t1.000\t%s.000\t%s\n' \
	      $$row $$row $$row $$((row + 1)) $$watts >> $(DROP_STANDIN_FAULT)/$$kind.tsv; \
	  done; \
	done
	@header='Instance,Terminal,Layer,X location,Y location,Voltage'; \
	vdd() { printf "$$header\ncell_a,VDD,M1,2.0,2.0,%s\npart_u_slice_0_0_0,VDD,M1,0.5,0.5,%s\npart_u_slice_0_0_1,VDD,M1,0.5,1.5,0.694\n" $$1 $$2 > $(DROP_STANDIN_FAULT)/$$3/VDD.voltage.csv; }; \
	vss() { printf "$$header\ncell_a,VSS,M1,2.0,2.0,0.007\npart_u_slice_0_0_0,VSS,M1,0.5,0.5,0.007\npart_u_slice_0_0_1,VSS,M1,0.5,1.5,0.006\n" > $(DROP_STANDIN_FAULT)/$$1/VSS.voltage.csv; }; \
	printf "$$header\ncell_b,VDD,M1,1.0,1.0,0.697\n" > $(DROP_STANDIN_FAULT)/slice/VDD.voltage.csv; \
	printf "$$header\ncell_b,VSS,M1,1.0,1.0,0.003\n" > $(DROP_STANDIN_FAULT)/slice/VSS.voltage.csv; \
	vdd 0.693 0.693 good; vss good; \
	vdd 0.693 0.679 part_down; vss part_down; \
	vdd 0.693 0.69x unparsed; vss unparsed; \
	printf "$$header\n" > $(DROP_STANDIN_FAULT)/empty/VDD.voltage.csv; vss empty; \
	vdd 0.6867 0.693 cell_high; vss cell_high
	$(DROP_STANDIN_FAULT_JUDGE) --parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/good
	$(DROP_STANDIN_FAULT_JUDGE) --parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/cell_high
	$(call standin_expect_failure,headroom,--parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/cell_high --limit-pct 1.8,FAIL VDD tile cells)
	$(call standin_expect_failure,part_down,--parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/part_down,FAIL VDD slice pins:)
	$(call standin_expect_failure,unparsed,--parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/unparsed,unparsed line)
	$(call standin_expect_failure,empty,--parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/empty,no terminals)
	$(call standin_expect_failure,missing,--parts $(DROP_STANDIN_FAULT)/good.tsv --voltages $(DROP_STANDIN_FAULT)/missing,No such file)
	$(call standin_expect_failure,short,--parts $(DROP_STANDIN_FAULT)/short.tsv --voltages $(DROP_STANDIN_FAULT)/good,FAIL u_slice_0: 49.300 mW)
