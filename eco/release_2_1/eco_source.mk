# Patched copy of the design for the ECO

FLOW_BUILD ?= $(CURDIR)/build
ECO_SRC ?= $(FLOW_BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_COPIED := rtl tb tests model designs design.json doc/plan.rst constraints

# Stamp the copy with the hash of its place, the base files, the patches and its recipe
# Base files count by path and content, so an edited or added file makes a new copy and a touched one does not.
# The place counts because the copy's design descriptions name its files in full.
eco_base_files := $(shell cd $(CURDIR) && find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
eco_source_hash := $(firstword $(shell { echo '$(ECO_SRC) $(eco_base_files) $(notdir $(ECO_PATCHES))'; \
	cd $(CURDIR) && cat $(eco_base_files) $(ECO_PATCHES) eco/relocate_design.py flow/eco_source.mk; } | sha256sum))
eco_source_stamp := $(FLOW_BUILD)/eco/stamps/source.$(eco_source_hash)

.PHONY: eco-source
eco-source: $(eco_source_stamp)

# Copy the base files, apply each patch in name order and point the design descriptions at the copy
# A hunk that needs an offset or fuzz fails the copy too, because the base has then moved under the patch.
$(eco_source_stamp):
	@echo "flow: patched copy for the ECO in $(ECO_SRC)"
	@mkdir -p $(@D) && rm -f $(@D)/source.*
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a --parents $(ECO_COPIED) $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "flow: ERROR no patch in eco/"; false; }
	@for patch in $(ECO_PATCHES); do \
		echo "flow: applying $${patch#$(CURDIR)/}"; \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
			-i $$patch > $(@D)/patch.log 2>&1; status=$$?; \
		cat $(@D)/patch.log; \
		if [ $$status -ne 0 ] || grep -q '^Hunk' $(@D)/patch.log; then \
			echo "flow: ERROR $${patch#$(CURDIR)/} does not apply cleanly to the base files"; false; \
		fi || exit 1; \
	done
	python3 eco/relocate_design.py $(ECO_SRC)
	@touch $@
