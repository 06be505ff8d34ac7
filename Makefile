include tools/tools.mk

# The placer and router give the same result only at the same thread count.
THREADS := 8
export THREADS

LEVELS := hma_slice hma_tile
RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# The tile is built around its six hardened slices.
BLACK_BOXES_hma_slice :=
BLACK_BOXES_hma_tile := hma_slice

.PHONY: all synth floorplan place clock route eco versions clean ci $(LEVELS)
all: place

# A failed step prints the end of its log.
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# OpenROAD's extraction of a routed stage, as sign-off extracts
extract = LEVEL=$(1) STAGE=$(2) openroad -exit -no_splash -threads $(THREADS) flow/lib/extract.tcl

# CONTENT STAMPS
# A step is redone when the content of its inputs changes, not their dates.
# Each step depends on a stamp that lists its inputs' checksums, and the
# stamp is rewritten only when they differ.
STAMPS := build/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; sha256sum $(sort $(filter-out FORCE,$^)) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define level_rules
$(1)_SDC := constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc
$(1)_SETUP := flow/$(1)/setup.tcl $$(FLOW_LIB) $$($(1)_SDC)

$(STAMPS)/$(1)-synth.sha: $$(RTL) tools/synth.tcl $$($(1)_SDC)
build/$(1)/synth/$(1).v: $(STAMPS)/$(1)-synth.sha
	@mkdir -p build/$(1)/synth
	$$(call run_logged,$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).func.sdc,rtl/$(1).sv,$$(BLACK_BOXES_$(1))),build/$(1)/synth.log)

$(STAMPS)/$(1)-floorplan.sha: build/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP)
build/$(1)/floorplan.odb: $(STAMPS)/$(1)-floorplan.sha
	$$(call run_logged,$$(call place_and_route,flow/$(1)/floorplan.tcl),build/$(1)/floorplan.log)

$(STAMPS)/$(1)-place.sha: build/$(1)/floorplan.odb flow/$(1)/place.tcl $$($(1)_SETUP)
build/$(1)/place.odb: $(STAMPS)/$(1)-place.sha
	$$(call run_logged,$$(call place_and_route,flow/$(1)/place.tcl),build/$(1)/place.log)

$(STAMPS)/$(1)-clock.sha: build/$(1)/place.odb flow/$(1)/clock.tcl $$($(1)_SETUP)
build/$(1)/clock.odb: $(STAMPS)/$(1)-clock.sha
	$$(call run_logged,$$(call place_and_route,flow/$(1)/clock.tcl),build/$(1)/clock.log)

# The routed stages' parasitics come from OpenROAD's extraction of the DEF.
$(STAMPS)/$(1)-route.sha: build/$(1)/clock.odb flow/$(1)/route.tcl $$($(1)_SETUP)
build/$(1)/route.odb: $(STAMPS)/$(1)-route.sha
	$$(call run_logged,$$(call place_and_route,flow/$(1)/route.tcl),build/$(1)/route.log)
	$$(call run_logged,$$(call extract,$(1),route),build/$(1)/extract_route.log)

# The ECO stage on the routed database writes the final layout in two
# rounds, each timed on OpenROAD's extraction of the one before, and the
# final layout is then extracted and timed at every corner.
$(STAMPS)/$(1)-eco.sha: build/$(1)/route.odb flow/$(1)/eco.tcl flow/lib/eco.tcl flow/$(1)/final.tcl $$($(1)_SETUP)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: $(STAMPS)/$(1)-eco.sha
	$$(call run_logged,ECO_FROM=route ECO_TO=eco1 $$(call place_and_route,flow/$(1)/eco.tcl),build/$(1)/eco1.log)
	$$(call run_logged,$$(call extract,$(1),eco1),build/$(1)/extract_eco1.log)
	$$(call run_logged,ECO_FROM=eco1 ECO_TO=final $$(call place_and_route,flow/$(1)/eco.tcl),build/$(1)/eco.log)
	$$(call run_logged,$$(call extract,$(1),final),build/$(1)/extract_final.log)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/final.tcl),build/$(1)/final.log)

