CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv
NETLIST_SIM_OPTIONS := -nospecify

.PHONY: bench bench-window scan-sim xcheck-sim

# the testbench on the RTL, one run for each plusargs entry of the bench in design.json
# each run must exit 0 and print BENCH PASS, and none may print BENCH FAIL
BENCH_DIR ?= $(BUILD)/bench
BENCH_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN) 2>/dev/null)
BENCH_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN) 2>/dev/null)
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN) 2>/dev/null)
BENCH_SOURCES = $(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(BENCH_FILES)

bench:
	@mkdir -p $(BENCH_DIR)
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_PERIOD_NS)" \
	  || { echo "bench: no RTL, bench or clock read from $(DESIGN)" >&2; exit 1; }
	@for file in $(BENCH_SOURCES); do test -f $$file || { echo "bench: $$file is missing" >&2; exit 1; }; done
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN) \
	  > $(BENCH_DIR)/runs.txt && test -s $(BENCH_DIR)/runs.txt || { echo "bench: $(DESIGN) lists no runs" >&2; exit 1; }
	@passed=0; failed=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  $(SIM) sim --top $(BENCH_TOP) --seed 1 $(BENCH_SOURCES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    echo "bench: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench: $$name FAILED, exit $$status, log $$log"; \
	    grep -m 3 -i 'error\|fail' $$log; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the parser run at other header windows, each built with a copy of the package that differs only in the window
WINDOWS ?= 56 64
WINDOW_DIR ?= $(BUILD)/bench_window
WINDOW_PACKAGE := $(filter %/mfe_pkg.sv,$(RTL_FILES))

bench-window:
	@test -n "$(WINDOW_PACKAGE)" -a -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_PERIOD_NS)" -a -n "$(WINDOWS)" \
	  || { echo "bench-window: no package, bench, clock or window read" >&2; exit 1; }
	@for file in $(BENCH_SOURCES); do test -f $$file || { echo "bench-window: $$file is missing" >&2; exit 1; }; done
	@passed=0; failed=0; \
	for window in $(WINDOWS); do \
	  dir=$(WINDOW_DIR)/$$window; \
	  mkdir -p $$dir; \
	  sed -E "s/(HEADER_WINDOW_BYTES = )[0-9]+;/\1$$window;/" $(WINDOW_PACKAGE) > $$dir/mfe_pkg.sv; \
	  if cmp -s $(WINDOW_PACKAGE) $$dir/mfe_pkg.sv || ! grep -q "HEADER_WINDOW_BYTES = $$window;" $$dir/mfe_pkg.sv; then \
	    failed=$$((failed + 1)); \
	    echo "bench-window: the package copy does not set a window of $$window bytes"; \
	    continue; \
	  fi; \
	  log=$$dir/parser.log; \
	  $(SIM) sim --top $(BENCH_TOP) --seed 1 $$dir/mfe_pkg.sv $(filter-out $(WINDOW_PACKAGE),$(BENCH_SOURCES)) \
	    +test=parser +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "header window $$window bytes" $$log && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    echo "bench-window: parser at $$window bytes passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-window: parser at $$window bytes FAILED, exit $$status, log $$log"; \
	    grep -m 3 -i 'error\|fail' $$log; \
	  fi; \
	done; \
	echo "bench-window: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
