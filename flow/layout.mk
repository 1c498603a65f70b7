BUILD ?= build/mfe
LAYOUT_NETLIST ?= $(BUILD)/synth/mfe_synth.v
LAYOUT_SDC ?= constraints/mfe_func.sdc

# floorplan
# outline fixed at RTL freeze, sized from 50% utilization at 3:2; the
# floorplan check holds the placed design to the utilization and aspect
DIE_WIDTH ?= 317.628
DIE_HEIGHT ?= 211.680
CORE_UTILIZATION ?= 50
CORE_ASPECT ?= 1.5
CORE_MARGIN ?= 2.16
SPINE_SHARE ?= 0.7
EAST_SHARE ?= 0.45
PIN_CHANNEL ?= 10
LINK_CHANNEL ?= 6
MACRO_GAP ?= 2.16
MACRO_HALO ?= 1.08
TAP_DISTANCE ?= 25
SCAN_CHAINS ?= 16

# placement
PLACE_DENSITY ?= 0.55
# free sites each side of a crossbar cell; with 2 the repair buffers of the
# bank buses filled the middle of the spine to 150% of its tracks and 227
# router violations stayed on M2 (run 023)
CROSSBAR_PADDING ?= 3
SCAN_ENABLE_FANOUT ?= 32
SCAN_ENABLE_BRANCHING ?= 8
SCAN_ENABLE_BUFFERS ?= BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLOCK_LAYER ?= M4
STATION_GUIDES ?= ports banks hub
STATION_REGION_TYPE ?= INCLUSIVE
STATION_DENSITY ?= 0.65
PORT_STRIP_LENGTH ?= 120
# gap between a side strip or the hub bands and the array's side, in um, so
# that legalization leaves no station register on the wrong side (run 021)
STRIP_MARGIN ?= 2
STATION_PORTS ?= 0 2 3
# ports whose write station stands in a band beside the array instead
STATION_BAND_PORTS ?= 1
# gap between a station band and the array, in um. Legalization after the
# clock tree still pushes a few station registers into the array, which the
# clock tree stage moves back (run 023).
BAND_MARGIN ?= 5
BANK_REACH ?= 48
BANK_MUX_DEPTH ?= 16
# cells that the hub guide holds beside the multiplexer line
HUB_CELLS ?= u_xbar.read_data\[*

# clock tree
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
CTS_MAX_SKEW ?= 30
HOLD_MARGIN ?= 10
MACRO_CLOCK_PIN ?= clk
MACRO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L

# routing
ROUTING_ADJUSTMENT ?= 0.0
ROUTE_ITERATIONS ?= 64
# percent of the slew and load limits kept free by the repair on global routes
ROUTE_SLEW_MARGIN ?= 20
# setup slack in ps that the repair on global routes keeps in hand, for what detailed routing loses
ROUTE_SETUP_MARGIN ?= 15
# loads beside a driver that the repair left at the far end of a repeater chain are moved back up it
PULL_NEAR_LOADS ?= 1
# slack of the near-load bound on pin distances, in um, and the chains it
# judges. The route stage judges every chain with the bus plan's 30 um. The
# ECO stage judges only the ingress write buses, whose routed lengths ran up
# to 15 um above the pins' distances, with 15 um, since pulling every load
# that near cost 170 ps of setup slack (run 022)
ROUTE_NEAR_LOAD_SLACK ?= 30
ROUTE_NEAR_LOAD_SOURCES ?= .
ECO_NEAR_LOAD_SLACK ?= 15
ECO_NEAR_LOAD_SOURCES ?= ^u_ingress[0-9][.]stream_
# whether the top driver's net may take loads: the ECO stage keeps them off
# it, since the registers there cannot be resized and slowed by 20 ps under
# the added loads (run 022)
ROUTE_NEAR_LOAD_TOP ?= 1
ECO_NEAR_LOAD_TOP ?= 0
# how far from a load, in um, a net up the chain may stand to take it. The
# ECO stage reaches further, since a chain that runs out and back can leave
# a detoured load just over 40 um from every net above it.
ROUTE_NEAR_LOAD_REACH ?= 40
ECO_NEAR_LOAD_REACH ?= 50
# percent of area that the ECO stage's setup repair may spend for one
# percent of the period. The router's default stopped it well short of the
# margin (run 022), and at 10 three rounds stopped at -11 ps on the bank
# grants (run 023).
ECO_AREA_PRICE ?= 20
# layers that hold the lookup requests, which cross the die without a station
BUS_LAYERS ?= M4-M7

# final
FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ABSTRACT = fakeram_256x64 fakeram7_256x32 fakeram7_64x28

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
PLACED_NETLIST ?= $(PLACE_DIR)/mfe_placed.v
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
FINAL_ODB = $(FINAL_DIR)/mfe_final.odb
# the parasitics of the last stage that changes wires
FINAL_SPEF = $(ECO_DIR)/mfe_eco.spef
VIEWS_DIR = $(BUILD)/views

FLOORPLAN_ENV = NETLIST=$(LAYOUT_NETLIST) RESULTS_DIR=$(FLOORPLAN_DIR) \
  DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
  SPINE_SHARE=$(SPINE_SHARE) EAST_SHARE=$(EAST_SHARE) PIN_CHANNEL=$(PIN_CHANNEL) \
  LINK_CHANNEL=$(LINK_CHANNEL) MACRO_GAP=$(MACRO_GAP) MACRO_HALO=$(MACRO_HALO) \
  TAP_DISTANCE=$(TAP_DISTANCE) SCAN_CHAINS=$(SCAN_CHAINS)
PLACE_ENV = FLOORPLAN_ODB=$(FLOORPLAN_DIR)/floorplan.odb SDC=$(LAYOUT_SDC) THREADS=$(THREADS) \
  RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR)/reports PLACED_NETLIST=$(PLACED_NETLIST) \
  MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) \
  CROSSBAR_PADDING=$(CROSSBAR_PADDING) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT) SCAN_ENABLE_BRANCHING=$(SCAN_ENABLE_BRANCHING) \
  SCAN_ENABLE_BUFFERS="$(SCAN_ENABLE_BUFFERS)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) STATION_GUIDES="$(STATION_GUIDES)" \
  STATION_REGION_TYPE=$(STATION_REGION_TYPE) STATION_DENSITY=$(STATION_DENSITY) \
  PORT_STRIP_LENGTH=$(PORT_STRIP_LENGTH) STRIP_MARGIN=$(STRIP_MARGIN) STATION_PORTS="$(STATION_PORTS)" STATION_BAND_PORTS="$(STATION_BAND_PORTS)" BAND_MARGIN=$(BAND_MARGIN) BANK_REACH=$(BANK_REACH) BANK_MUX_DEPTH=$(BANK_MUX_DEPTH) \
  HUB_CELLS="$(HUB_CELLS)"
