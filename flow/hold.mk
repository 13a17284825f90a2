# HOLD BUFFERS
# The hold repair's buffers in each level's final netlist, counted by the
# class of path that they serve, the worst hold path of each class at ff in
# both modes with the launch and capture clocks written out, and each
# class's end points timed again without the buffers. All read the finished
# layouts as they stand and build nothing.

HOLD_DIR = $(CHECK_DIR)/hold
HOLD_SRAM = $(CHECK_SRAM)

hold_lefs.rf_bank = $(TECH_LEFS)
hold_lefs.tarifa_rf = $(TECH_LEFS) $(BUILD)/rf_bank/6_final.lef
hold_partition.rf_bank =
hold_partition.tarifa_rf = --partition rf_bank
hold_libs.rf_bank = $(TECH_LIB_FF) $(TECH_MACRO_LIBS)
hold_libs.tarifa_rf = $(TECH_LIB_FF) $(TECH_MACRO_LIBS) $(BUILD)/rf_bank/rf_bank.ff.lib

define hold_level
$(HOLD_DIR)/$(1).classes.txt: $(BUILD)/$(1)/6_final.v flow/hold_classes.py FORCE
	@$$(call require_files,$(BUILD)/$(1)/6_final.v $(hold_lefs.$(1)))
	@mkdir -p $$(@D)
	@echo "hold buffers of $(1)"
	@$(PYTHON) flow/hold_classes.py --netlist $(BUILD)/$(1)/6_final.v --lef $(hold_lefs.$(1)) \
	  --sram $(HOLD_SRAM) $(hold_partition.$(1)) --json $(HOLD_DIR)/$(1).classes.json \
	  --tcl $(HOLD_DIR)/$(1).classes.tcl --sinks $(HOLD_DIR)/$(1).sinks.tcl --groups > $$@.new
	@mv $$@.new $$@
	@cat $$@

$(HOLD_DIR)/$(1).%.rpt: $(HOLD_DIR)/$(1).classes.txt $(FLOW_SCRIPTS)/hold_paths.tcl FORCE
	@$$(call require_files,$(BUILD)/$(1)/6_final.ff.spef constraints/$(1).$$*.sdc $(hold_libs.$(1)))
	@echo "worst hold paths of $(1) in mode $$*"
	@HOLD_CORNER=ff HOLD_REPORT=$$@ LIB_FILES="$(hold_libs.$(1))" HOLD_NETLIST=$(BUILD)/$(1)/6_final.v \
	  HOLD_TOP=$(1) HOLD_SPEF=$(BUILD)/$(1)/6_final.ff.spef HOLD_SDC=constraints/$(1).$$*.sdc \
	  HOLD_CLASSES=$(HOLD_DIR)/$(1).classes.tcl \
	  $(CHECK_STA) -no_splash -threads $(THREADS) -exit $(FLOW_SCRIPTS)/hold_paths.tcl \
	  > $(HOLD_DIR)/$(1).$$*.log 2>&1 || { grep -E "^Error" $(HOLD_DIR)/$(1).$$*.log; tail -n 5 $(HOLD_DIR)/$(1).$$*.log; exit 1; }
	@grep -E "^SUMMARY|^CLASS .*no timed" $$@

$(HOLD_DIR)/$(1).need.%.rpt: $(HOLD_DIR)/$(1).classes.txt $(FLOW_SCRIPTS)/hold_paths.tcl FORCE
	@$$(call require_files,$(BUILD)/$(1)/6_final.ff.spef constraints/$(1).$$*.sdc $(hold_libs.$(1)))
	@echo "hold need of $(1) without its hold buffers in mode $$*"
	@HOLD_CORNER=ff HOLD_REPORT=$$@ LIB_FILES="$(hold_libs.$(1))" HOLD_NETLIST=$(BUILD)/$(1)/6_final.v \
	  HOLD_TOP=$(1) HOLD_SPEF=$(BUILD)/$(1)/6_final.ff.spef HOLD_SDC=constraints/$(1).$$*.sdc \
	  HOLD_CLASSES=$(HOLD_DIR)/$(1).classes.tcl HOLD_SINKS=$(HOLD_DIR)/$(1).sinks.tcl \
	  $(CHECK_STA) -no_splash -threads $(THREADS) -exit $(FLOW_SCRIPTS)/hold_paths.tcl \
	  > $(HOLD_DIR)/$(1).need.$$*.log 2>&1 || { grep -E "^Error" $(HOLD_DIR)/$(1).need.$$*.log; tail -n 5 $(HOLD_DIR)/$(1).need.$$*.log; exit 1; }
	@grep -E "^NEED" $$@
endef
$(foreach level,rf_bank tarifa_rf,$(eval $(call hold_level,$(level))))

.PHONY: hold-classes hold-classes-cases
hold-classes: $(foreach level,rf_bank tarifa_rf,$(HOLD_DIR)/$(level).classes.txt \
  $(foreach mode,func shift,$(HOLD_DIR)/$(level).$(mode).rpt $(HOLD_DIR)/$(level).need.$(mode).rpt))

# Each netlist in tests/cases/hold_classes must be refused: a cell that no
# LEF defines, a netlist without hold buffers, a connection that the script
# cannot parse.
HOLD_CASES = $(sort $(wildcard tests/cases/hold_classes/*.v))

hold-classes-cases:
	@test -n "$(HOLD_CASES)" || { echo "$@: no cases in tests/cases/hold_classes"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for case in $(HOLD_CASES); do \
	  if $(PYTHON) flow/hold_classes.py --netlist $$case --lef $(TECH_LEFS) --sram $(HOLD_SRAM) > /dev/null 2>$(HOLD_DIR)/case.err; then \
	    echo "$@: $$case was accepted"; exit 1; fi; \
	  echo "$$case refused: $$(cat $(HOLD_DIR)/case.err)"; \
	done
