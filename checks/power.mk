# SRAM EVERY-CYCLE POWER
# From the platform's view, at the core period, against the per-SRAM budget.
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: sram-power sram-power-fault
sram-power:
	python3 scripts/sram_power.py --lib $(SRAM_LIB) --period-ns 0.714 --limit-mw 3

# A budget of 5 mW passes the view's figure, and one of 2 mW fails with it.
sram-power-fault:
	python3 scripts/sram_power.py --lib $(SRAM_LIB) --period-ns 0.714 --limit-mw 5
	! python3 scripts/sram_power.py --lib $(SRAM_LIB) --period-ns 0.714 --limit-mw 2
