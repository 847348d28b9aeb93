# ==========================================================================
# eco1.mk  -  release 1.1 sources: flush by ASID as patches
# ==========================================================================

# The frozen sources stay as they are. The patches in eco/eco1 apply to a
# copy of rtl, tb, model and tests, which the ECO's bench, synthesis and
# sign-off read.
ECO1_SOURCES = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb model tests $(ECO1_SOURCES)/
	test -n "$(ECO1_PATCHES)"
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done
