# KIT UPDATE
# The updated platform stands in build/kit-update/platforms/asap7, so that
# FLOW_HOME=$(abspath build/kit-update) points every step at it.
KIT_UPDATE := build/kit-update
KIT_UPDATE_JOBS := 4

$(STAMPS)/kit-update.sha: eco/kit_update.py $(sort $(shell find $(KIT) \( -type f -o -type l \) 2>/dev/null))
$(KIT_UPDATE)/banned.tsv: $(STAMPS)/kit-update.sha
	@mkdir -p $(KIT_UPDATE)
	$(call run_logged,python3 eco/kit_update.py $(KIT_UPDATE) --jobs $(KIT_UPDATE_JOBS),$(KIT_UPDATE)/kit_update.log)
	@cat $(KIT_UPDATE)/summary.txt

.PHONY: kit-update
kit-update: $(KIT_UPDATE)/banned.tsv

# BANNED CELLS
# Instances of banned cells in each level's final layout. The tile's DEF
# holds the tile's own cells alone, since the slices are macros there.
BANNED_CHECK := python3 scripts/banned_cells.py --banned $(KIT_UPDATE)/banned.tsv
BANNED_LAYOUTS := hma_slice=build/hma_slice/final.def hma_tile=build/hma_tile/final.def

.PHONY: banned-cells banned-cells-fault
banned-cells: $(KIT_UPDATE)/banned.tsv
	$(BANNED_CHECK) $(BANNED_LAYOUTS)

# A clean DEF passes. One instance for each rule fails with a count of one
# under each, and a DEF that declares more components than it lists, or is
# missing, stops the check (exit 2).
BANNED_FAULT := build/checks/banned-cells-fault
tiny_def = { echo 'COMPONENTS $(words $(2)) ;'; number=0; for cell in $(2); do number=$$((number + 1)); \
  echo "    - u_$$number $$cell + PLACED ( 0 0 ) N ;"; done; echo 'END COMPONENTS'; } > $(1)
expect_exit = $(BANNED_CHECK) $(2) > $(3) 2>&1; status=$$?; cat $(3); \
  [ $$status -eq $(1) ] || { echo "$(3): exit $$status, not $(1)"; exit 1; }

banned-cells-fault: $(KIT_UPDATE)/banned.tsv
	@mkdir -p $(BANNED_FAULT)
	@$(call tiny_def,$(BANNED_FAULT)/clean.def,BUFx4_ASAP7_75t_SL INVx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L AOI21xp5_ASAP7_75t_L AO22x2_ASAP7_75t_SL TAPCELL_ASAP7_75t_L)
	@$(call tiny_def,$(BANNED_FAULT)/bad.def,BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL AOI22xp5_ASAP7_75t_L)
	@sed 's/^COMPONENTS 4 ;/COMPONENTS 5 ;/' $(BANNED_FAULT)/bad.def > $(BANNED_FAULT)/short.def
	@$(call expect_exit,0,clean=$(BANNED_FAULT)/clean.def,$(BANNED_FAULT)/clean.log)
	@$(call expect_exit,1,bad=$(BANNED_FAULT)/bad.def,$(BANNED_FAULT)/bad.log)
	@for rule in slvt_min_drive slvt_sequential aoi_oai_four_input; do \
	  grep -Eq "^  $$rule +1 +1$$" $(BANNED_FAULT)/bad.log || { echo "$(BANNED_FAULT)/bad.log: no single $$rule instance"; exit 1; }; \
	done
	@$(call expect_exit,2,short=$(BANNED_FAULT)/short.def,$(BANNED_FAULT)/short.log)
	@$(call expect_exit,2,missing=$(BANNED_FAULT)/missing.def,$(BANNED_FAULT)/missing.log)