$(1): build/$(1)/place.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SLICE HAND-OFF
# One session a corner; the slow one also writes the abstract.
$(STAMPS)/hma_slice-views.sha: build/hma_slice/final.odb build/hma_slice/final.spef flow/hma_slice/views.tcl $(hma_slice_SETUP)
SLICE_VIEW_INPUTS := $(STAMPS)/hma_slice-views.sha
build/hma_slice/views/hma_slice_slow.lib build/hma_slice/views/hma_slice.lef &: $(SLICE_VIEW_INPUTS)
	@mkdir -p build/hma_slice/views
	$(call run_logged,CORNER=slow $(call place_and_route,flow/hma_slice/views.tcl),build/hma_slice/views/slow.log)

build/hma_slice/views/hma_slice_typical.lib build/hma_slice/views/hma_slice_fast.lib: build/hma_slice/views/hma_slice_%.lib: $(SLICE_VIEW_INPUTS)
	@mkdir -p build/hma_slice/views
	$(call run_logged,CORNER=$* $(call place_and_route,flow/hma_slice/views.tcl),build/hma_slice/views/$*.log)

# The platform has no layout of the SRAM, which stays a black box.
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
$(STAMPS)/hma_slice-gds.sha: build/hma_slice/final.def flow/lib/merge_gds.py
build/hma_slice/final.gds: $(STAMPS)/hma_slice-gds.sha
	$(call run_logged,$(PYTHON_EXE) flow/lib/merge_gds.py build/hma_slice/final.def $@ --top hma_slice --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(KIT)/lef/fakeram_256x64.lef --black-box fakeram_256x64,build/hma_slice/gds.log)

$(STAMPS)/hma_tile-gds.sha: build/hma_tile/final.def build/hma_slice/final.gds flow/lib/merge_gds.py
build/hma_tile/final.gds: $(STAMPS)/hma_tile-gds.sha
	$(call run_logged,$(PYTHON_EXE) flow/lib/merge_gds.py build/hma_tile/final.def $@ --top hma_tile --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(KIT)/lef/fakeram_256x64.lef --lef build/hma_slice/views/hma_slice.lef \
	  --block build/hma_slice/final.gds --black-box fakeram_256x64,build/hma_tile/gds.log)

# Pictures come from OpenROAD's viewer; the congestion picture is of the
# placed slice with its tree.
draw = QT_QPA_PLATFORM=offscreen PICTURE=$(1) openroad -threads $(THREADS) -gui $(2)
build/hma_slice/congestion.png: build/hma_slice/clock.odb flow/hma_slice/picture.tcl
	$(call run_logged,$(call draw,congestion,flow/hma_slice/picture.tcl),build/hma_slice/picture_congestion.log)
build/hma_slice/layout.png: build/hma_slice/final.def flow/hma_slice/picture.tcl
	$(call run_logged,$(call draw,layout,flow/hma_slice/picture.tcl),build/hma_slice/picture_layout.log)

.PHONY: hma_slice-views hma_slice-gds hma_slice-pictures hma_tile-gds gds
hma_slice-views: build/hma_slice/views/hma_slice.lef $(foreach corner,slow typical fast,build/hma_slice/views/hma_slice_$(corner).lib)
hma_slice-gds: build/hma_slice/final.gds
hma_slice-pictures: build/hma_slice/congestion.png build/hma_slice/layout.png
hma_tile-gds: build/hma_tile/final.gds
gds: hma_slice-gds hma_tile-gds

synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
floorplan: $(LEVELS:%=build/%/floorplan.odb)
place: $(LEVELS:%=build/%/place.odb)
clock: $(LEVELS:%=build/%/clock.odb)
route: $(LEVELS:%=build/%/route.odb)
eco: $(LEVELS:%=build/%/final.odb)

versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version; done

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/reports build/$(level)/*.odb build/$(level)/*.def build/$(level)/*.log)

include tools/equiv.mk
include murphi/model.mk
include flow/hma_tile/tile.mk
include checks/sim.mk
include checks/timing.mk
include checks/power.mk
include eco/eco.mk
include flow/handoff.mk
include eco/v1.1/release.mk
include eco/v1.2/release.mk
include eco/v1.3/release.mk

# SIGN-OFF, outside CI
# make signoff is the release run of 1.3. It rebuilds every design of the
# chain from the sources (the frozen design, the kit update, 1.1, the 1.2
# base, 1.2 and 1.3), signs off the spared slice and the 1.3 tile with the
# project's checks on the tile, and builds the hand-off of every release
# with the port arcs of the frozen, the 1.2 and the 1.3 sets.
# The spared slice signs off while the tiles are drawn. The tile's sign-off
# runs and the sets of checks on the tile take one at a time (SIGNOFF_LOCK):
# two of them side by side outgrew the machine's 47 GB, and the kernel
# killed a routing check of one. Since they run one at a time, each takes
# most of the cores. Every step runs, and a listed miss still fails here.
#
# make signoff-1.2 signs off the configurations of 1.2 once the chain is
# built, as the release run of 1.2 did.
#
# make signoff-earlier signs off releases 1.0 and 1.1 as the release runs of
# those releases did: a frozen branch (the sign-off command at the slice and
# then at the tile, and the project's checks) beside an ECO branch (the kit
# update, its sign-off and checks, and 1.1 on the kit-updated tile).
.PHONY: signoff signoff-1.3 signoff-1.2 signoff-earlier signoff-frozen signoff-eco signoff-eco2 checks
checks: simcheck timing-checks sram-power tile-ir tile-drop-standin
SIGNOFF_JOBS ?= 6
SIGNOFF_ECO_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 12
SIGNOFF_LOCK = flock build/logs/tile.lock
signoff: gds hma_slice-views kit-update
	@mkdir -p build/logs; \
	echo "signoff: the chain in build/logs/chain.log, release 1.3 in build/logs/signoff-1.3.log"; \
	failed=""; \
	if $(MAKE) kit-eco eco2-tile eco3-slice > build/logs/chain.log 2>&1; then \
	  $(MAKE) signoff-1.3 > build/logs/signoff-1.3.log 2>&1 || failed="$$failed 1.3"; \
	else failed="$$failed chain"; tail -20 build/logs/chain.log; fi; \
	$(MAKE) handoff handoff-arcs handoff-arcs-eco4 handoff-arcs-eco5 > build/logs/handoff.log 2>&1 || failed="$$failed handoff"; \
	grep -h -e '^SIGNOFF ' -e 'missed:' build/logs/signoff-1.3.log; \
	if [ -n "$$failed" ]; then echo "signoff: missed:$$failed"; exit 1; fi

# The tiles of the base, 1.2 and 1.3 are drawn while the spared slice signs
# off; the 1.3 tile's levels check reads that run.
signoff-1.3: eco3-slice
	@mkdir -p build/logs; \
	failed=""; \
	signoff run signoff/hma_slice-eco3.toml -j $(SIGNOFF_JOBS) > build/logs/signoff-hma_slice-eco3.log 2>&1 & slice=$$!; \
	$(MAKE) eco3-tile eco4-tile eco5-tile || failed="$$failed eco3-tile eco4-tile eco5-tile"; \
	wait $$slice || failed="$$failed hma_slice-eco3"; \
	cat build/logs/signoff-hma_slice-eco3.log; \
	$(SIGNOFF_LOCK) signoff run signoff/hma_tile-eco5.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile-eco5"; \
	$(SIGNOFF_LOCK) $(MAKE) eco5-checks || failed="$$failed eco5-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1.3: missed:$$failed"; exit 1; fi

# The tiles of the base and of 1.2 are drawn while the spared slice signs
# off; the base tile's levels check reads that run.
signoff-1.2: eco3-slice
	@mkdir -p build/logs; \
	failed=""; \
	signoff run signoff/hma_slice-eco3.toml -j $(SIGNOFF_JOBS) > build/logs/signoff-hma_slice-eco3.log 2>&1 & slice=$$!; \
	$(MAKE) eco3-tile eco4-tile || failed="$$failed eco3-tile eco4-tile"; \
	wait $$slice || failed="$$failed hma_slice-eco3"; \
	cat build/logs/signoff-hma_slice-eco3.log; \
	$(SIGNOFF_LOCK) signoff run signoff/hma_tile-eco3.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile-eco3"; \
	$(SIGNOFF_LOCK) $(MAKE) eco3-checks || failed="$$failed eco3-checks"; \
	$(SIGNOFF_LOCK) signoff run signoff/hma_tile-eco4.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile-eco4"; \
	$(SIGNOFF_LOCK) $(MAKE) eco4-checks || failed="$$failed eco4-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: missed:$$failed"; exit 1; fi

signoff-earlier: gds hma_slice-views kit-update
	@mkdir -p build/logs; \
	echo "signoff-earlier: frozen branch in build/logs/signoff-frozen.log, ECO branch in build/logs/signoff-eco.log"; \
	$(MAKE) signoff-frozen > build/logs/signoff-frozen.log 2>&1 & frozen=$$!; \
	$(MAKE) signoff-eco > build/logs/signoff-eco.log 2>&1 & eco=$$!; \
	failed=""; \
	wait $$frozen || failed="$$failed frozen"; \
	wait $$eco || failed="$$failed eco"; \
	$(MAKE) handoff-frozen handoff-eco handoff-eco2 handoff-arcs > build/logs/handoff-earlier.log 2>&1 || failed="$$failed handoff"; \
	grep -h -e '^SIGNOFF ' -e 'missed:' build/logs/signoff-frozen.log build/logs/signoff-eco.log; \
	if [ -n "$$failed" ]; then echo "signoff-earlier: missed in the branches:$$failed"; exit 1; fi

signoff-frozen: gds hma_slice-views
	@failed=""; \
	signoff run signoff/hma_slice.toml -j $(SIGNOFF_JOBS) || failed="$$failed hma_slice"; \
	$(SIGNOFF_LOCK) signoff run signoff/hma_tile.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile"; \
	$(SIGNOFF_LOCK) $(MAKE) -k checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff-frozen: missed:$$failed"; exit 1; fi

signoff-eco: gds hma_slice-views kit-update
	@failed=""; \
	if $(MAKE) kit-eco; then \
	  signoff run signoff/hma_slice-eco.toml -j $(SIGNOFF_ECO_JOBS) || failed="$$failed hma_slice-eco"; \
	  $(MAKE) signoff-eco2 > build/logs/signoff-eco2.log 2>&1 & eco2=$$!; \
	  $(SIGNOFF_LOCK) signoff run signoff/hma_tile-eco.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile-eco"; \
	  $(SIGNOFF_LOCK) $(MAKE) kit-eco-checks || failed="$$failed kit-eco-checks"; \
	  $(MAKE) kit-eco-equiv || failed="$$failed kit-eco-equiv"; \
	  wait $$eco2 || failed="$$failed eco2"; \
	  grep -h -e '^SIGNOFF ' -e 'missed:' build/logs/signoff-eco2.log; \
	else failed="$$failed kit-eco"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-eco: missed:$$failed"; exit 1; fi

# Release 1.1 starts once the kit-updated slice has signed off, since the
# tile's levels check reads that run.
signoff-eco2:
	@failed=""; \
	if $(MAKE) eco2-tile; then \
	  $(SIGNOFF_LOCK) signoff run signoff/hma_tile-eco2.toml -j $(SIGNOFF_TILE_JOBS) || failed="$$failed hma_tile-eco2"; \
	  $(SIGNOFF_LOCK) $(MAKE) eco2-checks || failed="$$failed eco2-checks"; \
	else failed="$$failed eco2-tile"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-eco2: missed:$$failed"; exit 1; fi

# The test command: function checks, the flow at full size, the project's
# checks on it and the equivalence proof.
ci:
	bash scripts/ci.sh
