# Tile steps beside the level rules: the channel congestion after placement
# with its picture, and the bump sources of the drop analysis. Included after
# the level rules of the Makefile.

TILE_BUILD := build/hma_tile
SLICE_VIEWS := build/hma_slice/views

.PHONY: tile-congestion tile-bumps

$(STAMPS)/hma_tile-floorplan.sha: $(SLICE_VIEWS)/hma_slice_slow.lib $(SLICE_VIEWS)/hma_slice.lef flow/hma_tile/pins.tcl

# The repairs work to the mesh port margins of their own constraints.
$(STAMPS)/hma_tile-place.sha $(STAMPS)/hma_tile-clock.sha $(STAMPS)/hma_tile-route.sha $(STAMPS)/hma_tile-eco.sha: flow/hma_tile/repair.sdc

# From the clock tree on, the stages time the slices at every corner.
$(STAMPS)/hma_tile-clock.sha $(STAMPS)/hma_tile-route.sha $(STAMPS)/hma_tile-eco.sha: \
  $(SLICE_VIEWS)/hma_slice_typical.lib $(SLICE_VIEWS)/hma_slice_fast.lib

# CONGESTION
$(TILE_BUILD)/reports/congestion.summary: $(TILE_BUILD)/place.odb flow/hma_tile/congestion.tcl
	$(call run_logged,$(call place_and_route,flow/hma_tile/congestion.tcl),$(TILE_BUILD)/congestion.log)

# The viewer of the open tools draws the picture, off screen.
$(TILE_BUILD)/congestion.png: $(TILE_BUILD)/reports/congestion.summary flow/hma_tile/picture.tcl
	$(call run_logged,QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui flow/hma_tile/picture.tcl,$(TILE_BUILD)/picture.log)
	@test -s $@

tile-congestion: $(TILE_BUILD)/congestion.png

# ROUTED LAYOUT
$(TILE_BUILD)/routed.png: $(TILE_BUILD)/final.def flow/hma_tile/picture.tcl
	$(call run_logged,PICTURE=routed QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui flow/hma_tile/picture.tcl,$(TILE_BUILD)/picture_routed.log)
	@test -s $@

.PHONY: tile-routed-picture
tile-routed-picture: $(TILE_BUILD)/routed.png

# BUMP SOURCES
$(TILE_BUILD)/bumps.toml: $(TILE_BUILD)/floorplan.odb scripts/tile_bumps.py
	python3 scripts/tile_bumps.py $(TILE_BUILD)/floorplan.def --toml $@

tile-bumps: $(TILE_BUILD)/bumps.toml

# CLOCK BUFFERS
# Arrival and input slew at each buffer of the designed clock structure, on
# the final layout's extracted wires at SS.
$(TILE_BUILD)/reports/clock_buffers.txt: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/hma_tile/clock_buffers.tcl
	$(call run_logged,$(call place_and_route,flow/hma_tile/clock_buffers.tcl),$(TILE_BUILD)/clock_buffers.log)

.PHONY: tile-clock-buffers
tile-clock-buffers: $(TILE_BUILD)/reports/clock_buffers.txt