CTS_ENV = PLACED_ODB=$(PLACE_DIR)/mfe_placed.odb SDC=$(LAYOUT_SDC) THREADS=$(THREADS) STRIP_MARGIN=$(STRIP_MARGIN) \
  RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(CTS_DIR)/reports \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) MACRO_CLOCK_PIN=$(MACRO_CLOCK_PIN) MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) \
  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
  HOLD_MARGIN=$(HOLD_MARGIN)
ROUTE_ENV = CTS_ODB=$(CTS_DIR)/mfe_cts.odb SDC=$(LAYOUT_SDC) THREADS=$(THREADS) \
  RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_DIR)/reports \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) \
  HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
  PULL_NEAR_LOADS=$(PULL_NEAR_LOADS) NEAR_LOAD_SLACK=$(ROUTE_NEAR_LOAD_SLACK) NEAR_LOAD_SOURCES='$(ROUTE_NEAR_LOAD_SOURCES)' NEAR_LOAD_TOP=$(ROUTE_NEAR_LOAD_TOP) NEAR_LOAD_REACH=$(ROUTE_NEAR_LOAD_REACH) BUS_LAYERS=$(BUS_LAYERS) PNR_HOOKS=$(PNR_HOOKS)
ECO_ENV = ROUTED_ODB=$(ROUTE_DIR)/mfe_routed.odb SDC=$(LAYOUT_SDC) THREADS=$(THREADS) \
  RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) \
  HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
  PULL_NEAR_LOADS=$(PULL_NEAR_LOADS) NEAR_LOAD_SLACK=$(ECO_NEAR_LOAD_SLACK) NEAR_LOAD_SOURCES='$(ECO_NEAR_LOAD_SOURCES)' NEAR_LOAD_TOP=$(ECO_NEAR_LOAD_TOP) NEAR_LOAD_REACH=$(ECO_NEAR_LOAD_REACH) \
  ECO_AREA_PRICE=$(ECO_AREA_PRICE) PNR_HOOKS=$(PNR_HOOKS)
