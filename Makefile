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

.PHONY: help own-checks $(OWN_CHECKS) all synth equiv equiv-synth equiv-placed early bench bench-negative formal formal-negative model signoff signoff-sources check check-floorplan check-floorplan-negative check-views check-views-negative doc-picture FORCE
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

# the bench must fail with a copy of the reference model that lowers the mesh TTL by 2
bench-negative:
	bash tests/cases/bench_broken_model.sh $(BUILD)/negative

# the crossbar's write-word wait and its one grant per bank, proven with empty banks
FORMAL_DIR ?= $(BUILD)/formal

formal:
	@mkdir -p $(FORMAL_DIR)
	@FORMAL_XBAR=rtl/mfe_bank_xbar.sv sby -f -d $(FORMAL_DIR)/bank_xbar formal/bank_xbar.sby \
	  < /dev/null > $(FORMAL_DIR)/bank_xbar.log 2>&1; \
	  status=$$?; \
	  grep 'summary: .*failed assertion\|DONE' $(FORMAL_DIR)/bank_xbar.log; \
	  test $$status -eq 0 || { echo "formal: the proof exited $$status, log $(FORMAL_DIR)/bank_xbar.log" >&2; exit 1; }

# the proof must fail the refusal bound on a copy of the crossbar whose write streams turn urgent one refusal later
formal-negative:
	bash formal/urgent_refusals_negative.sh $(FORMAL_DIR)/negative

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

signoff: final views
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
	python3 scripts/check_targets.py --def $(FINAL_DIR)/mfe.def --spef $(ECO_DIR)/mfe_eco.spef \
	  --sdc constraints/mfe_func.sdc --work $(BUILD)/targets

# the targets check must fail on a final DEF with every RVT cell turned SLVT
check-targets-negative: final
	bash tests/cases/targets_slvt_swap.sh $(FINAL_DIR)/mfe.def $(ECO_DIR)/mfe_eco.spef $(BUILD)/negative

# the routed buses against the bus plan, after the ECO
check-bus-plan: eco
	python3 scripts/check_bus_plan.py $(ECO_DIR)/mfe_eco.def

# the bus plan check must fail on a routed DEF with port 0's egress station moved to the east edge
check-bus-plan-negative: eco
	bash tests/cases/bus_plan_moved_egress_station.sh $(ECO_DIR)/mfe_eco.def $(BUILD)/negative

# and on one with a bit of port 2's egress read bus routed through a 200 um loop
check-bus-plan-detour-negative: eco
	bash tests/cases/bus_plan_detour.sh $(ECO_DIR)/mfe_eco.def $(BUILD)/negative_detour

# the sign-off groups that need only the sources
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --only $(SOURCE_CHECKS) --out $(BUILD)/signoff/sources

check:
	bash scripts/run_checks.sh

# the pictures in the documents, from the placed and the routed database after the ECO
doc-picture: $(PLACE_DIR)/place_all.png $(ECO_DIR)/eco_all.png
	mkdir -p doc/images
	convert $(PLACE_DIR)/place_all.png -resize 900x doc/images/mfe_placed.png
	convert $(ECO_DIR)/eco_all.png -resize 900x doc/images/mfe_routed.png

# the views read back in a fresh session: the abstract against the die and
# the models' pins, and each model's clock to output against the slower corner's
VIEW_LEF ?= $(VIEWS_DIR)/mfe.lef
VIEW_LIBERTY ?= $(VIEWS_DIR)/mfe_%s.lib
VIEW_CHECK_DIR ?= $(VIEWS_DIR)/check

check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	env VIEW_WORK=$(VIEW_CHECK_DIR) VIEW_TOP_LAYER=$(MAX_ROUTING_LAYER) VIEW_DEF=$(VIEWS_DIR)/mfe.def VIEW_LEF=$(VIEW_LEF) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBERTY=$(VIEW_LIBERTY) $(PNR) -exit scripts/check_views.tcl < /dev/null \
	  > $(VIEW_CHECK_DIR)/check_views.log 2>&1 || { grep -v '^ *\[' $(VIEW_CHECK_DIR)/check_views.log | tail -5 >&2; exit 1; }
	@grep '^views: ' $(VIEW_CHECK_DIR)/check_views.log

# the views check must fail on an abstract that blocks M8 and on a fast
# model that carries the slow corner's delays
check-views-negative: views
	bash tests/cases/views_grid_obstruction.sh $(VIEWS_DIR)/mfe.lef $(BUILD)/negative
	bash tests/cases/views_slow_as_fast.sh $(VIEWS_DIR)/mfe_slow.lib $(BUILD)/negative

check-floorplan: check-place

# the floorplan check must fail on a placed design with one bank pair member turned the wrong way,
# and on one whose die differs from the fixed outline
check-floorplan-negative: $(PLACE_DIR)/mfe_placed.odb
	bash tests/cases/floorplan_turned_bank.sh $(PLACE_DIR)/mfe_placed.def $(BUILD)/negative
	bash tests/cases/floorplan_other_die.sh $(PLACE_DIR)/mfe_placed.def $(BUILD)/negative

# targets
define HELP_TEXT
synth                  build/mfe/synth/mfe_synth.v and its cell report (the default target)
floorplan              the floorplan, taps, scan flops and power grid in build/mfe/floorplan
place                  floorplan and placement in build/mfe/place
cts                    the clock tree and its timing repair in build/mfe/cts
route                  global and detailed routing and the extracted parasitics in build/mfe/route
eco                    repair on the extracted routed layout, incremental routing and extraction in build/mfe/eco
final                  fill, the final DEF, netlist and GDS in build/mfe/final
views                  the abstract, timing models, mode constraints, parasitics and layout for a top level in build/mfe/views, read back
picture                pictures of the placed block
route-picture          pictures of the routed block
doc-picture            the placed and routed pictures of the documents, in doc/images
equiv                  equivalence of the synthesized and placed netlists with the RTL
equiv-synth            equivalence of the synthesized netlist with the RTL
equiv-placed           equivalence of the placed netlist with the RTL (PLACED_NETLIST picks another)
bench                  every run of the testbench on the RTL, ending with a line N passed, N failed
bench-window           the bench's parser run at header windows of 56 and 64 bytes (WINDOWS picks others)
formal                 proves the crossbar's bound on a write word's bank wait and one grant per bank, in build/mfe/formal
model                  the Murphi models (needs the Debian package rumur)
scan-sim               shifts patterns through the 16 scan chains of the placed netlist (SCAN_NETLIST picks another)
xcheck-sim             resets the RTL from an unknown start and requires every control output known (XCHECK_NETLIST runs a netlist)
check                  the CI checks, ending with a line N passed, N failed
signoff-sources        the sign-off groups that need only the sources
early                  signoff run signoff/mfe.toml --early on the placed DEF
signoff                rebuilds to the GDS and the views, runs the whole sign-off in both modes at every corner, then the project's own checks
own-checks             the simulations and checks of the final layout that the project adds to sign-off, each with its bad input
check-floorplan        aspect, utilization, macro rows and halos, pins and scan chains of the placed block
check-targets          SLVT share, utilization, clock skew and insertion delay of the final layout
check-bus-plan         the final buses against the bus plan
bus-budget             the long buses' timing budget at SS on the routed layout
check-views            reads the abstract and timing models back in a fresh session
*-negative             the check of the same name on a bad input, which must fail
help                   this list
endef
export HELP_TEXT

help:
	@echo "$$HELP_TEXT"

FORCE:
