# RELEASE 1.3
# The status crossings of the register block follow the core domain through
# a fabric reset, and DROPPED is hidden while a core reset clears it. The
# RTL, vector and bench changes are patches in eco/v1.3, applied after those
# of 1.2 to a copy under build/eco5/src.
ECO5 := build/eco5
ECO5_SRC := $(ECO5)/src
ECO5_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/v1.3/*.patch))

$(STAMPS)/eco5-src.sha: $(ECO2_SOURCES) $(ECO5_PATCHES)
$(ECO5_SRC)/applied: $(STAMPS)/eco5-src.sha
	rm -rf $(ECO5_SRC) && mkdir -p $(ECO5_SRC)
	cp -r rtl tb model tests $(ECO5_SRC)/
	@for patch in $(ECO5_PATCHES); do \
	  patch -d $(ECO5_SRC) -p1 --no-backup-if-mismatch -r - -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO5_SRC) && sha256sum rtl/*.sv > applied

.PHONY: eco5-src
eco5-src: $(ECO5_SRC)/applied


# SYNTHESIS
# The 1.3 RTL is synthesized as the tile was, from the copy's folder, with
# the updated kit. The netlist is sign-off's synthesized netlist of 1.3, and
# the patch takes the new logic's cells from it.
ECO5_SYNTH := $(ECO5)/synth
$(STAMPS)/eco5-synth.sha: $(ECO5_SRC)/applied tools/synth.tcl $(hma_tile_SDC) $(KIT_UPDATE)/banned.tsv
$(ECO5_SYNTH)/hma_tile.v: $(STAMPS)/eco5-synth.sha
	@mkdir -p $(ECO5_SYNTH)
	ln -sfn $(abspath tools) $(ECO5_SRC)/tools
	$(call run_logged,cd $(ECO5_SRC) && $(UPDATED) $(call synthesize,hma_tile,$(abspath $(ECO5_SYNTH)),$(abspath constraints/hma_tile.func.sdc),rtl/hma_tile.sv,hma_slice),$(abspath $(ECO5))/synth.log)

.PHONY: eco5-synth
eco5-synth: $(ECO5_SYNTH)/hma_tile.v

# PATCH
# The cells of the new count stage and of the DROPPED read-back, cut from
# that netlist, and the new data inputs of the synchronizers and of the
# reset history, whose registers the layout keeps.
ECO5_TILE := $(ECO5)/hma_tile
ECO5_PATCH := $(ECO5)/patch.tsv
ECO5_PATCH_ARGS := --register 'u_regs.dropped_late*' --changed 'u_regs.u_sync_in_reset.*' --changed 'u_regs.u_sync_levels.*' \
  --changed 'u_regs.u_sync_dropped.*' --changed 'u_regs.reset_quiet*' $(foreach bit,$(shell seq 0 15),--output 'ahb_hrdata[$(bit)]')
# The spare flops that 1.2 took hold their registers under their own names.
ECO5_ALIASES = $$(awk -F'\t' '$$2 == "flop" { print "--alias " $$1 "=" $$3 }' $(ECO4_TILE)/reports/spares_taken.txt)
$(STAMPS)/eco5-patch.sha: $(ECO5_SYNTH)/hma_tile.v $(ECO4_TILE)/final.def $(ECO4_TILE)/reports/spares_taken.txt \
  scripts/eco_patch.py scripts/gate_netlist.py
$(ECO5_PATCH): $(STAMPS)/eco5-patch.sha
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(ECO4_TILE)/final.def | sed 's/\\//g' > $(ECO5)/present.txt
	python3 scripts/eco_patch.py $(ECO5_SYNTH)/hma_tile.v --top hma_tile $(ECO5_PATCH_ARGS) $(ECO5_ALIASES) \
	  --present $(ECO5)/present.txt --out $@ > $(ECO5)/patch.log
	@cat $(ECO5)/patch.log

# A changed register that the layout lacks stops the patch.
.PHONY: eco5-patch-fault
eco5-patch-fault: $(ECO5_PATCH)
	grep -v '^u_regs.u_sync_in_reset.stage2' $(ECO5)/present.txt > $(ECO5)/present-fault.txt
	! python3 scripts/eco_patch.py $(ECO5_SYNTH)/hma_tile.v --top hma_tile $(ECO5_PATCH_ARGS) $(ECO5_ALIASES) \
	  --present $(ECO5)/present-fault.txt --out $(ECO5)/patch-fault.tsv

# TILE
# The patch round on the 1.2 tile, linked in as the stage base, then two
# repair rounds, each on the extraction of the layout before it.
ECO5_SCRIPTS := eco/v1.3/hma_tile.tcl eco/v1.1/patch.tcl eco/v1.2/spares.tcl eco/v1.2/extract.tcl eco/v1.2/hma_tile_final.tcl \
  eco/v1.2/views.tcl eco/kit_eco.tcl flow/hma_tile/repair.sdc flow/hma_tile/clock_tree.tcl $(KIT_UPDATE)/banned.tsv
$(STAMPS)/eco5-tile.sha: $(ECO4_TILE)/final.odb $(ECO4_TILE)/final.def $(ECO4_TILE)/final.spef $(ECO5_PATCH) \
  $(ECO5_SCRIPTS) $(ECO3_SLICE_VIEW_FILES) $(hma_tile_SETUP)
$(ECO5_TILE)/final.odb $(ECO5_TILE)/final.def $(ECO5_TILE)/final.v $(ECO5_TILE)/final.spef &: $(STAMPS)/eco5-tile.sha
	@mkdir -p $(ECO5_TILE)
	$(foreach kind,odb def spef,ln -sf $(abspath $(ECO4_TILE)/final.$(kind)) $(ECO5_TILE)/base.$(kind) &&) true
	$(call run_logged,ECO_PATCH=$(ECO5_PATCH) $(call eco_round,$(ECO5_TILE),base,patch,eco/v1.3/hma_tile.tcl),$(ECO5_TILE)/patch.log)
	$(call run_logged,$(call eco3_extract,hma_tile,$(ECO5_TILE),patch),$(ECO5_TILE)/extract_patch.log)
	$(call run_logged,$(call eco_round,$(ECO5_TILE),patch,eco1,eco/v1.3/hma_tile.tcl),$(ECO5_TILE)/eco1.log)
	$(call run_logged,$(call eco3_extract,hma_tile,$(ECO5_TILE),eco1),$(ECO5_TILE)/extract_eco1.log)
	$(call run_logged,$(call eco_round,$(ECO5_TILE),eco1,final,eco/v1.3/hma_tile.tcl),$(ECO5_TILE)/eco.log)
	$(call run_logged,$(call eco3_extract,hma_tile,$(ECO5_TILE),final),$(ECO5_TILE)/extract_final.log)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO5_TILE) $(call place_and_route,eco/v1.2/hma_tile_final.tcl),$(ECO5_TILE)/final.log)

$(STAMPS)/eco5-tile-gds.sha: $(ECO5_TILE)/final.def $(ECO3_SLICE)/final.gds $(ECO3_SLICE_VIEWS)/hma_slice.lef flow/lib/merge_gds.py
$(ECO5_TILE)/final.gds: $(STAMPS)/eco5-tile-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO5_TILE)/final.def,$@,hma_tile,--lef $(ECO3_SLICE_VIEWS)/hma_slice.lef --block $(ECO3_SLICE)/final.gds),$(ECO5_TILE)/gds.log)

.PHONY: eco5-tile
eco5-tile: $(ECO5_TILE)/final.gds $(ECO5_SYNTH)/hma_tile.v

# The register block's region with the patch's cells, drawn off screen.
$(ECO5_TILE)/patch.png: $(ECO5_TILE)/final.def eco/v1.3/picture.tcl
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO5_TILE) QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(THREADS) -gui eco/v1.3/picture.tcl,$(ECO5_TILE)/picture.log)

.PHONY: eco5-picture
eco5-picture: $(ECO5_TILE)/patch.png

# SETUP PATH OF 1.3
# The tile's worst setup path at SS, rq_head[1] to rd_state[1], on the 1.2
# and the 1.3 layouts with the router's extraction, and the nets of its
# data path whose capacitance changed, with the neighbours that changed it.
ECO5_TRACE := $(ECO5)/trace
ECO5_TRACE_PINS := TRACE_FROM='u_mesh_rx.rq_head\[1\]$$_DFFE_PP_/CLK' TRACE_TO='u_scheduler.rd_state\[1\]$$_DFFE_PP_/D'
.PHONY: eco5-trace
eco5-trace: $(ECO4_TILE)/final.spef $(ECO5_TILE)/final.spef $(ECO3_SLICE_VIEWS)/hma_slice_slow.lib scripts/path_trace.tcl scripts/coupling_diff.py
	@mkdir -p $(ECO5_TRACE)
	$(foreach set,eco4 eco5,$(call run_logged,$(UPDATED) TRACE_TILE=$(ECO$(subst eco,,$(set))_TILE) \
	  TRACE_SLICE=$(ECO3_SLICE_VIEWS)/hma_slice_slow.lib $(ECO5_TRACE_PINS) TRACE_OUT=$(ECO5_TRACE)/$(set).rpt \
	  $(call place_and_route,scripts/path_trace.tcl),$(ECO5_TRACE)/$(set).log) &&) true
	grep -h -e '^Startpoint' -e 'slack' $(ECO5_TRACE)/eco4.rpt $(ECO5_TRACE)/eco5.rpt
	python3 scripts/coupling_diff.py --nets $(ECO5_TRACE)/eco5.rpt.nets.tsv \
	  --before $(ECO4_TILE)/final.spef --after $(ECO5_TILE)/final.spef > $(ECO5_TRACE)/coupling.tsv
	column -t -s '	' $(ECO5_TRACE)/coupling.tsv

# SIGN-OFF AND THE PROJECT'S CHECKS
# The checks of release 1.2 on the 1.3 tile, with the spared slice and the
# updated kit. The taken spares still carry the refused flag, so the proof
# names them after their registers as 1.2's does.
ECO5_TILE_RUN := build/signoff/hma_tile-eco5

.PHONY: eco5-equiv eco5-frozen eco5-changes eco5-checks
eco5-equiv: $(ECO5_TILE)/final.v $(ECO5_SYNTH)/hma_tile.v $(ECO5_SRC)/applied $(ECO4_TILE)/reports/spares_taken.txt
	rm -rf $(ECO5_TILE)/equiv
	$(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO5_TILE)/final.v hma_tile_EQUIV=$(ECO5_TILE)/equiv \
	  EQUIV_SYNTH_hma_tile=$(ECO5_SYNTH) EQUIV_RTL_hma_tile=$(ECO5_SRC)/rtl \
	  EQUIV_RENAME_hma_tile="$$(awk -F'\t' '$$2 == "flop" { print $$1 "=" $$3 }' $(ECO4_TILE)/reports/spares_taken.txt)"

eco5-frozen: $(ECO4_TILE)/final.def $(ECO5_TILE)/final.def
	$(COMPARE_FROZEN) $(ECO4_TILE)/final.def $(ECO5_TILE)/final.def --macro hma_slice --clock-cells 'clock_.*'

eco5-changes: $(ECO5_TILE)/final.def
	python3 scripts/eco_changes.py $(ECO4_TILE)/final.def $(ECO5_TILE)/final.def | tee $(ECO5_TILE)/changes.txt

eco5-checks:
	@failed=""; \
	$(MAKE) -k scan-flush-hma_tile four-state four-state-rtl SIMCHECK=$(ECO5)/simcheck \
	  SIMCHECK_NETLIST_hma_slice=$(ECO3_SLICE)/final.v SIMCHECK_NETLIST_hma_tile=$(ECO5_TILE)/final.v \
	  FOUR_STATE_DESIGN=designs/hma_tile-eco5.json || failed="$$failed simcheck"; \
	$(UPDATED) $(MAKE) -k timing-checks FLAT_DIR=$(ECO5)/flat FLAT_TILE_RUN=$(ECO5_TILE_RUN) \
	  FLAT_SLICE_RUN=$(ECO3_SLICE_RUN) || failed="$$failed timing-checks"; \
	$(MAKE) tile-ir TILE_IR_RUN=$(ECO5_TILE_RUN) TILE_LAYOUT=$(ECO5_TILE) || failed="$$failed tile-ir"; \
	$(UPDATED) $(MAKE) tile-drop-standin DROP_STANDIN=$(ECO5)/drop DROP_CONFIG=signoff/hma_tile-eco5.toml \
	  DROP_TILE_RUN=$(ECO5_TILE_RUN) DROP_SLICE_RUN=$(ECO3_SLICE_RUN) TILE_LAYOUT=$(ECO5_TILE) \
	  SLICE_LAYOUT=$(ECO3_SLICE) || failed="$$failed tile-drop-standin"; \
	$(BANNED_CHECK) hma_tile=$(ECO5_TILE)/final.def || failed="$$failed banned-cells"; \
	$(MAKE) eco5-frozen || failed="$$failed eco5-frozen"; \
	$(MAKE) spare-clock SPARE_TILE_AFTER=$(ECO5_TILE)/final.def || failed="$$failed spare-clock"; \
	$(MAKE) eco5-changes || failed="$$failed eco5-changes"; \
	$(MAKE) eco5-patch-fault || failed="$$failed eco5-patch-fault"; \
	$(MAKE) eco5-equiv || failed="$$failed eco5-equiv"; \
	if [ -n "$$failed" ]; then echo "eco5-checks: missed:$$failed"; exit 1; fi

# HAND-OFF
# The 1.3 tile's views, with the spared slice's.
$(eval $(call handoff_rules,eco5,$(ECO5_TILE),$(ECO3_SLICE),$(UPDATED_KIT),$(UPDATED)))
handoff: handoff-eco5

# The 1.3 tile's Liberty beside flat timing of the 1.3 tile and the spared
# slice, with the updated kit.
$(eval $(call handoff_arcs_rules,handoff-arcs-eco5,eco5,$(ECO5_TILE),$(ECO3_SLICE),$(UPDATED),$(HANDOFF)/arcs-eco5))

include eco/v1.3/bench.mk