# KIT-UPDATE STUDY
# Before the freeze, the frozen layouts are judged with the updated kit, to
# find what the ECO could not mend without the frozen items. The slice's
# views are written again from its layout extracted with the updated rules,
# sign-off times, powers and drops both levels with the updated Liberty and
# extraction rules, and the project's flat timing, clock and drop checks run
# on those results. Banned instances are counted; finding them is expected.
STUDY := build/kit-study
STUDY_SLICE := $(STUDY)/hma_slice
UPDATED := FLOW_HOME=$(abspath $(KIT_UPDATE))
STUDY_JOBS ?= 8

.PHONY: kit-study kit-study-views
kit-study-views: $(KIT_UPDATE)/banned.tsv build/hma_slice/final.odb build/hma_slice/final.gds
	@mkdir -p $(STUDY_SLICE)/views
	ln -sf $(abspath build/hma_slice/final.odb) $(abspath build/hma_slice/final.def) $(abspath build/hma_slice/final.gds) $(STUDY_SLICE)/
	$(call run_logged,$(UPDATED) BUILD_DIR=$(STUDY_SLICE) $(call extract,hma_slice,final),$(STUDY_SLICE)/extract_final.log)
	for corner in slow typical fast; do \
	  $(call run_logged,$(UPDATED) BUILD_DIR=$(STUDY_SLICE) CORNER=$$corner $(call place_and_route,flow/hma_slice/views.tcl),$(STUDY_SLICE)/views/$$corner.log); \
	done

kit-study: kit-study-views build/hma_tile/final.gds
	signoff run signoff/hma_slice-eco.toml -D slice=build/hma_slice --only timing,power,ir -j $(STUDY_JOBS) --out build/signoff/kit-study-slice
	signoff run signoff/hma_tile-eco.toml -D tile=build/hma_tile -D slice=$(STUDY_SLICE) -D slice_run=build/signoff/kit-study-slice --only timing,power,ir -j $(STUDY_JOBS) --out build/signoff/kit-study-tile
	-$(UPDATED) $(MAKE) -k flat-timing clock-latency FLAT_DIR=$(STUDY)/flat FLAT_TILE_RUN=build/signoff/kit-study-tile FLAT_SLICE_RUN=build/signoff/kit-study-slice
	-$(MAKE) tile-drop-standin DROP_STANDIN=$(STUDY)/drop DROP_CONFIG=signoff/hma_tile-eco.toml DROP_TILE_RUN=build/signoff/kit-study-tile DROP_SLICE_RUN=build/signoff/kit-study-slice
	$(BANNED_CHECK) $(BANNED_LAYOUTS) > $(STUDY)/banned.txt; test $$? -eq 1
	cat $(STUDY)/banned.txt

# KIT-UPDATE ECO
# The frozen layouts take the updated kit: banned cells are replaced and
# timing is repaired under the new capacitance, in three rounds at each
# level, each timed on the extraction of the layout before it with the
# updated rules. The tile's rounds time the slices with the views of the
# ECO'd slice.
ECO := build/eco
ECO_SLICE := $(ECO)/hma_slice
ECO_TILE := $(ECO)/hma_tile
UPDATED_KIT := $(KIT_UPDATE)/platforms/asap7
ECO_SCRIPTS := eco/kit_eco.tcl eco/views.tcl eco/extract.tcl $(KIT_UPDATE)/banned.tsv

# $(call eco_extract,LEVEL,BUILD_DIR,STAGE)
eco_extract = $(UPDATED) BUILD_DIR=$(2) LEVEL=$(1) STAGE=$(3) openroad -exit -no_splash -threads $(THREADS) eco/extract.tcl
# $(call eco_round,BUILD_DIR,FROM,TO,SCRIPT)
eco_round = $(UPDATED) BUILD_DIR=$(1) ECO_FROM=$(2) ECO_TO=$(3) BANNED_CELLS=$(KIT_UPDATE)/banned.tsv $(call place_and_route,$(4))

