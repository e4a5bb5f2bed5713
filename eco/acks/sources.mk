# kilgore_rfo release 1.1.2 sources

ACKS_BUILD := build/acks
ACKS_CONFIG := signoff/kilgore_rfo_acks.toml

.PHONY: acks_sources acks_edit acks_patches test-acks-function

# Copy release 1.1's patched folder and apply its release 1.1.2 patch.
# Every hunk must apply exactly: fuzz is off, and a dry run on the copy
# stops the rule on any reject before a file is written.
define acks_copy
$(ACKS_BUILD)/$(1)/inputs.sha: $(ECO_BUILD)/$(1)/patched flow_force
	@test -f eco/acks/$(1).patch || { echo "acks: eco/acks/$(1).patch is missing"; exit 1; }
	$$(call input_hash,$$(sort $$(filter-out %/inputs.sha %/patched,$$(shell find $(ECO_BUILD)/$(1) -type f))) eco/acks/$(1).patch,$(1))

$(ACKS_BUILD)/$(1)/patched: $(ACKS_BUILD)/$(1)/inputs.sha
	set -eo pipefail; stage=$(ACKS_BUILD)/stage/$(1); \
	rm -rf $$$$stage; mkdir -p $$$$stage/$(1); cp -r $(ECO_BUILD)/$(1)/. $$$$stage/$(1)/; \
	rm -f $$$$stage/$(1)/inputs.sha $$$$stage/$(1)/patched; \
	echo "acks: checking eco/acks/$(1).patch against $(ECO_BUILD)/$(1)/"; \
	patch -d $$$$stage -p1 --force --fuzz=0 --dry-run -i $(CURDIR)/eco/acks/$(1).patch < /dev/null; \
	patch -d $$$$stage -p1 --force --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/acks/$(1).patch < /dev/null; \
	find $$(@D) -mindepth 1 ! -name inputs.sha -delete; \
	cp -r $$$$stage/$(1)/. $$(@D)/; \
	rm -rf $$$$stage; \
	touch $$@; \
	echo "acks: $$(@D) is $(ECO_BUILD)/$(1)/ with eco/acks/$(1).patch"
endef

$(eval $(call acks_copy,rtl))
$(eval $(call acks_copy,tb))

acks_sources: $(ACKS_BUILD)/rtl/patched $(ACKS_BUILD)/tb/patched

# Function checks on release 1.1.2, from the patched copies
test-acks-function: acks_sources
	signoff run $(ACKS_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/acks_function

# Editable copies in build/acks/edit, and the patches written again from them.
# After a change to release 1.1's patches, remove build/acks/edit and run both.
acks_edit: eco_sources
	eco/acks/patches.sh edit rtl
	eco/acks/patches.sh edit tb

acks_patches: eco_sources
	eco/acks/patches.sh diff rtl
	eco/acks/patches.sh diff tb
