CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv
NETLIST_SIM_OPTIONS := -nospecify

.PHONY: scan-sim xcheck-sim

# scan shift through every chain of a netlist, from an unknown start
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_SIM_DIR ?= $(BUILD)/scan_sim

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)
	@for file in $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) tests/scan_shift_tb.sv tests/scan_chains.py; do \
	  test -f $$file || { echo "scan-sim: $$file is missing" >&2; exit 1; }; done
	rm -f $(SCAN_SIM_DIR)/chains.txt $(SCAN_SIM_DIR)/flavors.v $(SCAN_SIM_DIR)/scan_sim.log
	python3 tests/scan_chains.py $(SCAN_NETLIST) --cells $(CELL_MODEL_DIR) --macros $(SRAM_MODELS) \
	  --out $(SCAN_SIM_DIR)/chains.txt --flavors $(SCAN_SIM_DIR)/flavors.v
	$(SIM) sim $(NETLIST_SIM_OPTIONS) --top scan_shift_tb --seed 1 tests/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(SCAN_SIM_DIR)/flavors.v $(CELL_MODELS) $(SRAM_MODELS) +chains=$(SCAN_SIM_DIR)/chains.txt \
	  > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 || { tail -30 $(SCAN_SIM_DIR)/scan_sim.log >&2; exit 1; }
	@grep -q '^scan shift: passed' $(SCAN_SIM_DIR)/scan_sim.log || { tail -30 $(SCAN_SIM_DIR)/scan_sim.log >&2; exit 1; }
	@grep '^scan shift: ' $(SCAN_SIM_DIR)/scan_sim.log | tail -2

# reset from an unknown start: no control output may stay unknown
# the RTL by default, a netlist with XCHECK_NETLIST=FILE
XCHECK_NETLIST ?=
XCHECK_SIM_DIR ?= $(BUILD)/xcheck_sim
XCHECK_SOURCES := $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST) $(XCHECK_SIM_DIR)/flavors.v $(CELL_MODELS),$(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv)

xcheck-sim: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_SIM_DIR)
	@test -n "$(RTL_FILES)" || { echo "xcheck-sim: no RTL files read from $(DESIGN)" >&2; exit 1; }
	@for file in $(filter-out $(XCHECK_SIM_DIR)/flavors.v,$(XCHECK_SOURCES)) $(SRAM_MODELS) tests/reset_xcheck_tb.sv; do \
	  test -f $$file || { echo "xcheck-sim: $$file is missing" >&2; exit 1; }; done
	rm -f $(XCHECK_SIM_DIR)/flavors.v $(XCHECK_SIM_DIR)/xcheck_sim.log
	$(if $(XCHECK_NETLIST),python3 tests/scan_chains.py $(XCHECK_NETLIST) --cells $(CELL_MODEL_DIR) --macros $(SRAM_MODELS) \
	  --flavors $(XCHECK_SIM_DIR)/flavors.v)
	$(SIM) sim $(if $(XCHECK_NETLIST),$(NETLIST_SIM_OPTIONS)) --top reset_xcheck_tb --seed 1 tests/reset_xcheck_tb.sv \
	  $(XCHECK_SOURCES) $(SRAM_MODELS) > $(XCHECK_SIM_DIR)/xcheck_sim.log 2>&1 \
	  || { grep -v '^ *Time:' $(XCHECK_SIM_DIR)/xcheck_sim.log | tail -30 >&2; exit 1; }
	@grep -q '^reset xcheck: passed' $(XCHECK_SIM_DIR)/xcheck_sim.log || { tail -30 $(XCHECK_SIM_DIR)/xcheck_sim.log >&2; exit 1; }
	@grep '^reset xcheck: ' $(XCHECK_SIM_DIR)/xcheck_sim.log