FINAL_ENV = ECO_ODB=$(ECO_DIR)/mfe_eco.odb RESULTS_DIR=$(FINAL_DIR) FILL_CELLS="$(FILL_CELLS)"
GDS_ARGUMENTS = --top mfe --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
  --cells $(GDS_CELLS) --abstract $(GDS_ABSTRACT)

# a stage runs again only when the content of its inputs or its settings
# changes: each stamp holds their hash and is rewritten only when it differs.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place cts route eco final views picture route-picture eco-picture check-place FORCE
FORCE:

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	$(call layout_stamp,$(LAYOUT_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/checks.tcl,$(FLOORPLAN_ENV) $(PNR))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	env $(FLOORPLAN_ENV) $(PNR) -exit flow/floorplan.tcl < /dev/null > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

place: $(PLACE_DIR)/mfe_placed.odb

$(PLACED_NETLIST): $(PLACE_DIR)/mfe_placed.odb

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call layout_stamp,$(FLOORPLAN_DIR)/floorplan.odb $(LAYOUT_SDC) flow/place.tcl flow/checks.tcl,$(PLACE_ENV) $(PNR))

$(PLACE_DIR)/mfe_placed.odb: $(PLACE_DIR)/inputs.sha256
	env $(PLACE_ENV) $(PNR) -exit flow/place.tcl < /dev/null > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }

cts: $(CTS_DIR)/mfe_cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/mfe_placed.odb FORCE
	$(call layout_stamp,$(PLACE_DIR)/mfe_placed.odb $(LAYOUT_SDC) flow/cts.tcl flow/checks.tcl flow/corners.tcl,$(CTS_ENV) $(PNR))

$(CTS_DIR)/mfe_cts.odb: $(CTS_DIR)/inputs.sha256
	env $(CTS_ENV) $(PNR) -exit flow/cts.tcl < /dev/null > $(CTS_DIR)/cts.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }

route: $(ROUTE_DIR)/mfe_routed.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/mfe_cts.odb FORCE
	$(call layout_stamp,$(CTS_DIR)/mfe_cts.odb $(LAYOUT_SDC) flow/route.tcl flow/near_loads.tcl flow/bus_layers.tcl $(PNR_HOOKS) flow/checks.tcl flow/corners.tcl,$(ROUTE_ENV) $(PNR))

$(ROUTE_DIR)/mfe_routed.odb: $(ROUTE_DIR)/inputs.sha256
	env $(ROUTE_ENV) $(PNR) -exit flow/route.tcl < /dev/null > $(ROUTE_DIR)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }

# repair on the extracted wires of the routed layout, and routing of what changed
eco: $(ECO_DIR)/mfe_eco.odb

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/mfe_routed.odb FORCE
	$(call layout_stamp,$(ROUTE_DIR)/mfe_routed.odb $(LAYOUT_SDC) flow/eco.tcl flow/near_loads.tcl $(PNR_HOOKS) flow/checks.tcl flow/corners.tcl,$(ECO_ENV) $(PNR))

$(ECO_DIR)/mfe_eco.odb: $(ECO_DIR)/inputs.sha256
	env $(ECO_ENV) $(PNR) -exit flow/eco.tcl < /dev/null > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/reports/eco.rpt

final: $(FINAL_DIR)/mfe.gds

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/mfe_eco.odb FORCE
	$(call layout_stamp,$(ECO_DIR)/mfe_eco.odb flow/final.tcl flow/checks.tcl flow/gds.py,$(FINAL_ENV) $(GDS_ARGUMENTS) $(PNR))

$(FINAL_DIR)/mfe.def: $(FINAL_DIR)/inputs.sha256
	env $(FINAL_ENV) $(PNR) -exit flow/final.tcl < /dev/null > $(FINAL_DIR)/final.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/final.log; exit 1; }

$(FINAL_DIR)/mfe.gds: $(FINAL_DIR)/mfe.def
	@test -n "$(PYTHON_EXE)" || { echo "gds: PYTHON_EXE names no Python with KLayout's module" >&2; exit 1; }
	$(PYTHON_EXE) flow/gds.py $< $(FINAL_DIR)/mfe.partial.gds $(GDS_ARGUMENTS) > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; rm -f $(FINAL_DIR)/mfe.partial.gds; exit 1; }
	mv $(FINAL_DIR)/mfe.partial.gds $@
	@tail -1 $(FINAL_DIR)/gds.log

# views
VIEW_CORNERS = slow fast
VIEW_MODES = func scan
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,mfe.gds mfe.v mfe.def mfe.lef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mfe_$(corner).lib $(VIEWS_DIR)/mfe_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mfe_$(mode).sdc)
VIEWS_ENV = FINAL_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) REPORTS_DIR=$(VIEWS_DIR)/reports THREADS=$(THREADS)
VIEW_HEADER = Generated by make views from the final layout of mfe

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-views

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/mfe.gds FORCE
	$(call layout_stamp,$(FINAL_ODB) $(FINAL_SPEF) $(addprefix $(FINAL_DIR)/,mfe.gds mfe.v mfe.def) \
	  $(VIEW_MODES:%=constraints/mfe_%.sdc) flow/abstract.tcl flow/views.tcl flow/checks.tcl,$(VIEWS_ENV) $(VIEW_CORNERS) $(PNR))

$(addprefix $(VIEWS_DIR)/,mfe.gds mfe.v mfe.def): $(VIEWS_DIR)/%: $(VIEWS_DIR)/inputs.sha256
	ln -f $(FINAL_DIR)/$* $@ 2>/dev/null || cp $(FINAL_DIR)/$* $@

# the kit has one set of extraction rules, so one extraction serves every corner
$(VIEWS_DIR)/mfe_%.spef: $(VIEWS_DIR)/inputs.sha256
	ln -f $(FINAL_SPEF) $@ 2>/dev/null || cp $(FINAL_SPEF) $@

# the writer's stamp on the first line gives way to the header
$(VIEWS_DIR)/mfe.lef: $(VIEWS_DIR)/inputs.sha256
	env $(VIEWS_ENV) VIEW_OUT=$(VIEWS_DIR)/work/mfe.lef $(PNR) -exit flow/abstract.tcl < /dev/null \
	  > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	{ echo '# $(VIEW_HEADER).'; sed '1{/generated-by/d}' $(VIEWS_DIR)/work/mfe.lef; } > $@

# the models' constraints
# set_driving_cell is left out, since the models would count the driver's
# delay into every arc
$(VIEWS_DIR)/work/mfe_func_model.sdc: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/mfe_func.sdc > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell" >&2; rm $@; exit 1; fi

