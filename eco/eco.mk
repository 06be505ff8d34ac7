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
