# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# A layout stage is one script, which stops with exit 1 at its first error.
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin, to
# keep slack in hand, unless -hold_missed_only is given: on release 1.2's
# top, global route padded 105 ends under the margin with 2,739 buffers, and
# with the option the same repair took 135 to the same worst slack (run r30).
# The layout scripts append these options to each hold repair, and the
# tree stage's stamp holds them.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

GATESYN_VERSION := $(shell $(GATESYN) --version)
PNR_VERSION := $(shell $(LAYPNR) --version)
ifeq ($(strip $(GATESYN_VERSION)),)
$(error $(GATESYN) does not run)
endif
ifeq ($(strip $(PNR_VERSION)),)
$(error $(LAYPNR) does not run)
endif

# The constraints source signoff's sdc.tcl, which lies outside the checkout,
# and synthesis lets an SDC read only in the folders it is told of.
SIGNOFF_SDC_DIR ?= /opt/signoff

# SYNTHESIS
# Slow corner, all three Vt libraries with LVT first, the SRAM last.
SYNTH_LIBS = $(TECH_LIB_SS_LVT) $(TECH_LIB_SS_RVT) $(TECH_LIB_SS_SLVT)
SYNTH_INPUTS = tools/synth.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl

# $(call synth_level,LEVEL,RTL FILES,BLACK BOXES,KEPT MODULES)
define synth_level
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call content_stamp,$(2) constraints/$(1).func.sdc constraints/$(1).common.sdc $(SYNTH_INPUTS),$(GATESYN_VERSION) top=$(1) boxes=$(3) kept=$(4) libs=$$(SYNTH_LIBS) $$(TECH_MACRO_LIBS) dont_use=$$(TECH_DONT_USE))

$(BUILD)/$(1)/1_synth.v: export SYNTH_TOP = $(1)
$(BUILD)/$(1)/1_synth.v: export SYNTH_FILES = $(2)
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLACKBOXES = $(3)
$(BUILD)/$(1)/1_synth.v: export SYNTH_KEEP_MODULES = $(4)
$(BUILD)/$(1)/1_synth.v: export SYNTH_SDC = constraints/$(1).func.sdc
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp $(BUILD)/tech/tech.mk
	@echo "synthesis of $(1)"
	rm -rf $$(@D)/1_synth.stages
	$$(GATESYN) tools/synth.tcl $$(@D) > $$(@D)/1_synth.log 2>&1 || { tail -30 $$(@D)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/1_synth.log
	@cat $$(@D)/1_synth.cells.txt
endef

$(BUILD)/%/1_synth.v: export SYNTH_LIBS := $(SYNTH_LIBS)
$(BUILD)/%/1_synth.v: export SYNTH_MACRO_LIBS = $(TECH_MACRO_LIBS)
$(BUILD)/%/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(BUILD)/%/1_synth.v: export SYNTH_CELL_LEFS = $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)
$(BUILD)/%/1_synth.v: export SYNTH_RC_TCL = $(TECH_RC_TCL)
$(BUILD)/%/1_synth.v: export SYNTH_DONT_USE = $(TECH_DONT_USE)
$(BUILD)/%/1_synth.v: export SYNTH_TIE_HIGH = $(TECH_TIE_HIGH)
$(BUILD)/%/1_synth.v: export SYNTH_TIE_LOW = $(TECH_TIE_LOW)
$(BUILD)/%/1_synth.v: export SYNTH_SDC_DIR = $(SIGNOFF_SDC_DIR)
$(BUILD)/%/1_synth.v: export SYNTH_THREADS = $(THREADS)

$(eval $(call synth_level,rf_bank,$(BANK_RTL),))
$(eval $(call synth_level,tarifa_rf,$(TOP_RTL),rf_bank,rf_crossbar_merge))

# ECO SYNTHESIS
# A changed copy of a level's RTL, synthesized by the same script with the
# level's constraints into the change's own folder.
# $(call synth_change,FOLDER,LEVEL,RTL FILES,BLACK BOXES,KEPT MODULES,READY)
define synth_change
$(1)/1_synth.stamp: FORCE $(6)
	$$(call content_stamp,$(3) constraints/$(2).func.sdc constraints/$(2).common.sdc $(SYNTH_INPUTS),$(GATESYN_VERSION) top=$(2) boxes=$(4) kept=$(5) libs=$$(SYNTH_LIBS) $$(TECH_MACRO_LIBS) dont_use=$$(TECH_DONT_USE))

