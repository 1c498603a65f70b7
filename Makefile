BUILD ?= build/mfe
THREADS ?= 8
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

.PHONY: own-checks $(OWN_CHECKS) all synth equiv equiv-synth equiv-placed early bench model signoff signoff-sources check check-floorplan check-floorplan-negative doc-picture FORCE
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

# the whole sign-off on the final layout, in every mode and at every corner,
# then the project's own checks on it; with 6 jobs memory peaked near 25 GB
# and the run took about 4 hours (run 008)
SIGNOFF_JOBS ?= 6
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-sim-final scan-sim-negative xcheck-sim xcheck-sim-final xcheck-sim-negative \
  check-targets check-targets-negative check-bus-plan check-bus-plan-negative check-bus-plan-detour-negative

signoff: final
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) -k own-checks

own-checks: $(OWN_CHECKS)

scan-sim-final: final
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/mfe.v SCAN_SIM_DIR=$(BUILD)/scan_sim_final

xcheck-sim-final: final
	$(MAKE) xcheck-sim XCHECK_NETLIST=$(FINAL_DIR)/mfe.v XCHECK_SIM_DIR=$(BUILD)/xcheck_sim_final

# the scan shift must fail on a final netlist with one flop's scan enable tied low
scan-sim-negative: final
	bash tests/cases/scan_stuck_enable.sh $(FINAL_DIR)/mfe.v $(BUILD)/negative

# the reset simulation must fail on a final netlist whose reg_ack has lost its driver
xcheck-sim-negative: final
	bash tests/cases/xcheck_cut_ack.sh $(FINAL_DIR)/mfe.v $(BUILD)/negative

# SLVT share, utilization, clock skew and insertion delay of the final layout
check-targets: final
	python3 scripts/check_targets.py --def $(FINAL_DIR)/mfe.def --spef $(ROUTE_DIR)/mfe_routed.spef \
	  --sdc constraints/mfe_func.sdc --work $(BUILD)/targets

# the targets check must fail on a final DEF with every RVT cell turned SLVT
check-targets-negative: final
	bash tests/cases/targets_slvt_swap.sh $(FINAL_DIR)/mfe.def $(ROUTE_DIR)/mfe_routed.spef $(BUILD)/negative

# the routed buses against the bus plan
check-bus-plan: route
	python3 scripts/check_bus_plan.py $(ROUTE_DIR)/mfe_routed.def

# the bus plan check must fail on a routed DEF with port 0's egress station moved to the east edge
check-bus-plan-negative: route
	bash tests/cases/bus_plan_moved_egress_station.sh $(ROUTE_DIR)/mfe_routed.def $(BUILD)/negative

# and on one with a bit of port 2's egress read bus routed through a 200 um loop
check-bus-plan-detour-negative: route
	bash tests/cases/bus_plan_detour.sh $(ROUTE_DIR)/mfe_routed.def $(BUILD)/negative_detour

# the sign-off groups that need only the sources
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --only $(SOURCE_CHECKS) --out $(BUILD)/signoff/sources

check:
	bash scripts/run_checks.sh

# the small picture in the README, scaled from the placed block's picture
# the pictures in the documents, from the placed and the routed database
doc-picture: $(PLACE_DIR)/place_all.png $(ROUTE_DIR)/route_all.png
	mkdir -p doc/images
	convert $(PLACE_DIR)/place_all.png -resize 900x doc/images/mfe_placed.png
	convert $(ROUTE_DIR)/route_all.png -resize 900x doc/images/mfe_routed.png

check-floorplan: check-place

# the floorplan check must fail on a placed design with one bank pair member turned the wrong way
check-floorplan-negative: $(PLACE_DIR)/mfe_placed.odb
	bash tests/cases/floorplan_turned_bank.sh $(PLACE_DIR)/mfe_placed.def $(BUILD)/negative

FORCE:
