# SPARE CELLS
# The spares of the 1.2 base against the layouts they were added to: the
# kit-updated slice and the 1.1 tile. The checks read the DEFs alone and
# build nothing; a missing layout fails them.
SPARE_SLICE_BEFORE ?= $(ECO_SLICE)/final.def
SPARE_SLICE_AFTER ?= $(ECO3)/hma_slice/final.def
SPARE_TILE_BEFORE ?= $(ECO2_TILE)/final.def
SPARE_TILE_AFTER ?= $(ECO3)/hma_tile/final.def
SPARE_SLICE_LEF ?= $(ECO_SLICE_VIEWS)/hma_slice.lef
SPARE_LEFS := $(foreach lef,asap7_tech_1x_201209.lef $(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  fakeram_256x64.lef,--lef $(UPDATED_KIT)/lef/$(lef)) --lef $(SPARE_SLICE_LEF)

SPARE_CLOCK := python3 scripts/spare_clock.py $(SPARE_LEFS)
SPARE_REPORT := python3 scripts/spare_report.py $(SPARE_LEFS) --banned $(KIT_UPDATE)/banned.tsv
SPARE_REPORT_SLICE = $(SPARE_REPORT) hma_slice $(SPARE_SLICE_BEFORE) $(1) \
  --frozen build/hma_slice/final.def --frozen-report build/hma_slice/reports/place.utilization

.PHONY: spare-clock spare-clock-fault spare-report spare-report-fault

# CLOCKS OF THE SPARE FLOPS
spare-clock:
	$(SPARE_CLOCK) hma_slice=$(SPARE_SLICE_AFTER) hma_tile=$(SPARE_TILE_AFTER)

# The slice passes, and fails once the first spare flop's clock pin is moved
# onto the output of a clock gate. The gate is the first one whose name
# needs no escapes.
SPARE_CLOCK_FAULT := build/checks/spares-clock-fault
SPARE_FAULT_DEF ?= $(SPARE_SLICE_AFTER)
spare-clock-fault:
	@mkdir -p $(SPARE_CLOCK_FAULT)
	@flop=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[a-z]*_[0-9][0-9]_flop_[0-9]\) .*/\1/p' $(SPARE_FAULT_DEF) | head -1); \
	gate=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([A-Za-z0-9_.]*\) ICG[^ ]* .*/\1/p' $(SPARE_FAULT_DEF) | head -1); \
	net=$$(awk -v gate="$$gate" '/^NETS /,/^END NETS/ { if ($$1 == "-") net = $$2; if (index($$0, "( " gate " GCLK )")) { print net; exit } }' $(SPARE_FAULT_DEF)); \
	[ -n "$$flop" ] && [ -n "$$gate" ] && [ -n "$$net" ] || { echo "$(SPARE_FAULT_DEF): no spare flop, clock gate or gated net"; exit 1; }; \
	echo "$$flop CLK onto $$net, the output of $$gate"; \
	sed "s/ ( $$flop CLK )//" $(SPARE_FAULT_DEF) | awk -v flop="$$flop" -v net="$$net" \
	  '/^NETS /,/^END NETS/ { if ($$1 == "-" && $$2 == net) { end = index($$0, net) + length(net); $$0 = substr($$0, 1, end - 1) " ( " flop " CLK )" substr($$0, end) } } { print }' \
	  > $(SPARE_CLOCK_FAULT)/gated.def
	@if cmp -s $(SPARE_FAULT_DEF) $(SPARE_CLOCK_FAULT)/gated.def; then echo "gated: the copy is unchanged"; exit 1; fi
	@$(SPARE_CLOCK) hma_slice=$(SPARE_FAULT_DEF) > $(SPARE_CLOCK_FAULT)/original.out; status=$$?; \
	  tail -1 $(SPARE_CLOCK_FAULT)/original.out; [ $$status -eq 0 ] || { echo "original: exit $$status, not 0"; exit 1; }
	@$(SPARE_CLOCK) hma_slice=$(SPARE_CLOCK_FAULT)/gated.def > $(SPARE_CLOCK_FAULT)/gated.out; status=$$?; \
	  grep -E 'a clock gate|^FAIL' $(SPARE_CLOCK_FAULT)/gated.out; [ $$status -eq 1 ] || { echo "gated: exit $$status, not 1"; exit 1; }; \
	  grep -q 'a clock gate$$' $(SPARE_CLOCK_FAULT)/gated.out || { echo "gated: no flop refused for its clock gate"; exit 1; }

# AREA, UTILIZATION AND THE CELLS KEPT
spare-report:
	@failed=""; \
	$(call SPARE_REPORT_SLICE,$(SPARE_SLICE_AFTER)) || failed="$$failed hma_slice"; \
	$(SPARE_REPORT) hma_tile $(SPARE_TILE_BEFORE) $(SPARE_TILE_AFTER) || failed="$$failed hma_tile"; \
	if [ -n "$$failed" ]; then echo "spare-report: missed:$$failed"; exit 1; fi

# On the slice, the clock root buffer moved by 10 um and the first spare
# NAND2 swapped for its SLVT twin each fail their item, which the original
# passes.
SPARE_REPORT_FAULT := build/checks/spares-report-fault
spare-report-fault:
	@mkdir -p $(SPARE_REPORT_FAULT)
	sed -E 's/^( *- clkbuf_0_clk_core [^ ]+ .*\+ (PLACED|FIXED) \( )([0-9]+) /\11\3 /' $(SPARE_SLICE_AFTER) > $(SPARE_REPORT_FAULT)/moved.def
	sed -E '0,/^( *- spare_[a-z]+_[0-9]{2}_nand2_[0-9] [A-Za-z0-9]+_ASAP7_75t)_L /s//\1_SL /' $(SPARE_SLICE_AFTER) > $(SPARE_REPORT_FAULT)/slvt.def
	@$(call SPARE_REPORT_SLICE,$(SPARE_SLICE_AFTER)) > $(SPARE_REPORT_FAULT)/original.out; \
	  grep -E '^(PASS|FAIL)  (kept in place|spare masters)' $(SPARE_REPORT_FAULT)/original.out; \
	  [ $$(grep -cE '^PASS  (kept in place|spare masters)' $(SPARE_REPORT_FAULT)/original.out) -eq 2 ] || { echo "original: does not pass both items"; exit 1; }
	@for copy in moved slvt; do \
	  case $$copy in moved) item="kept in place";; slvt) item="spare masters";; esac; \
	  if cmp -s $(SPARE_SLICE_AFTER) $(SPARE_REPORT_FAULT)/$$copy.def; then echo "$$copy: the copy is unchanged"; exit 1; fi; \
	  $(call SPARE_REPORT_SLICE,$(SPARE_REPORT_FAULT)/$$copy.def) > $(SPARE_REPORT_FAULT)/$$copy.out; \
	  status=$$?; grep "^FAIL  $$item" $(SPARE_REPORT_FAULT)/$$copy.out; \
	  [ $$status -eq 1 ] || { echo "$$copy: exit $$status, not 1"; exit 1; }; \
	  grep -q "^FAIL  $$item" $(SPARE_REPORT_FAULT)/$$copy.out || { echo "$$copy: $$item does not fail"; exit 1; }; \
	done
