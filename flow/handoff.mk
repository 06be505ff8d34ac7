# HAND-OFF VIEWS
# The ECO'd design's views are written with the updated kit.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The kit's extraction rules hold one model (DensityModel 0), so one
# extraction serves every corner, as in sign-off. A second model stops the
# hand-off, since each corner would then need an extraction of its own.
# $(call one_rc_model,KIT_DIR)
one_rc_model = models=$$(grep -c '^DensityModel ' $(1)/rcx_patterns.rules); \
  [ "$$models" = 1 ] || { echo "$(1)/rcx_patterns.rules: $$models extraction models, not 1"; exit 1; }

# $(call handoff_rules,NAME,TILE_DIR,SLICE_DIR,KIT_DIR,ENVIRONMENT)
define handoff_rules
HANDOFF_$(1)_TILE := $(HANDOFF)/$(1)/hma_tile
HANDOFF_$(1)_SLICE := $(HANDOFF)/$(1)/hma_slice
HANDOFF_$(1)_SLICE_VIEWS := $(3)/views/hma_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/hma_slice_$(corner).lib)

# TILE VIEWS
$(STAMPS)/handoff-$(1)-views.sha: $(2)/final.odb $(2)/final.spef flow/hma_tile/views.tcl $$(hma_tile_SETUP) $$(HANDOFF_$(1)_SLICE_VIEWS)
$$(HANDOFF_$(1)_TILE)/hma_tile_slow.lib $$(HANDOFF_$(1)_TILE)/hma_tile.lef &: $(STAMPS)/handoff-$(1)-views.sha
	@mkdir -p $$(HANDOFF_$(1)_TILE)/logs
	$$(call run_logged,$(5) BUILD_DIR=$(2) SLICE_VIEWS=$(3)/views VIEWS=$$(HANDOFF_$(1)_TILE) CORNER=slow \
	  $$(call place_and_route,flow/hma_tile/views.tcl),$$(HANDOFF_$(1)_TILE)/logs/views_slow.log)

$$(HANDOFF_$(1)_TILE)/hma_tile_typical.lib $$(HANDOFF_$(1)_TILE)/hma_tile_fast.lib: $$(HANDOFF_$(1)_TILE)/hma_tile_%.lib: $(STAMPS)/handoff-$(1)-views.sha
	@mkdir -p $$(HANDOFF_$(1)_TILE)/logs
	$$(call run_logged,$(5) BUILD_DIR=$(2) SLICE_VIEWS=$(3)/views VIEWS=$$(HANDOFF_$(1)_TILE) CORNER=$$* \
	  $$(call place_and_route,flow/hma_tile/views.tcl),$$(HANDOFF_$(1)_TILE)/logs/views_$$*.log)

# TILE CONSTRAINTS
$(STAMPS)/handoff-$(1)-modes.sha: $(2)/final.odb $(2)/final.spef flow/hma_tile/modes.tcl $$(hma_tile_SETUP) $$(HANDOFF_$(1)_SLICE_VIEWS)
$$(HANDOFF_$(1)_TILE)/hma_tile.func.sdc $$(HANDOFF_$(1)_TILE)/hma_tile.shift.sdc: $$(HANDOFF_$(1)_TILE)/hma_tile.%.sdc: $(STAMPS)/handoff-$(1)-modes.sha
	@mkdir -p $$(HANDOFF_$(1)_TILE)/logs
	$$(call run_logged,$(5) BUILD_DIR=$(2) SLICE_VIEWS=$(3)/views MODE=$$* SDC_OUT=$$@ \
	  $$(call place_and_route,flow/hma_tile/modes.tcl),$$(HANDOFF_$(1)_TILE)/logs/sdc_$$*.log)

# TILE PARASITICS
$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_TILE)/hma_tile_$$(corner).spef) &: $(2)/final.spef
	@mkdir -p $$(HANDOFF_$(1)_TILE)
	@$$(call one_rc_model,$(4))
	$$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/final.spef $$(HANDOFF_$(1)_TILE)/hma_tile_$$(corner).spef &&) true

# COPIES
$$(HANDOFF_$(1)_TILE)/hma_tile.odb: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_TILE)/hma_tile.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_TILE)/hma_tile.v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_SLICE)/hma_slice.gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_SLICE)/hma_slice.v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_SLICE)/%: $(3)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_$(1)_FILES := \
  $$(addprefix $$(HANDOFF_$(1)_TILE)/,hma_tile.odb hma_tile.gds hma_tile.lef hma_tile.v \
    $$(foreach corner,$(HANDOFF_CORNERS),hma_tile_$$(corner).lib hma_tile_$$(corner).spef) \
    $$(foreach mode,$(HANDOFF_MODES),hma_tile.$$(mode).sdc)) \
  $$(addprefix $$(HANDOFF_$(1)_SLICE)/,hma_slice.lef hma_slice.gds hma_slice.v \
    $$(foreach corner,$(HANDOFF_CORNERS),hma_slice_$$(corner).lib))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_$(1)_FILES)
	@cd $(HANDOFF)/$(1) && find . -type f ! -path '*/logs/*' ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "$(HANDOFF)/$(1): $$(words $$(HANDOFF_$(1)_FILES)) files, listed in MANIFEST"
endef

$(eval $(call handoff_rules,frozen,build/hma_tile,build/hma_slice,$(KIT),))
$(eval $(call handoff_rules,eco,$(ECO_TILE),$(ECO_SLICE),$(UPDATED_KIT),$(UPDATED)))

.PHONY: handoff
handoff: handoff-frozen handoff-eco

# PORT ARCS AGAINST FLAT TIMING
# A set's tile Liberty at SS and FF beside flat timing of the same mesh
# ports, both netlists and their parasitics read together.
# $(call handoff_arcs_rules,TARGET,SET,TILE_DIR,SLICE_DIR,ENVIRONMENT,FOLDER)
define handoff_arcs_rules
.PHONY: $(1)
$(1): handoff-$(2)
	@mkdir -p $(6)
	$$(foreach corner,slow fast,$$(call run_logged,$(5) ARCS_TILE=$(3) ARCS_SLICE=$(4) ARCS_CORNER=$$(corner) \
	  ARCS_OUT=$(6)/$$(corner).tsv $$(call place_and_route,scripts/port_arcs.tcl),$(6)/$$(corner).log) &&) true
	python3 scripts/port_arcs.py $$(foreach corner,slow fast,--view $$(corner)=$$(HANDOFF_$(2)_TILE)/hma_tile_$$(corner).lib \
	  --flat $(6)/$$(corner).tsv) > $(6)/compare.tsv
	column -t $(6)/compare.tsv
endef

HANDOFF_ARCS := $(HANDOFF)/arcs
$(eval $(call handoff_arcs_rules,handoff-arcs,frozen,build/hma_tile,build/hma_slice,,$(HANDOFF_ARCS)))
