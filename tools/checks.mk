# RESET X CHECK
# Four-state runs of the top from reset with every register and SRAM at X.
# Poppy exits 1 on $fatal, and only a run that ends on RESET X PASS passes.
# RESET_X_REPLACE names edited copies of RTL files, which take the place of
# the files of the same name.
RESET_X_SEED ?= 1
RESET_X_TIMEOUT ?= 600
RESET_X_REPLACE ?=
RESET_X_TOP_NETLIST ?= $(BUILD)/tarifa_rf/1_synth.v
RESET_X_BANK_NETLIST ?= $(BUILD)/rf_bank/1_synth.v
RESET_X_BENCH = verify/reset_x/reset_x_tb.sv
RESET_X_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_SRAM = $(BUILD)/scan_shift/models/fakeram7_256x32.v
RESET_X_LIBERTY_MODELS = $(BUILD)/scan_shift/models/liberty.v

reset_x_rtl = $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)) $(notdir $(file)),$(RESET_X_REPLACE)),$(file)))
reset_x_missing = $(filter-out $(notdir $(TOP_RTL)),$(notdir $(RESET_X_REPLACE)))

# $(call reset_x_run,NAME,FILE LIST,DEFINES)
define reset_x_run
@echo "reset X check of $(1)"
status=0; timeout $(RESET_X_TIMEOUT) $(POPPY) sim -f $(2) $(3) --top reset_x_tb \
    --seed $(RESET_X_SEED) --threads $(THREADS) -nospecify \
    > $(BUILD)/reset_x/$(1)/run.log 2>&1 < /dev/null || status=$$?; \
  grep -E '^(X in cycle|cycles|RESET X|FATAL|ERROR|Error)' $(BUILD)/reset_x/$(1)/run.log | cut -c1-400 | head -n 12; \
  if [ $$status -ne 0 ] || ! grep -qx 'RESET X PASS' $(BUILD)/reset_x/$(1)/run.log; then \
    echo "reset X check of $(1): FAIL (exit $$status, see $(BUILD)/reset_x/$(1)/run.log)"; exit 1; \
  fi
endef

.PHONY: reset-x reset-x-netlist

reset-x: $(RESET_X_SRAM)
	@test -z "$(reset_x_missing)" || { echo "reset-x: $(reset_x_missing) replaces no RTL file"; exit 1; }
	mkdir -p $(BUILD)/reset_x/rtl
	printf '%s\n' $(RESET_X_BENCH) $(reset_x_rtl) $(RESET_X_SRAM) "-v $(RESET_X_CELLS)" > $(BUILD)/reset_x/rtl/files.f
	$(call reset_x_run,rtl,$(BUILD)/reset_x/rtl/files.f,-DRTL_PROBES)

reset-x-netlist: $(RESET_X_SRAM) $(RESET_X_LIBERTY_MODELS)
	mkdir -p $(BUILD)/reset_x/netlist
	$(PYTHON) verify/netlist_cells.py models --library $(RESET_X_LIBERTY_MODELS) --macro fakeram7_256x32 \
	  --out $(BUILD)/reset_x/netlist/cells.v $(RESET_X_TOP_NETLIST) $(RESET_X_BANK_NETLIST)
	printf '%s\n' $(RESET_X_BENCH) $(RESET_X_TOP_NETLIST) $(RESET_X_BANK_NETLIST) \
	  $(BUILD)/reset_x/netlist/cells.v $(RESET_X_LIBERTY_MODELS) $(RESET_X_SRAM) > $(BUILD)/reset_x/netlist/files.f
	$(call reset_x_run,netlist,$(BUILD)/reset_x/netlist/files.f,)
