# FLAT TIMING, CLOCK LATENCY AND SLVT SHARE
# A level's netlist and SPEF come from its sign-off run where that holds both,
# else from the flow. FLAT_TILE_NETLIST, FLAT_TILE_SPEF and their slice twins
# name other files, and a SPEF named so serves every corner.
FLAT_DIR ?= build/flatcheck/flat
FLAT_FAULTS := build/flatcheck/faults
FLAT_TILE_RUN ?= build/signoff/hma_tile
FLAT_SLICE_RUN ?= build/signoff/hma_slice
FLAT_JOBS ?= 4

# Each session is single-threaded, so FLAT_JOBS sessions use as many threads.
FLAT_SESSION = $(call place_and_route,scripts/flat_timing.tcl)
flat_given = $(if $(FLAT_$(1)),--$(2) $(FLAT_$(1)))
FLAT_OPTIONS = --command '$(FLAT_SESSION)' --jobs $(FLAT_JOBS) --threads 1 \
  --tile-run $(FLAT_TILE_RUN) --slice-run $(FLAT_SLICE_RUN) \
  $(call flat_given,TILE_NETLIST,tile-netlist) $(call flat_given,TILE_SPEF,tile-spef) \
  $(call flat_given,SLICE_NETLIST,slice-netlist) $(call flat_given,SLICE_SPEF,slice-spef)
FLAT_CHECK := python3 scripts/flat_timing.py

# The netlists that the SLVT share counts, chosen as flat timing chooses them.
flat_netlist = $(firstword $(FLAT_$(2)_NETLIST) $(wildcard $(FLAT_$(2)_RUN)/layout/final.v) build/$(1)/final.v)
SLVT_OPTIONS = --netlist hma_tile=$(call flat_netlist,hma_tile,TILE) hma_slice=$(call flat_netlist,hma_slice,SLICE)

.PHONY: flat-timing clock-latency slvt-share timing-checks
flat-timing:
	$(FLAT_CHECK) slack $(FLAT_OPTIONS) --out $(FLAT_DIR)

clock-latency:
	$(FLAT_CHECK) clocks $(FLAT_OPTIONS) --out $(FLAT_DIR)

slvt-share:
	python3 scripts/slvt_share.py $(SLVT_OPTIONS)

timing-checks: flat-timing clock-latency slvt-share

# FAULTS
# Each target feeds its check a bad input and passes only when the check
# fails on it with the expected item. The pending list is left out, so that
# no row can hide the failure.
.PHONY: flat-timing-fault flat-annotation-fault clock-latency-fault slvt-share-fault timing-faults

# $(call flat_expect_failure,COMMAND,LOG,PATTERN...)
flat_expect_failure = mkdir -p $(FLAT_FAULTS); \
  if $(1) > $(2) 2>&1; then echo "$(2): the check passed on a bad input"; exit 1; fi; \
  for pattern in $(3); do \
    grep -q "^FAIL $$pattern" $(2) || { tail -20 $(2); echo "$(2): no FAIL $$pattern"; exit 1; }; \
  done; \
  grep "^FAIL" $(2)

# The functional constraints at 500 ps in place of 714
flat-timing-fault:
	mkdir -p $(FLAT_FAULTS)
	sed -e 's/-period 714 /-period 500 /' -e 's/\[file dirname \[info script\]\]/constraints/' \
	  constraints/hma_tile.func.sdc > $(FLAT_FAULTS)/short_period.func.sdc
	grep -q -- '-period 500 ' $(FLAT_FAULTS)/short_period.func.sdc
	$(call flat_expect_failure,$(FLAT_CHECK) slack $(FLAT_OPTIONS) --out $(FLAT_FAULTS)/period --corners slow --modes func \
	  --sdc func=$(FLAT_FAULTS)/short_period.func.sdc --pending none,$(FLAT_FAULTS)/flat-timing-fault.log,flat_timing_setup_slow_func)

# The slice's SPEF cut off after its first thousand nets
flat-annotation-fault:
	mkdir -p $(FLAT_FAULTS)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' \
	  $(firstword $(FLAT_SLICE_SPEF) $(wildcard $(FLAT_SLICE_RUN)/parasitics/SS.spef) build/hma_slice/final.spef) \
	  > $(FLAT_FAULTS)/slice_cut.spef
	$(call flat_expect_failure,$(FLAT_CHECK) slack $(FLAT_OPTIONS) --out $(FLAT_FAULTS)/annotation --corners slow --modes func \
	  --slice-spef $(FLAT_FAULTS)/slice_cut.spef --pending none,$(FLAT_FAULTS)/flat-annotation-fault.log,flat_timing_annotation_slow_func)

# Limits tightened below the measured insertion and skews
clock-latency-fault:
	$(call flat_expect_failure,$(FLAT_CHECK) clocks $(FLAT_OPTIONS) --out $(FLAT_DIR) --corners slow \
	  --insertion-limit 400 --tile-skew-limit 40 --slice-skew-limit 20 --pending none,$(FLAT_FAULTS)/clock-latency-fault.log,\
	  clock_insertion_clk_core_slow clock_skew_tile_clk_core_slow clock_skew_slice_clk_core_slow)

# The slice's netlist with every LVT cell swapped for its SLVT twin
slvt-share-fault:
	mkdir -p $(FLAT_FAULTS)
	sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(call flat_netlist,hma_slice,SLICE) > $(FLAT_FAULTS)/slice_slvt.v
	$(call flat_expect_failure,python3 scripts/slvt_share.py --netlist hma_slice=$(FLAT_FAULTS)/slice_slvt.v --pending none,\
	  $(FLAT_FAULTS)/slvt-share-fault.log,slvt_share_hma_slice)

timing-faults: flat-timing-fault flat-annotation-fault clock-latency-fault slvt-share-fault