# each timing model is written in a session of its own corner
$(VIEWS_DIR)/mfe_%.lib: $(VIEWS_DIR)/work/mfe_func_model.sdc $(VIEWS_DIR)/inputs.sha256
	env $(VIEWS_ENV) VIEW_CORNERS=$* SDC=$< VIEW_OUT=$(VIEWS_DIR)/work/mfe_$*.lib $(PNR) -exit flow/views.tcl < /dev/null \
	  > $(VIEWS_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
	{ echo '/* $(VIEW_HEADER), $* corner. */'; sed '1{/generated-by/d}' $(VIEWS_DIR)/work/mfe_$*.lib; } > $@

# the constraints of each mode as timed after the tree, port delays counted
# from the register nearest the mean clock arrival at every corner
$(VIEWS_DIR)/mfe_%.sdc: $(VIEWS_DIR)/inputs.sha256
	env $(VIEWS_ENV) VIEW_CORNERS="$(VIEW_CORNERS)" SDC=constraints/mfe_$*.sdc VIEW_OUT=$(VIEWS_DIR)/work/mfe_$*.sdc \
	  $(PNR) -exit flow/views.tcl < /dev/null > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	mv $(VIEWS_DIR)/work/mfe_$*.sdc $@

route-picture: $(ROUTE_DIR)/route_all.png

$(ROUTE_DIR)/route_all.png: $(ROUTE_DIR)/mfe_routed.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ROUTE_DIR)/mfe_routed.def) \
	  PICTURE_PREFIX=$(abspath $(ROUTE_DIR)/route) $(OPENROAD) -exit flow/picture.tcl < /dev/null > $(ROUTE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/picture.log; exit 1; }

eco-picture: $(ECO_DIR)/eco_all.png

$(ECO_DIR)/eco_all.png: $(ECO_DIR)/mfe_eco.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO_DIR)/mfe_eco.def) \
	  PICTURE_PREFIX=$(abspath $(ECO_DIR)/eco) $(OPENROAD) -exit flow/picture.tcl < /dev/null > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

picture: $(PLACE_DIR)/place_all.png

$(PLACE_DIR)/place_all.png: $(PLACE_DIR)/mfe_placed.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PLACE_DIR)/mfe_placed.def) \
	  PICTURE_PREFIX=$(abspath $(PLACE_DIR)/place) $(OPENROAD) flow/picture.tcl < /dev/null > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

check-place: $(PLACE_DIR)/mfe_placed.odb
	python3 scripts/check_floorplan.py $(PLACE_DIR)/mfe_placed.def --floorplan $(FLOORPLAN_DIR)/floorplan.def --settings flow/layout.mk \
	  --pending signoff/pending

# timing budget of the long buses on the routed layout
BUS_BUDGET_REPORT = $(ROUTE_DIR)/reports/bus_budget.rpt
BUS_BUDGET_ENV = ROUTED_ODB=$(ROUTE_DIR)/mfe_routed.odb ROUTED_SPEF=$(ROUTE_DIR)/mfe_routed.spef SDC=$(LAYOUT_SDC) \
  THREADS=$(THREADS) REPORTS_DIR=$(ROUTE_DIR)/reports BUS_BUDGET_REPORT=$(BUS_BUDGET_REPORT).partial

.PHONY: bus-budget
bus-budget: $(BUS_BUDGET_REPORT)

$(BUS_BUDGET_REPORT): $(ROUTE_DIR)/mfe_routed.odb $(LAYOUT_SDC) flow/bus_budget.tcl flow/checks.tcl flow/corners.tcl
	env $(BUS_BUDGET_ENV) $(PNR) -exit flow/bus_budget.tcl < /dev/null > $(ROUTE_DIR)/bus_budget.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/bus_budget.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@sed -n '/^Buffered/,/^Die/p' $@
