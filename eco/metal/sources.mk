# kilgore_rfo release 1.2.1 sources

METAL_BUILD := build/metal
METAL_CONFIG := signoff/kilgore_rfo_metal.toml

.PHONY: metal_sources metal_edit metal_patches test-metal-function

# Copy release 1.1's patched folder and apply its release 1.2.1 patch.
# Every hunk must apply exactly: fuzz is off, and a dry run on the copy
# stops the rule on any reject before a file is written.
define metal_copy
$(METAL_BUILD)/$(1)/inputs.sha: $(ECO_BUILD)/$(1)/patched flow_force
	@test -f eco/metal/$(1).patch || { echo "metal: eco/metal/$(1).patch is missing"; exit 1; }
	$$(call input_hash,$$(sort $$(filter-out %/inputs.sha %/patched,$$(shell find $(ECO_BUILD)/$(1) -type f))) eco/metal/$(1).patch,$(1))

$(METAL_BUILD)/$(1)/patched: $(METAL_BUILD)/$(1)/inputs.sha
	set -eo pipefail; stage=$(METAL_BUILD)/stage/$(1); \
	rm -rf $$$$stage; mkdir -p $$$$stage/$(1); cp -r $(ECO_BUILD)/$(1)/. $$$$stage/$(1)/; \
	rm -f $$$$stage/$(1)/inputs.sha $$$$stage/$(1)/patched; \
	echo "metal: checking eco/metal/$(1).patch against $(ECO_BUILD)/$(1)/"; \
	patch -d $$$$stage -p1 --force --fuzz=0 --dry-run -i $(CURDIR)/eco/metal/$(1).patch < /dev/null; \
	patch -d $$$$stage -p1 --force --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/metal/$(1).patch < /dev/null; \
	find $$(@D) -mindepth 1 ! -name inputs.sha -delete; \
	cp -r $$$$stage/$(1)/. $$(@D)/; \
	rm -rf $$$$stage; \
	touch $$@; \
	echo "metal: $$(@D) is $(ECO_BUILD)/$(1)/ with eco/metal/$(1).patch"
endef

$(eval $(call metal_copy,rtl))
$(eval $(call metal_copy,tb))

metal_sources: $(METAL_BUILD)/rtl/patched $(METAL_BUILD)/tb/patched

# Function checks on release 1.2.1, from the patched copies
test-metal-function: metal_sources
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/metal_function

# Editable copies in build/metal/edit, and the patches written again from them.
# After a change to release 1.1's patches, remove build/metal/edit and run both.
metal_edit: eco_sources
	eco/metal/patches.sh edit rtl
	eco/metal/patches.sh edit tb

metal_patches: eco_sources
	eco/metal/patches.sh diff rtl
	eco/metal/patches.sh diff tb
