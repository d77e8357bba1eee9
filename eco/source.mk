# Patched sources of release 1.1
#
# eco-source copies the released sources into ECO_SRC and applies every patch in eco/ to the copy,
# so the released files are never edited. The copy is made afresh when the digest of the sources
# and the patches changes, never on a date alone.

ECO_SRC        ?= $(ROOT)/build/eco/src
ECO_SRC_STAMPS := $(ECO_SRC)/.stamps
ECO_COPIED     := rtl model tb tests sim

# List the released sources, without the caches that the model tests leave behind
eco_sources = cd $(ROOT) && { find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' \
	! -name '*.pyc'; echo design.json; } | LC_ALL=C sort

$(ECO_SRC_STAMPS)/source.hash: FORCE
	@mkdir -p $(@D)
	@{ $(eco_sources) | xargs sha256sum; cd $(ROOT) && sha256sum eco/*.patch /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[stamp] eco source: inputs changed"; fi

$(ECO_SRC_STAMPS)/source.done: $(ECO_SRC_STAMPS)/source.hash
	@echo "[eco] copying the released sources to $(ECO_SRC)"
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name .stamps -exec rm -rf {} +
	$(eco_sources) | xargs cp --parents -t $(ECO_SRC)
	@for patch in $(sort $(wildcard $(ROOT)/eco/*.patch)); do \
		echo "[eco] applying $${patch#$(ROOT)/}"; \
		patch -p1 -s -N -d $(ECO_SRC) -i $$patch --no-backup-if-mismatch -r - || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC_STAMPS)/source.done