# $(call eco_rounds,LEVEL,BUILD_DIR,SCRIPT,FINAL_SCRIPT)
# The frozen final layout is linked in as the stage frozen.
define eco_rounds
	@mkdir -p $(2)
	ln -sf $(abspath build/$(1)/final.odb) $(2)/frozen.odb
	ln -sf $(abspath build/$(1)/final.def) $(2)/frozen.def
	$(call run_logged,$(call eco_extract,$(1),$(2),frozen),$(2)/extract_frozen.log)
	$(call run_logged,$(call eco_round,$(2),frozen,eco1,$(3)),$(2)/eco1.log)
	$(call run_logged,$(call eco_extract,$(1),$(2),eco1),$(2)/extract_eco1.log)
	$(call run_logged,$(call eco_round,$(2),eco1,eco2,$(3)),$(2)/eco2.log)
	$(call run_logged,$(call eco_extract,$(1),$(2),eco2),$(2)/extract_eco2.log)
	$(call run_logged,$(call eco_round,$(2),eco2,final,$(3)),$(2)/eco.log)
	$(call run_logged,$(call eco_extract,$(1),$(2),final),$(2)/extract_final.log)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(2) $(call place_and_route,$(4)),$(2)/final.log)
endef

# $(call eco_gds,DEF,GDS,TOP,MORE_ARGUMENTS)
eco_gds = $(PYTHON_EXE) flow/lib/merge_gds.py $(1) $(2) --top $(3) --tech $(UPDATED_KIT)/KLayout/asap7.lyt \
  --lef $(UPDATED_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,--lef $(UPDATED_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(UPDATED_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --lef $(UPDATED_KIT)/lef/fakeram_256x64.lef $(4) --black-box fakeram_256x64

# SLICE
$(STAMPS)/eco-slice.sha: build/hma_slice/final.odb build/hma_slice/final.def eco/hma_slice.tcl flow/hma_slice/final.tcl $(ECO_SCRIPTS) $(hma_slice_SETUP)
$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef &: $(STAMPS)/eco-slice.sha
	$(call eco_rounds,hma_slice,$(ECO_SLICE),eco/hma_slice.tcl,flow/hma_slice/final.tcl)

# One session a corner, as the frozen slice's views.
$(STAMPS)/eco-slice-views.sha: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef flow/hma_slice/views.tcl $(hma_slice_SETUP)
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
$(ECO_SLICE_VIEWS)/hma_slice_slow.lib $(ECO_SLICE_VIEWS)/hma_slice.lef &: $(STAMPS)/eco-slice-views.sha
	@mkdir -p $(ECO_SLICE_VIEWS)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO_SLICE) CORNER=slow $(call place_and_route,flow/hma_slice/views.tcl),$(ECO_SLICE_VIEWS)/slow.log)

$(ECO_SLICE_VIEWS)/hma_slice_typical.lib $(ECO_SLICE_VIEWS)/hma_slice_fast.lib: $(ECO_SLICE_VIEWS)/hma_slice_%.lib: $(STAMPS)/eco-slice-views.sha
	@mkdir -p $(ECO_SLICE_VIEWS)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO_SLICE) CORNER=$* $(call place_and_route,flow/hma_slice/views.tcl),$(ECO_SLICE_VIEWS)/$*.log)

$(STAMPS)/eco-slice-gds.sha: $(ECO_SLICE)/final.def flow/lib/merge_gds.py
$(ECO_SLICE)/final.gds: $(STAMPS)/eco-slice-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO_SLICE)/final.def,$@,hma_slice,),$(ECO_SLICE)/gds.log)

ECO_SLICE_VIEW_FILES := $(ECO_SLICE_VIEWS)/hma_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE_VIEWS)/hma_slice_$(corner).lib)

# TILE
$(STAMPS)/eco-tile.sha: build/hma_tile/final.odb build/hma_tile/final.def eco/hma_tile.tcl eco/hma_tile_final.tcl \
  flow/hma_tile/repair.sdc flow/hma_tile/clock_tree.tcl $(ECO_SLICE_VIEW_FILES) $(ECO_SCRIPTS) $(hma_tile_SETUP)
$(ECO_TILE)/final.odb $(ECO_TILE)/final.def $(ECO_TILE)/final.v $(ECO_TILE)/final.spef &: $(STAMPS)/eco-tile.sha
	$(call eco_rounds,hma_tile,$(ECO_TILE),eco/hma_tile.tcl,eco/hma_tile_final.tcl)

$(STAMPS)/eco-tile-gds.sha: $(ECO_TILE)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)/hma_slice.lef flow/lib/merge_gds.py
$(ECO_TILE)/final.gds: $(STAMPS)/eco-tile-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO_TILE)/final.def,$@,hma_tile,--lef $(ECO_SLICE_VIEWS)/hma_slice.lef --block $(ECO_SLICE)/final.gds),$(ECO_TILE)/gds.log)

.PHONY: kit-eco-slice kit-eco-tile kit-eco
kit-eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEW_FILES)
kit-eco-tile: $(ECO_TILE)/final.gds
kit-eco: kit-eco-slice kit-eco-tile

# EQUIVALENCE
# Each ECO'd netlist is proved equal to the RTL by the frozen design's
# equivalence rules, pointed at the ECO's netlist and a folder of its own.
.PHONY: kit-eco-equiv
kit-eco-equiv: $(ECO_SLICE)/final.v $(ECO_TILE)/final.v
	$(MAKE) equiv-hma_slice EQUIV_NETLIST_hma_slice=$(ECO_SLICE)/final.v hma_slice_EQUIV=$(ECO_SLICE)/equiv
	$(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO_TILE)/final.v hma_tile_EQUIV=$(ECO_TILE)/equiv

# THE PROJECT'S OWN CHECKS ON THE ECO
# The checks of make checks, after both ECO sign-off runs, on the ECO'd
# netlists and layouts and with the updated kit, and the banned-cell count,
# which must find none. Every check runs; any miss fails the target.
ECO_SLICE_RUN := build/signoff/hma_slice-eco
ECO_TILE_RUN := build/signoff/hma_tile-eco

.PHONY: kit-eco-checks
kit-eco-checks:
	@failed=""; \
	$(MAKE) -k simcheck SIMCHECK=$(ECO)/simcheck SIMCHECK_NETLIST_hma_slice=$(ECO_SLICE)/final.v \
	  SIMCHECK_NETLIST_hma_tile=$(ECO_TILE)/final.v || failed="$$failed simcheck"; \
	$(UPDATED) $(MAKE) -k timing-checks FLAT_DIR=$(ECO)/flat FLAT_TILE_RUN=$(ECO_TILE_RUN) \
	  FLAT_SLICE_RUN=$(ECO_SLICE_RUN) || failed="$$failed timing-checks"; \
	$(UPDATED) $(MAKE) sram-power || failed="$$failed sram-power"; \
	$(MAKE) tile-ir TILE_IR_RUN=$(ECO_TILE_RUN) TILE_LAYOUT=$(ECO_TILE) || failed="$$failed tile-ir"; \
	$(UPDATED) $(MAKE) tile-drop-standin DROP_STANDIN=$(ECO)/drop DROP_CONFIG=signoff/hma_tile-eco.toml \
	  DROP_TILE_RUN=$(ECO_TILE_RUN) DROP_SLICE_RUN=$(ECO_SLICE_RUN) TILE_LAYOUT=$(ECO_TILE) \
	  SLICE_LAYOUT=$(ECO_SLICE) || failed="$$failed tile-drop-standin"; \
	$(BANNED_CHECK) hma_slice=$(ECO_SLICE)/final.def hma_tile=$(ECO_TILE)/final.def || failed="$$failed banned-cells"; \
	$(MAKE) kit-eco-frozen || failed="$$failed kit-eco-frozen"; \
	if [ -n "$$failed" ]; then echo "kit-eco-checks: missed:$$failed"; exit 1; fi

# FROZEN ITEMS
# The ECO'd layouts against the frozen ones: outline, macros, supply wiring,
# the tile's designed clock cells and the clock entry.
COMPARE_FROZEN := python3 scripts/compare_frozen.py
.PHONY: kit-eco-frozen kit-eco-frozen-fault
kit-eco-frozen: $(ECO_SLICE)/final.def $(ECO_TILE)/final.def
	$(COMPARE_FROZEN) build/hma_slice/final.def $(ECO_SLICE)/final.def --macro fakeram_256x64
	$(COMPARE_FROZEN) build/hma_tile/final.def $(ECO_TILE)/final.def --macro hma_slice --clock-cells 'clock_.*'

# The frozen slice against itself passes, and against copies with one SRAM
# moved by 10 um, or one supply wire gone, or the clock root buffer
# renamed, fails.
FROZEN_FAULT := build/checks/compare-frozen-fault
kit-eco-frozen-fault: build/hma_slice/final.def
	@mkdir -p $(FROZEN_FAULT)
	$(COMPARE_FROZEN) build/hma_slice/final.def build/hma_slice/final.def --macro fakeram_256x64
	sed -E '0,/fakeram_256x64 \+ (FIXED|PLACED) \( ([0-9]+) /s//fakeram_256x64 + \1 ( 1\2 /' build/hma_slice/final.def > $(FROZEN_FAULT)/moved.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/{/ NEW M5 /{x;/./{x;b};x;h;d}}' build/hma_slice/final.def > $(FROZEN_FAULT)/supply.def
	sed 's/clkbuf_0_clk_core/clkbuf_0_clk_core_moved/g' build/hma_slice/final.def > $(FROZEN_FAULT)/entry.def
	@for kind in moved supply entry; do \
	  if cmp -s build/hma_slice/final.def $(FROZEN_FAULT)/$$kind.def; then echo "$$kind: the copy is unchanged"; exit 1; fi; \
	  $(COMPARE_FROZEN) build/hma_slice/final.def $(FROZEN_FAULT)/$$kind.def --macro fakeram_256x64 > $(FROZEN_FAULT)/$$kind.out; \
	  status=$$?; grep FAIL $(FROZEN_FAULT)/$$kind.out; \
	  [ $$status -eq 1 ] || { echo "$$kind: exit $$status, not 1"; exit 1; }; \
	done

# DRC REACH, outside CI
# The sign-off DRC checks a drawn sample of each layout's 10 um windows
# (47 of 234 at the slice, 344 of 1,720 at the tile). make drc-reach runs
# the deck alone with each of DRC_SEEDS on the ECO'd layouts, each run in a
# folder of its own, and counts the windows that those runs and the ECO's
# sign-off runs have checked together.
DRC_SEEDS ?= 2 3
DRC_REACH_JOBS ?= 4
DRC_REACH_LAYOUT_hma_slice-eco := $(ECO_SLICE)/final.gds
DRC_REACH_LAYOUT_hma_tile-eco := $(ECO_TILE)/final.gds
.PHONY: drc-reach drc-reach-hma_slice-eco drc-reach-hma_tile-eco
drc-reach: drc-reach-hma_slice-eco drc-reach-hma_tile-eco
drc-reach-hma_slice-eco drc-reach-hma_tile-eco: drc-reach-%: $(ECO_SLICE)/final.gds $(ECO_TILE)/final.gds
	@failed=""; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml --only drc --seed $$seed -j $(DRC_REACH_JOBS) \
	    --out build/signoff/drc-$*-s$$seed || failed="$$failed $$seed"; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(DRC_REACH_LAYOUT_$*) --top $(firstword $(subst -, ,$*)) \
	  build/signoff/$* $(DRC_SEEDS:%=build/signoff/drc-$*-s%) || failed="$$failed count"; \
	if [ -n "$$failed" ]; then echo "drc-reach-$*: missed:$$failed"; exit 1; fi
