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
	printf '%s\n' $(ECO2_PATCHES) > $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied
