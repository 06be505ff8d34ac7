include tools/tools.mk

THREADS ?= 4
export THREADS

LEVELS := hma_slice hma_tile
RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# The tile is built around its six hardened slices.
BLACK_BOXES_hma_slice :=
BLACK_BOXES_hma_tile := hma_slice

.PHONY: all synth floorplan place clock route eco versions clean $(LEVELS)
all: place

# A failed step prints the end of its log.
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

define level_rules
$(1)_SDC := constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc
$(1)_SETUP := flow/$(1)/setup.tcl $$(FLOW_LIB) $$($(1)_SDC)

build/$(1)/synth/$(1).v: $$(RTL) tools/synth.tcl tools/tools.mk $$($(1)_SDC)
	@mkdir -p build/$(1)/synth
	$$(call run_logged,$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).func.sdc,rtl/$(1).sv,$$(BLACK_BOXES_$(1))),build/$(1)/synth.log)

build/$(1)/floorplan.odb: build/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/floorplan.tcl),build/$(1)/floorplan.log)

build/$(1)/place.odb: build/$(1)/floorplan.odb flow/$(1)/place.tcl $$($(1)_SETUP)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/place.tcl),build/$(1)/place.log)

build/$(1)/clock.odb: build/$(1)/place.odb flow/$(1)/clock.tcl $$($(1)_SETUP)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/clock.tcl),build/$(1)/clock.log)

build/$(1)/route.odb: build/$(1)/clock.odb flow/$(1)/route.tcl $$($(1)_SETUP)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/route.tcl),build/$(1)/route.log)

build/$(1)/eco.odb: build/$(1)/route.odb flow/$(1)/eco.tcl $$($(1)_SETUP)
	$$(call run_logged,$$(call place_and_route,flow/$(1)/eco.tcl),build/$(1)/eco.log)

$(1): build/$(1)/place.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
floorplan: $(LEVELS:%=build/%/floorplan.odb)
place: $(LEVELS:%=build/%/place.odb)
clock: $(LEVELS:%=build/%/clock.odb)
route: $(LEVELS:%=build/%/route.odb)
eco: $(LEVELS:%=build/%/eco.odb)

versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version; done

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/reports build/$(level)/*.odb build/$(level)/*.def build/$(level)/*.log)
