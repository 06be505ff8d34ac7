# RELEASE 1.1
# The register port answers a refused transfer with ERROR. The change to the
# RTL, the reference model, the vectors and the bench is kept as patches in
# eco/v1.1, which are applied in order to a copy of rtl, tb, model and
# tests under build/eco2/src. The tree itself stays at release 1.0.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/v1.1/*.patch))
ECO2_SOURCES := $(sort $(shell find rtl tb model tests -type f 2>/dev/null))

$(STAMPS)/eco2-src.sha: $(ECO2_SOURCES) $(ECO2_PATCHES)
$(ECO2_SRC)/applied: $(STAMPS)/eco2-src.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -r - -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO2_SRC) && sha256sum rtl/*.sv > applied

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# SYNTHESIS
# The patched RTL is synthesized as the tile was, from the copy's folder,
# with the updated kit. The netlist is sign-off's synthesized netlist of
# 1.1, and the ECO copies the new logic's cells from it.
ECO2_SYNTH := $(ECO2)/synth
$(STAMPS)/eco2-synth.sha: $(ECO2_SRC)/applied tools/synth.tcl $(hma_tile_SDC) $(KIT_UPDATE)/banned.tsv
$(ECO2_SYNTH)/hma_tile.v: $(STAMPS)/eco2-synth.sha
	@mkdir -p $(ECO2_SYNTH)
	ln -sfn $(abspath tools) $(ECO2_SRC)/tools
	$(call run_logged,cd $(ECO2_SRC) && $(UPDATED) $(call synthesize,hma_tile,$(abspath $(ECO2_SYNTH)),$(abspath constraints/hma_tile.func.sdc),rtl/hma_tile.sv,hma_slice),$(abspath $(ECO2))/synth.log)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/hma_tile.v

# PATCH
# The cells of the new registers' and outputs' logic, cut from that netlist.
ECO2_TILE := $(ECO2)/hma_tile
ECO2_PATCH := $(ECO2)/patch.tsv
$(STAMPS)/eco2-patch.sha: $(ECO2_SYNTH)/hma_tile.v $(ECO_TILE)/final.def scripts/eco_patch.py scripts/gate_netlist.py
$(ECO2_PATCH): $(STAMPS)/eco2-patch.sha
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(ECO_TILE)/final.def | sed 's/\\//g' > $(ECO2)/present.txt
	python3 scripts/eco_patch.py $(ECO2_SYNTH)/hma_tile.v --top hma_tile --register 'u_regs.error_*' \
	  --output ahb_hreadyout --output ahb_hresp --present $(ECO2)/present.txt --out $@ > $(ECO2)/patch.log
	@cat $(ECO2)/patch.log

# TILE
# The patch round on the kit-updated tile, then two repair rounds of the
# kit-update ECO, each on the extraction of the layout before it. The
# kit-updated tile is linked in as the stage kit.
$(STAMPS)/eco2-tile.sha: $(ECO_TILE)/final.odb $(ECO_TILE)/final.def $(ECO_TILE)/final.spef $(ECO2_PATCH) eco/v1.1/hma_tile.tcl \
  eco/v1.1/patch.tcl eco/v1.1/repair.tcl eco/hma_tile_final.tcl flow/hma_tile/repair.sdc flow/hma_tile/clock_tree.tcl \
  $(ECO_SLICE_VIEW_FILES) $(ECO_SCRIPTS) $(hma_tile_SETUP)
$(ECO2_TILE)/final.odb $(ECO2_TILE)/final.def $(ECO2_TILE)/final.v $(ECO2_TILE)/final.spef &: $(STAMPS)/eco2-tile.sha
	@mkdir -p $(ECO2_TILE)
	$(foreach kind,odb def spef,ln -sf $(abspath $(ECO_TILE)/final.$(kind)) $(ECO2_TILE)/kit.$(kind) &&) true
	$(call run_logged,ECO_PATCH=$(ECO2_PATCH) $(call eco_round,$(ECO2_TILE),kit,patch,eco/v1.1/hma_tile.tcl),$(ECO2_TILE)/patch.log)
	$(call run_logged,$(call eco_extract,hma_tile,$(ECO2_TILE),patch),$(ECO2_TILE)/extract_patch.log)
	$(call run_logged,$(call eco_round,$(ECO2_TILE),patch,eco1,eco/v1.1/repair.tcl),$(ECO2_TILE)/eco1.log)
	$(call run_logged,$(call eco_extract,hma_tile,$(ECO2_TILE),eco1),$(ECO2_TILE)/extract_eco1.log)
	$(call run_logged,$(call eco_round,$(ECO2_TILE),eco1,final,eco/v1.1/repair.tcl),$(ECO2_TILE)/eco.log)
	$(call run_logged,$(call eco_extract,hma_tile,$(ECO2_TILE),final),$(ECO2_TILE)/extract_final.log)
	$(call run_logged,$(UPDATED) BUILD_DIR=$(ECO2_TILE) $(call place_and_route,eco/hma_tile_final.tcl),$(ECO2_TILE)/final.log)

$(STAMPS)/eco2-tile-gds.sha: $(ECO2_TILE)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)/hma_slice.lef flow/lib/merge_gds.py
$(ECO2_TILE)/final.gds: $(STAMPS)/eco2-tile-gds.sha
	$(call run_logged,$(call eco_gds,$(ECO2_TILE)/final.def,$@,hma_tile,--lef $(ECO_SLICE_VIEWS)/hma_slice.lef --block $(ECO_SLICE)/final.gds),$(ECO2_TILE)/gds.log)

.PHONY: eco2-tile
eco2-tile: $(ECO2_TILE)/final.gds $(ECO2_SYNTH)/hma_tile.v

# CHANGES
# The instances and nets that 1.1 changed in the kit-updated tile, by unit.
.PHONY: eco2-changes
eco2-changes: $(ECO2_TILE)/final.def
	python3 scripts/eco_changes.py $(ECO_TILE)/final.def $(ECO2_TILE)/final.def | tee $(ECO2)/changes.txt

# A cone that reaches a register missing from the layout stops the patch.
.PHONY: eco2-patch-fault
eco2-patch-fault: $(ECO2_SYNTH)/hma_tile.v $(ECO2_PATCH)
	grep -v '^u_reset_fabric.stage2' $(ECO2)/present.txt > $(ECO2)/present-fault.txt
	! python3 scripts/eco_patch.py $(ECO2_SYNTH)/hma_tile.v --top hma_tile --register 'u_regs.error_*' \
	  --output ahb_hreadyout --output ahb_hresp --present $(ECO2)/present-fault.txt --out $(ECO2)/patch-fault.tsv

# SIGN-OFF AND THE PROJECT'S CHECKS
# The checks of the kit-update ECO, on the 1.1 tile with the kit-updated
# slice, the updated kit and the patched RTL. The slice and its SRAMs are
# those of the kit update, so its SRAM power is not measured again.
ECO2_TILE_RUN := build/signoff/hma_tile-eco2
ECO2_SIGNOFF_JOBS ?= 8

.PHONY: eco2-signoff eco2-checks eco2-equiv eco2-frozen
eco2-signoff: $(ECO2_TILE)/final.gds $(ECO2_SYNTH)/hma_tile.v $(ECO2_SRC)/applied
	signoff run signoff/hma_tile-eco2.toml -j $(ECO2_SIGNOFF_JOBS)

eco2-equiv: $(ECO2_TILE)/final.v $(ECO2_SYNTH)/hma_tile.v $(ECO2_SRC)/applied
	rm -rf $(ECO2_TILE)/equiv
	$(MAKE) equiv-hma_tile EQUIV_NETLIST_hma_tile=$(ECO2_TILE)/final.v hma_tile_EQUIV=$(ECO2_TILE)/equiv \
	  EQUIV_SYNTH_hma_tile=$(ECO2_SYNTH) EQUIV_RTL_hma_tile=$(ECO2_SRC)/rtl

eco2-frozen: $(ECO_TILE)/final.def $(ECO2_TILE)/final.def
	$(COMPARE_FROZEN) $(ECO_TILE)/final.def $(ECO2_TILE)/final.def --macro hma_slice --clock-cells 'clock_.*'

eco2-checks:
	@failed=""; \
	$(MAKE) -k scan-flush-hma_tile four-state four-state-rtl SIMCHECK=$(ECO2)/simcheck \
	  SIMCHECK_NETLIST_hma_slice=$(ECO_SLICE)/final.v SIMCHECK_NETLIST_hma_tile=$(ECO2_TILE)/final.v \
	  FOUR_STATE_DESIGN=designs/hma_tile-eco2.json || failed="$$failed simcheck"; \
	$(UPDATED) $(MAKE) -k timing-checks FLAT_DIR=$(ECO2)/flat FLAT_TILE_RUN=$(ECO2_TILE_RUN) \
	  FLAT_SLICE_RUN=$(ECO_SLICE_RUN) || failed="$$failed timing-checks"; \
	$(MAKE) tile-ir TILE_IR_RUN=$(ECO2_TILE_RUN) TILE_LAYOUT=$(ECO2_TILE) || failed="$$failed tile-ir"; \
	$(UPDATED) $(MAKE) tile-drop-standin DROP_STANDIN=$(ECO2)/drop DROP_CONFIG=signoff/hma_tile-eco2.toml \
	  DROP_TILE_RUN=$(ECO2_TILE_RUN) DROP_SLICE_RUN=$(ECO_SLICE_RUN) TILE_LAYOUT=$(ECO2_TILE) \
	  SLICE_LAYOUT=$(ECO_SLICE) || failed="$$failed tile-drop-standin"; \
	$(BANNED_CHECK) hma_tile=$(ECO2_TILE)/final.def || failed="$$failed banned-cells"; \
	$(MAKE) eco2-frozen || failed="$$failed eco2-frozen"; \
	$(MAKE) eco2-equiv || failed="$$failed eco2-equiv"; \
	$(MAKE) eco2-changes || failed="$$failed eco2-changes"; \
	if [ -n "$$failed" ]; then echo "eco2-checks: missed:$$failed"; exit 1; fi

# HAND-OFF
# The 1.1 tile's views, with the kit-updated slice's.
$(eval $(call handoff_rules,eco2,$(ECO2_TILE),$(ECO_SLICE),$(UPDATED_KIT),$(UPDATED)))
handoff: handoff-eco2

include eco/v1.1/bench.mk
