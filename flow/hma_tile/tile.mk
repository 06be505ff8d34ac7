# Tile steps beside the level rules: the slice's views for the tile, the
# channel congestion after placement with its picture, and the bump sources
# of the drop analysis. Included after the level rules of the Makefile.

TILE_BUILD := build/hma_tile
SLICE_VIEWS := $(TILE_BUILD)/slice_views
SLICE_DATABASES := $(wildcard build/hma_slice/route.odb build/hma_slice/clock.odb) build/hma_slice/place.odb
SLICE_VIEW_SOURCES := flow/hma_tile/slice_views.tcl constraints/hma_slice.sdc constraints/hma_slice.func.sdc

.PHONY: tile-views tile-congestion tile-bumps

# SLICE VIEWS
# One session for each corner: with several corners loaded, every view takes
# the slow corner's clock-to-output.
$(SLICE_VIEWS)/hma_slice_slow.lib $(SLICE_VIEWS)/hma_slice.lef &: $(SLICE_DATABASES) $(SLICE_VIEW_SOURCES)
	@mkdir -p $(SLICE_VIEWS)
	$(call run_logged,CORNER=slow $(call place_and_route,flow/hma_tile/slice_views.tcl),$(SLICE_VIEWS)/slow.log)

$(SLICE_VIEWS)/hma_slice_%.lib: $(SLICE_DATABASES) $(SLICE_VIEW_SOURCES)
	@mkdir -p $(SLICE_VIEWS)
	$(call run_logged,CORNER=$* $(call place_and_route,flow/hma_tile/slice_views.tcl),$(SLICE_VIEWS)/$*.log)

tile-views: $(SLICE_VIEWS)/hma_slice_slow.lib $(SLICE_VIEWS)/hma_slice_typical.lib $(SLICE_VIEWS)/hma_slice_fast.lib

$(TILE_BUILD)/floorplan.odb: $(SLICE_VIEWS)/hma_slice_slow.lib $(SLICE_VIEWS)/hma_slice.lef flow/hma_tile/pins.tcl

# CONGESTION
$(TILE_BUILD)/reports/congestion.summary: $(TILE_BUILD)/place.odb flow/hma_tile/congestion.tcl
	$(call run_logged,$(call place_and_route,flow/hma_tile/congestion.tcl),$(TILE_BUILD)/congestion.log)

# The viewer of the open tools draws the picture, off screen.
$(TILE_BUILD)/congestion.png: $(TILE_BUILD)/reports/congestion.summary flow/hma_tile/picture.tcl
	$(call run_logged,QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui flow/hma_tile/picture.tcl,$(TILE_BUILD)/picture.log)
	@test -s $@

tile-congestion: $(TILE_BUILD)/congestion.png

# BUMP SOURCES
$(TILE_BUILD)/bumps.toml: $(TILE_BUILD)/floorplan.odb scripts/tile_bumps.py
	python3 scripts/tile_bumps.py $(TILE_BUILD)/floorplan.def --toml $@

tile-bumps: $(TILE_BUILD)/bumps.toml