$(1)/1_synth.v: export SYNTH_TOP = $(2)
$(1)/1_synth.v: export SYNTH_FILES = $(3)
$(1)/1_synth.v: export SYNTH_BLACKBOXES = $(4)
$(1)/1_synth.v: export SYNTH_KEEP_MODULES = $(5)
$(1)/1_synth.v: export SYNTH_SDC = constraints/$(2).func.sdc
$(1)/1_synth.v: $(1)/1_synth.stamp $(BUILD)/tech/tech.mk
	@echo "synthesis of $(2) in $(1)"
	rm -rf $$(@D)/1_synth.stages
	$$(GATESYN) tools/synth.tcl $$(@D) > $$(@D)/1_synth.log 2>&1 || { tail -30 $$(@D)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/1_synth.log
	@cat $$(@D)/1_synth.cells.txt
endef

# EQUIVALENCE
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the bank's real build folder with its
# inputs one folder below. The scan ports are taken off both sides and
# scan_en is held low, because the chain is stitched in the layout.
EQCHECK_BANK_DIR = $(realpath $(BUILD))/rf_bank
# equivalence-rf_bank is the name that files outside tools/ use, with the
# netlist in EQUIVALENCE_NETLIST.
ifdef EQUIVALENCE_NETLIST
EQCHECK_NETLIST := $(EQUIVALENCE_NETLIST)
endif
EQCHECK_NETLIST ?= $(firstword $(shell ls -t $(BUILD)/rf_bank/[0-9]_*.v 2>/dev/null))
EQCHECK_BUDGET_S ?= 3600
EQCHECK_PHYSICAL = $(TECH_TAP_CELLS) $(TECH_FILL_CELLS)
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: eqcheck-rf_bank equivalence-rf_bank
equivalence-rf_bank: eqcheck-rf_bank
eqcheck-rf_bank: $(BUILD)/rf_bank/1_synth.v
	@test -n "$(EQCHECK_NETLIST)" || { echo "eqcheck-rf_bank: no netlist in $(BUILD)/rf_bank"; exit 1; }
	@test -f "$(EQCHECK_NETLIST)" || { echo "eqcheck-rf_bank: $(EQCHECK_NETLIST) does not exist"; exit 1; }
	@echo "equivalence of $(EQCHECK_NETLIST) to the RTL of rf_bank"
	rm -rf $(EQCHECK_BANK_DIR)/eqcheck
	mkdir -p $(EQCHECK_BANK_DIR)/eqcheck
	$(GATESYN) ref --top rf_bank $(foreach lib,$(SYNTH_LIBS) $(TECH_MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQCHECK_BANK_DIR)/eqcheck/ref.findings \
	    -o $(EQCHECK_BANK_DIR)/eqcheck/ref.v $(BANK_RTL) > $(EQCHECK_BANK_DIR)/eqcheck/ref.log 2>&1
	sed -E -e '/^module rf_bank *\(/,/\);/{s/ scan_out,//;s/, *scan_out *\)/)/}' \
	    -e 's/^( *)output +scan_out *;/\1wire scan_out;/' \
	    $(EQCHECK_NETLIST) > $(EQCHECK_BANK_DIR)/eqcheck/net.v
	@! grep -q "output *scan_out" $(EQCHECK_BANK_DIR)/eqcheck/net.v || { echo "eqcheck-rf_bank: scan_out is still a port of the netlist copy"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['eqcheck/ref.v', 'eqcheck/ref.v.boxes']"; \
	   echo "  - ['eqcheck/net.v', 'eqcheck/ref.v.boxes']"; \
	   echo "verilog_design1_top: rf_bank"; \
	   echo "verilog_design2_top: rf_bank"; \
	   echo "liberty_files: $(call quoted_list,$(SYNTH_LIBS) $(TECH_MACRO_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "ignored_cells: $(call quoted_list,$(EQCHECK_PHYSICAL))"; \
	   echo "hints: ['1_synth.stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	   echo "report_json: eqcheck/report.json"; \
	   echo "log_file: eqcheck/eqcheck.log"; } > $(EQCHECK_BANK_DIR)/eqcheck/job.yaml
	status=0; cd $(EQCHECK_BANK_DIR) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/result.txt 2>&1 || status=$$?; \
	    grep -h "Verdict" eqcheck/result.txt || tail -5 eqcheck/result.txt; \
	    if [ $$status -ne 0 ]; then echo "eqcheck-rf_bank: failed with exit $$status"; exit 1; fi

# CHECKS
include tools/checks.mk
