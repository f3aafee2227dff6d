# Tools, kit settings and content hashes

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the OpenROAD-flow-scripts installation)
endif

PYTHON_EXE ?= python3

KIT_SETTINGS := scripts/kit/asap7.tcl

$(KIT_SETTINGS): scripts/kit/derive_kit.tcl
	sta -no_init -no_splash -exit scripts/kit/derive_kit.tcl

# $(call content_hash,HASH_FILE,INPUTS,SETTINGS)
# The hash file changes only with the contents of the inputs or the settings, so make's date check
# follows content.
define content_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "changed inputs: $(1)"; fi
endef

.PHONY: FORCE
FORCE:
