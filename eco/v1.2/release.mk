# RELEASE 1.2
# Spare cells at both levels (the 1.2 base, build/eco3), then the refused
# interrupt as a change of metal and vias alone on the base's tile
# (build/eco4). The RTL, model, vector and bench changes of 1.2 are patches
# in eco/v1.2, applied after those of 1.1 to a copy under build/eco4/src.
ECO3 := build/eco3
ECO4 := build/eco4
ECO4_SRC := $(ECO4)/src
ECO4_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/v1.2/*.patch))

$(STAMPS)/eco4-src.sha: $(ECO2_SOURCES) $(ECO4_PATCHES)
$(ECO4_SRC)/applied: $(STAMPS)/eco4-src.sha
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl tb model tests $(ECO4_SRC)/
	@for patch in $(ECO4_PATCHES); do \
	  patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch -r - -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO4_SRC) && sha256sum rtl/*.sv > applied

.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/applied

# SPARE CELLS
# The spares round on the kit-updated slice and on the 1.1 tile, each
# linked in as the stage kit, a hold round on its extraction, and the final
# layout's extraction and timing.
# The tile's round times the slices with the spared slice's views.
ECO3_SLICE := $(ECO3)/hma_slice
ECO3_TILE := $(ECO3)/hma_tile
ECO3_SCRIPTS := eco/v1.2/spares.tcl eco/v1.2/extract.tcl eco/v1.1/patch.tcl eco/kit_eco.tcl
eco3_extract = $(UPDATED) BUILD_DIR=$(2) LEVEL=$(1) STAGE=$(3) openroad -exit -no_splash -threads $(THREADS) eco/v1.2/extract.tcl

# $(call eco3_spares,LEVEL,BUILD_DIR,BASE_DIR,SCRIPT,FINAL_SCRIPT)
define eco3_spares
	@mkdir -p $(2)
	$(foreach kind,odb def spef,ln -sf $(abspath $(3)/final.$(kind)) $(2)/kit.$(kind) &&) true
	$(call run_logged,$(call eco_round,$(2),kit,spares,$(4)),$(2)/spares.log)
	$(call run_logged,$(call eco3_extract,$(1),$(2),spares),$(2)/extract_spares.log)
	$(call run_logged,$(call eco_round,$(2),spares,final,$(4)),$(2)/hold.log)
	$(call run_logged,$(call eco3_extract,$(1),$(2),final),$(2)/extract_final.log)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(2) $(call place_and_route,$(5)),$(2)/final.log)
endef

$(STAMPS)/eco3-slice.sha: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE)/final.spef eco/v1.2/hma_slice.tcl \
  flow/hma_slice/final.tcl $(ECO3_SCRIPTS) $(hma_slice_SETUP)
$(ECO3_SLICE)/final.odb $(ECO3_SLICE)/final.def $(ECO3_SLICE)/final.v $(ECO3_SLICE)/final.spef &: $(STAMPS)/eco3-slice.sha
	$(call eco3_spares,hma_slice,$(ECO3_SLICE),$(ECO_SLICE),eco/v1.2/hma_slice.tcl,flow/hma_slice/final.tcl)

# One session a corner, as the frozen slice's views.
$(STAMPS)/eco3-slice-views.sha: $(ECO3_SLICE)/final.odb $(ECO3_SLICE)/final.spef flow/hma_slice/views.tcl $(hma_slice_SETUP)
ECO3_SLICE_VIEWS := $(ECO3_SLICE)/views
$(ECO3_SLICE_VIEWS)/hma_slice_slow.lib $(ECO3_SLICE_VIEWS)/hma_slice.lef &: $(STAMPS)/eco3-slice-views.sha
	@mkdir -p $(ECO3_SLICE_VIEWS)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO3_SLICE) CORNER=slow $(call place_and_route,flow/hma_slice/views.tcl),$(ECO3_SLICE_VIEWS)/slow.log)

$(ECO3_SLICE_VIEWS)/hma_slice_typical.lib $(ECO3_SLICE_VIEWS)/hma_slice_fast.lib: $(ECO3_SLICE_VIEWS)/hma_slice_%.lib: $(STAMPS)/eco3-slice-views.sha
	@mkdir -p $(ECO3_SLICE_VIEWS)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO3_SLICE) CORNER=$* $(call place_and_route,flow/hma_slice/views.tcl),$(ECO3_SLICE_VIEWS)/$*.log)

$(STAMPS)/eco3-slice-gds.sha: $(ECO3_SLICE)/final.def flow/lib/merge_gds.py
$(ECO3_SLICE)/final.gds: $(STAMPS)/eco3-slice-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO3_SLICE)/final.def,$@,hma_slice,),$(ECO3_SLICE)/gds.log)

ECO3_SLICE_VIEW_FILES := $(ECO3_SLICE_VIEWS)/hma_slice.lef $(foreach corner,slow typical fast,$(ECO3_SLICE_VIEWS)/hma_slice_$(corner).lib)

$(STAMPS)/eco3-tile.sha: $(ECO2_TILE)/final.odb $(ECO2_TILE)/final.def $(ECO2_TILE)/final.spef eco/v1.2/hma_tile.tcl \
  eco/v1.2/hma_tile_final.tcl eco/v1.2/views.tcl flow/hma_tile/repair.sdc flow/hma_tile/clock_tree.tcl \
  $(ECO3_SLICE_VIEW_FILES) $(ECO3_SCRIPTS) $(hma_tile_SETUP)
$(ECO3_TILE)/final.odb $(ECO3_TILE)/final.def $(ECO3_TILE)/final.v $(ECO3_TILE)/final.spef &: $(STAMPS)/eco3-tile.sha
	$(call eco3_spares,hma_tile,$(ECO3_TILE),$(ECO2_TILE),eco/v1.2/hma_tile.tcl,eco/v1.2/hma_tile_final.tcl)

$(STAMPS)/eco3-tile-gds.sha: $(ECO3_TILE)/final.def $(ECO3_SLICE)/final.gds $(ECO3_SLICE_VIEWS)/hma_slice.lef flow/lib/merge_gds.py
$(ECO3_TILE)/final.gds: $(STAMPS)/eco3-tile-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO3_TILE)/final.def,$@,hma_tile,--lef $(ECO3_SLICE_VIEWS)/hma_slice.lef --block $(ECO3_SLICE)/final.gds),$(ECO3_TILE)/gds.log)

.PHONY: eco3-slice eco3-tile eco3
eco3-slice: $(ECO3_SLICE)/final.gds $(ECO3_SLICE_VIEW_FILES)
eco3-tile: $(ECO3_TILE)/final.gds
eco3: eco3-slice eco3-tile

# RELEASE 1.2 SYNTHESIS
# The 1.2 RTL is synthesized as the tile was, from the copy's folder, with
# the updated kit. The netlist is sign-off's synthesized netlist of 1.2. The
# metal change is drawn by hand on spares (eco/v1.2/refused.tsv), so no
# cell is taken from this netlist.
ECO4_SYNTH := $(ECO4)/synth
$(STAMPS)/eco4-synth.sha: $(ECO4_SRC)/applied tools/synth.tcl $(hma_tile_SDC) $(KIT_UPDATE)/banned.tsv
$(ECO4_SYNTH)/hma_tile.v: $(STAMPS)/eco4-synth.sha
	@mkdir -p $(ECO4_SYNTH)
	ln -sfn $(abspath tools) $(ECO4_SRC)/tools
	$(call run_logged,cd $(ECO4_SRC) && $(UPDATED) $(call synthesize,hma_tile,$(abspath $(ECO4_SYNTH)),$(abspath constraints/hma_tile.func.sdc),rtl/hma_tile.sv,hma_slice),$(abspath $(ECO4))/synth.log)

.PHONY: eco4-synth
eco4-synth: $(ECO4_SYNTH)/hma_tile.v

# METAL CHANGE
# The recipe is wired onto the register block's spares of the 1.2 base
# tile, linked in as the stage base, and only the changed nets are routed.
ECO4_TILE := $(ECO4)/hma_tile
$(STAMPS)/eco4-tile.sha: $(ECO3_TILE)/final.odb $(ECO3_TILE)/final.def $(ECO3_TILE)/final.spef eco/v1.2/metal.tcl \
  eco/v1.2/refused.tsv eco/v1.2/hma_tile_final.tcl eco/v1.2/views.tcl $(ECO3_SLICE_VIEW_FILES) $(ECO3_SCRIPTS) $(hma_tile_SETUP)
$(ECO4_TILE)/final.odb $(ECO4_TILE)/final.def $(ECO4_TILE)/final.v $(ECO4_TILE)/final.spef &: $(STAMPS)/eco4-tile.sha
	@mkdir -p $(ECO4_TILE)
	$(foreach kind,odb def spef,ln -sf $(abspath $(ECO3_TILE)/final.$(kind)) $(ECO4_TILE)/base.$(kind) &&) true
	$(call run_logged,ECO_RECIPE=eco/v1.2/refused.tsv $(call eco_round,$(ECO4_TILE),base,final,eco/v1.2/metal.tcl),$(ECO4_TILE)/metal.log)
	$(call run_logged,$(call eco3_extract,hma_tile,$(ECO4_TILE),final),$(ECO4_TILE)/extract_final.log)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO4_TILE) $(call place_and_route,eco/v1.2/hma_tile_final.tcl),$(ECO4_TILE)/final.log)

$(STAMPS)/eco4-tile-gds.sha: $(ECO4_TILE)/final.def $(ECO3_SLICE)/final.gds $(ECO3_SLICE_VIEWS)/hma_slice.lef flow/lib/merge_gds.py
$(ECO4_TILE)/final.gds: $(STAMPS)/eco4-tile-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO4_TILE)/final.def,$@,hma_tile,--lef $(ECO3_SLICE_VIEWS)/hma_slice.lef --block $(ECO3_SLICE)/final.gds),$(ECO4_TILE)/gds.log)

.PHONY: eco4-tile
eco4-tile: $(ECO4_TILE)/final.gds $(ECO4_SYNTH)/hma_tile.v

# SIGN-OFF AND THE PROJECT'S CHECKS
# The checks of the earlier releases, on the 1.2 base at both levels and on
# the 1.2 tile, with the updated kit. The base is proved equal to the RTL of
# the layouts it was drawn from (the tree's for the slice, 1.1's for the
# tile), and the 1.2 tile to the 1.2 RTL. The slice and its SRAMs are those
# of the kit update, so the SRAM power is not measured again.
ECO3_SLICE_RUN := build/signoff/hma_slice-eco3
ECO3_TILE_RUN := build/signoff/hma_tile-eco3
ECO4_TILE_RUN := build/signoff/hma_tile-eco4

.PHONY: eco3-equiv eco3-frozen eco3-changes eco3-checks eco4-equiv eco4-equiv-fault eco4-frozen eco4-changes eco4-checks
eco3-equiv: $(ECO3_SLICE)/final.v $(ECO3_TILE)/final.v $(ECO2_SYNTH)/hma_tile.v $(ECO2_SRC)/applied
	rm -rf $(ECO3_SLICE)/equiv $(ECO3_TILE)/equiv
	$(MAKE) equiv-hma_slice EQUIV_NETLIST_hma_slice=$(ECO3_SLICE)/final.v hma_slice_EQUIV=$(ECO3_SLICE)/equiv
	$(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO3_TILE)/final.v hma_tile_EQUIV=$(ECO3_TILE)/equiv \
	  EQUIV_SYNTH_hma_tile=$(ECO2_SYNTH) EQUIV_RTL_hma_tile=$(ECO2_SRC)/rtl

eco3-frozen: $(ECO_SLICE)/final.def $(ECO3_SLICE)/final.def $(ECO2_TILE)/final.def $(ECO3_TILE)/final.def
	$(COMPARE_FROZEN) $(ECO_SLICE)/final.def $(ECO3_SLICE)/final.def --macro fakeram_256x64
	$(COMPARE_FROZEN) $(ECO2_TILE)/final.def $(ECO3_TILE)/final.def --macro hma_slice --clock-cells 'clock_.*'

eco3-changes: $(ECO3_SLICE)/final.def $(ECO3_TILE)/final.def
	python3 scripts/eco_changes.py $(ECO_SLICE)/final.def $(ECO3_SLICE)/final.def | tee $(ECO3_SLICE)/changes.txt
	python3 scripts/eco_changes.py $(ECO2_TILE)/final.def $(ECO3_TILE)/final.def | tee $(ECO3_TILE)/changes.txt

eco3-checks:
	@failed=""; \
	$(MAKE) -k scan-flush four-state four-state-rtl SIMCHECK=$(ECO3)/simcheck \
	  SIMCHECK_NETLIST_hma_slice=$(ECO3_SLICE)/final.v SIMCHECK_NETLIST_hma_tile=$(ECO3_TILE)/final.v \
	  FOUR_STATE_DESIGN=designs/hma_tile-eco2.json || failed="$$failed simcheck"; \
	$(UPDATED) $(MAKE) -k timing-checks FLAT_DIR=$(ECO3)/flat FLAT_TILE_RUN=$(ECO3_TILE_RUN) \
	  FLAT_SLICE_RUN=$(ECO3_SLICE_RUN) || failed="$$failed timing-checks"; \
	$(MAKE) tile-ir TILE_IR_RUN=$(ECO3_TILE_RUN) TILE_LAYOUT=$(ECO3_TILE) || failed="$$failed tile-ir"; \
	$(UPDATED) $(MAKE) tile-drop-standin DROP_STANDIN=$(ECO3)/drop DROP_CONFIG=signoff/hma_tile-eco3.toml \
	  DROP_TILE_RUN=$(ECO3_TILE_RUN) DROP_SLICE_RUN=$(ECO3_SLICE_RUN) TILE_LAYOUT=$(ECO3_TILE) \
	  SLICE_LAYOUT=$(ECO3_SLICE) || failed="$$failed tile-drop-standin"; \
	$(BANNED_CHECK) hma_slice=$(ECO3_SLICE)/final.def hma_tile=$(ECO3_TILE)/final.def || failed="$$failed banned-cells"; \
	$(MAKE) eco3-frozen || failed="$$failed eco3-frozen"; \
	$(MAKE) spare-clock || failed="$$failed spare-clock"; \
	$(MAKE) spare-report || failed="$$failed spare-report"; \
	$(MAKE) spare-clock-fault spare-report-fault || failed="$$failed spare-faults"; \
	$(MAKE) eco3-changes || failed="$$failed eco3-changes"; \
	$(MAKE) eco3-equiv || failed="$$failed eco3-equiv"; \
	if [ -n "$$failed" ]; then echo "eco3-checks: missed:$$failed"; exit 1; fi

eco4-equiv: $(ECO4_TILE)/final.v $(ECO4_SYNTH)/hma_tile.v $(ECO4_SRC)/applied
	rm -rf $(ECO4_TILE)/equiv
	$(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO4_TILE)/final.v hma_tile_EQUIV=$(ECO4_TILE)/equiv \
	  EQUIV_SYNTH_hma_tile=$(ECO4_SYNTH) EQUIV_RTL_hma_tile=$(ECO4_SRC)/rtl \
	  EQUIV_RENAME_hma_tile="$$(awk -F'\t' '$$2 == "flop" { print $$1 "=" $$3 }' $(ECO4_TILE)/reports/spares_taken.txt)"

# With the two taken flops named after each other's register, the proof
# must not pass.
eco4-equiv-fault: $(ECO4_TILE)/final.v $(ECO4_SYNTH)/hma_tile.v $(ECO4_SRC)/applied
	rm -rf $(ECO4_TILE)/equiv-fault
	! $(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO4_TILE)/final.v hma_tile_EQUIV=$(ECO4_TILE)/equiv-fault \
	  EQUIV_SYNTH_hma_tile=$(ECO4_SYNTH) EQUIV_RTL_hma_tile=$(ECO4_SRC)/rtl \
	  EQUIV_RENAME_hma_tile="$$(awk -F'\t' '$$2 == "flop" { spare[count] = $$1; register[count] = $$3; count++ } END { print spare[0] "=" register[1], spare[1] "=" register[0] }' count=0 $(ECO4_TILE)/reports/spares_taken.txt)"
	@code=$$(cat $(ECO4_TILE)/equiv-fault/exit_code 2>/dev/null); \
	  [ -n "$$code" ] && [ "$$code" != 0 ] || { echo "eco4-equiv-fault: the proof did not run to a verdict"; exit 1; }; \
	  echo "eco4-equiv-fault: the swapped names end with exit $$code, as they must"

eco4-frozen: $(ECO3_TILE)/final.def $(ECO4_TILE)/final.def
	$(COMPARE_FROZEN) $(ECO3_TILE)/final.def $(ECO4_TILE)/final.def --macro hma_slice --clock-cells 'clock_.*'

eco4-changes: $(ECO4_TILE)/final.def
	python3 scripts/eco_changes.py $(ECO3_TILE)/final.def $(ECO4_TILE)/final.def | tee $(ECO4_TILE)/changes.txt
	cat $(ECO4_TILE)/reports/spares_taken.txt

eco4-checks:
	@failed=""; \
	$(MAKE) -k scan-flush-hma_tile four-state four-state-rtl SIMCHECK=$(ECO4)/simcheck \
	  SIMCHECK_NETLIST_hma_slice=$(ECO3_SLICE)/final.v SIMCHECK_NETLIST_hma_tile=$(ECO4_TILE)/final.v \
	  FOUR_STATE_DESIGN=designs/hma_tile-eco4.json || failed="$$failed simcheck"; \
	$(UPDATED) $(MAKE) -k timing-checks FLAT_DIR=$(ECO4)/flat FLAT_TILE_RUN=$(ECO4_TILE_RUN) \
	  FLAT_SLICE_RUN=$(ECO3_SLICE_RUN) || failed="$$failed timing-checks"; \
	$(MAKE) tile-ir TILE_IR_RUN=$(ECO4_TILE_RUN) TILE_LAYOUT=$(ECO4_TILE) || failed="$$failed tile-ir"; \
	$(UPDATED) $(MAKE) tile-drop-standin DROP_STANDIN=$(ECO4)/drop DROP_CONFIG=signoff/hma_tile-eco4.toml \
	  DROP_TILE_RUN=$(ECO4_TILE_RUN) DROP_SLICE_RUN=$(ECO3_SLICE_RUN) TILE_LAYOUT=$(ECO4_TILE) \
	  SLICE_LAYOUT=$(ECO3_SLICE) || failed="$$failed tile-drop-standin"; \
	$(BANNED_CHECK) hma_tile=$(ECO4_TILE)/final.def || failed="$$failed banned-cells"; \
	$(MAKE) eco4-frozen || failed="$$failed eco4-frozen"; \
	$(MAKE) spare-clock SPARE_TILE_AFTER=$(ECO4_TILE)/final.def || failed="$$failed spare-clock"; \
	$(MAKE) eco4-changes || failed="$$failed eco4-changes"; \
	$(MAKE) eco4-equiv || failed="$$failed eco4-equiv"; \
	$(MAKE) eco4-equiv-fault || failed="$$failed eco4-equiv-fault"; \
	if [ -n "$$failed" ]; then echo "eco4-checks: missed:$$failed"; exit 1; fi

# HAND-OFF
# The 1.2 tile's views, with the spared slice's.
$(eval $(call handoff_rules,eco4,$(ECO4_TILE),$(ECO3_SLICE),$(UPDATED_KIT),$(UPDATED)))
handoff: handoff-eco4

# The 1.2 tile's Liberty beside flat timing of the 1.2 tile and the spared
# slice, with the updated kit.
$(eval $(call handoff_arcs_rules,handoff-arcs-eco4,eco4,$(ECO4_TILE),$(ECO3_SLICE),$(UPDATED),$(HANDOFF)/arcs-eco4))

include eco/v1.2/bench.mk
include eco/v1.2/checks.mk
