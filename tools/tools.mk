SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
# the router's own commands that the layout scripts call
PNR_HOOKS ?= tools/pnr_hooks.tcl

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x28
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mfe_synth.v
SYNTH_SDC := constraints/mfe_func.sdc
SYNTH_SETTINGS := $(SYNTH) $(shell $(SYNTH) --version)

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_SETTINGS),tools/tools.mk tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(CELL_LIBS) $(MACRO_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files read from $(DESIGN)" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTH) tools/synth.tcl -out $@.partial -reports $(SYNTH_DIR)/reports -stages $(SYNTH_DIR)/stages \
	  -sdc $(SYNTH_SDC) -threads $(THREADS) -- $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	mv $@.partial $@
	@cat $(SYNTH_DIR)/reports/cell_counts.txt

# equivalence against the RTL
EQUIV_WALL_S ?= 3600
EQUIV_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_R TAPCELL_WITH_FILLER_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
EQUIV_ENV = SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' TOP=$(TOP) THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' EQUIV_IGNORED_CELLS='$(EQUIV_IGNORED_CELLS)'

# equivalence job: name, netlist, scan (1 for a netlist with stitched chains)
define equiv_job
$(BUILD)/equiv/$(1)/inputs.sha256: FORCE | $(2)
	$$(call content_stamp,$$@,$(EQUIV) $$(shell $(EQUIV) --version) $(EQUIV_WALL_S) scan=$(3),tools/tools.mk tools/equiv.sh tools/strip_ports.py $(2) $$(RTL_FILES))

$(BUILD)/equiv/$(1)/passed: $(BUILD)/equiv/$(1)/inputs.sha256
	rm -f $$@
	$$(EQUIV_ENV) tools/equiv.sh $(BUILD)/equiv/$(1) $(2) $(SYNTH_DIR)/stages $(3) -- $$(RTL_FILES)
	cp $$< $$@
endef

$(eval $(call equiv_job,synth,$(SYNTH_NETLIST),0))
$(eval $(call equiv_job,placed,$(PLACED_NETLIST),1))
