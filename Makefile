BUILD ?= build/mfe
THREADS ?= 4
export THREADS
DESIGN ?= design.json
TOP := mfe
SIGNOFF_CONFIG ?= signoff/mfe.toml
SIGNOFF_CORES ?= 8
PLACED_DEF ?= $(BUILD)/place/mfe_placed.def
PLACED_NETLIST ?= $(BUILD)/place/mfe_placed.v

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)

# content stamp: file, settings, input files
# the file is rewritten only when the settings or the inputs' contents change, so a stage that depends on it
# is redone for a change of content and never for a new date alone
define content_stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(3); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth equiv equiv-synth equiv-placed early bench model signoff signoff-sources check check-floorplan check-floorplan-negative doc-picture FORCE
all: synth

include tools/tools.mk
-include flow/layout.mk
include tools/sim.mk

synth: $(SYNTH_NETLIST)

# the placed netlist joins the check once the layout flow is in
equiv: equiv-synth $(if $(wildcard flow/layout.mk),equiv-placed)

equiv-synth: $(BUILD)/equiv/synth/passed

equiv-placed: $(BUILD)/equiv/placed/passed

early:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

bench:
	@echo "bench: no testbench target yet" >&2
	@exit 1

model:
	$(MAKE) -C model

signoff:
	signoff run $(SIGNOFF_CONFIG)

# the sign-off groups that need only the sources
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --only $(SOURCE_CHECKS) --out $(BUILD)/signoff/sources

check:
	bash scripts/run_checks.sh

# the small picture in the README, scaled from the placed block's picture
doc-picture: $(PLACE_DIR)/place_all.png
	mkdir -p doc/images
	convert $< -resize 900x doc/images/mfe_placed.png

check-floorplan: check-place

# the floorplan check must fail on a placed design with one bank pair member turned the wrong way
check-floorplan-negative: $(PLACE_DIR)/mfe_placed.odb
	bash tests/cases/floorplan_turned_bank.sh $(PLACE_DIR)/mfe_placed.def $(BUILD)/negative

FORCE:
