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

-include eco/v1.3/bench.mk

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


include eco/v1.3/bench.mk
