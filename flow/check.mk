# TIMING CHECKS OF THE ROUTED LEVELS
# Flat timing across the hierarchy and the correlation of the technology
# set-up with extraction. Both read the finished layouts as they stand and
# build nothing, so a missing or stale input stops them.

CHECK_DIR ?= $(BUILD)/check_scratch
CHECK_STA ?= sta
CHECK_OPENROAD ?= openroad
CHECK_SRAM = fakeram7_256x32

FLAT_SKEW_LIMIT ?= 100
CORRELATION_PATHS ?= 500
CORRELATION_CAP_LIMIT ?= 10
CORRELATION_DELAY_LIMIT ?= 5
CORRELATION_MARGIN_LIMIT ?= 20

# $(call require_files,FILES)
require_files = for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

# $(call require_newer,NEWER,OLDER)
require_newer = test ! $(2) -nt $(1) || { echo "$@: $(1) is older than $(2)"; exit 1; }

# $(call require_routed,LEVEL)
require_routed = $(call require_finished,$(BUILD)/$(1),7_route)

# $(call require_finished,FOLDER,STAGE)
require_finished = grep -qx "finish from $(2)" $(1)/6_final.stamp \
  || { echo "$@: $(1)/6_final is not finished from the routed database"; exit 1; }

# FLAT TIMING
# The top and every bank are read as netlists with their own extracted
# wires. Setup is judged in the slow session, hold in the fast one, and the
# spread of clock arrival at every register and SRAM in both. The top's
# results are read from CHECK_TOP_BUILD, finished from CHECK_TOP_FINISH, so
# that a later release of the top is checked against the same banks.
CHECK_TOP_BUILD ?= $(BUILD)/tarifa_rf
CHECK_TOP_FINISH ?= 7_route
flat_build.rf_bank = $(BUILD)/rf_bank
flat_build.tarifa_rf = $(CHECK_TOP_BUILD)
flat_finish.rf_bank = 7_route
flat_finish.tarifa_rf = $(CHECK_TOP_FINISH)
flat_libs.ss = $(TECH_LIB_SS) $(TECH_MACRO_LIBS)
flat_libs.ff = $(TECH_LIB_FF) $(TECH_MACRO_LIBS)
flat_netlists.rf_bank = $(BUILD)/rf_bank/6_final.v
flat_netlists.tarifa_rf = $(BUILD)/rf_bank/6_final.v $(CHECK_TOP_BUILD)/6_final.v
flat_block.rf_bank =
flat_block.tarifa_rf = rf_bank
flat_block_clock = clk

# $(call flat_inputs,LEVEL,CORNER)
flat_inputs = $(flat_netlists.$(1)) $(flat_build.$(1))/6_final.$(2).spef constraints/$(1).func.sdc \
  $(if $(flat_block.$(1)),$(BUILD)/rf_bank/6_final.$(2).spef)

# $(call flat_run,LEVEL,CORNER)
define flat_run
@$(call require_files,$(call flat_inputs,$(1),$(2)))
@$(call require_finished,$(flat_build.$(1)),$(flat_finish.$(1)))
@$(call require_newer,$(flat_build.$(1))/6_final.$(2).spef,$(flat_build.$(1))/6_final.v)
@$(call require_newer,$(BUILD)/rf_bank/6_final.$(2).spef,$(BUILD)/rf_bank/6_final.v)
@mkdir -p $(CHECK_DIR)/flat
@echo "flat timing of $(1) at $(2)"
@status=0; FLAT_TOP=$(1) FLAT_CORNER=$(2) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  FLAT_REPORT=$(CHECK_DIR)/flat/$(1).$(2).rpt LIB_FILES="$(flat_libs.$(2))" \
  FLAT_NETLISTS="$(flat_netlists.$(1))" FLAT_SPEF=$(flat_build.$(1))/6_final.$(2).spef \
  FLAT_BLOCK=$(flat_block.$(1)) FLAT_BLOCK_CLOCK=$(flat_block_clock) FLAT_BLOCK_SPEF=$(BUILD)/rf_bank/6_final.$(2).spef \
  FLAT_SRAM=$(CHECK_SRAM) \
  SDC_FILE=constraints/$(1).func.sdc \
  $(CHECK_STA) -no_splash -threads $(THREADS) -exit $(FLOW_SCRIPTS)/flat_timing.tcl \
  > $(CHECK_DIR)/flat/$(1).$(2).log 2>&1 || status=$$?; \
  grep -E "^(flat timing|FLAT TIMING|Error)" $(CHECK_DIR)/flat/$(1).$(2).log || tail -n 20 $(CHECK_DIR)/flat/$(1).$(2).log; \
  if [ $$status -ne 0 ] || ! grep -qx "FLAT TIMING PASS" $(CHECK_DIR)/flat/$(1).$(2).log; then \
    echo "$@: failed at $(2) (exit $$status), see $(CHECK_DIR)/flat/$(1).$(2).rpt"; exit 1; fi
endef

.PHONY: flat-timing flat-timing-rf_bank flat-timing-tarifa_rf
flat-timing: flat-timing-tarifa_rf

flat-timing-rf_bank flat-timing-tarifa_rf: flat-timing-%: FORCE
	$(call flat_run,$*,ss)
	$(call flat_run,$*,ff)

# CORRELATION
# The set-up's layer values against extraction on the routed level, the
# estimated against the extracted delay of the worst setup paths, and the
# setup slack each stage predicted against the signed-off one. The signed-off
# figure comes from `signoff run signoff/LEVEL.toml --only timing`, which
# must be newer than the layout.
correlation_inputs = $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.ss.spef $(BUILD)/$(1)/4_place.log \
  $(BUILD)/$(1)/5_cts.rpt $(BUILD)/$(1)/6_groute.rpt $(BUILD)/$(1)/7_route.rpt \
  $(BUILD)/$(1)/6_groute.odb $(BUILD)/$(1)/6_final.odb \
  $(BUILD)/signoff/$(1)/report.json $(route_lefs.$(1)) $(route_libs.$(1).SS)

# $(call correlation_estimate,LEVEL,STAGE,KIND,NAME,SETTINGS)
# The stage's estimate, written as SPEF by the layout tool that made it.
correlation_estimate = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) SDC_FILE=constraints/$(1).func.sdc \
  LEF_FILES="$(route_lefs.$(1))" LIB_FILES="$(route_libs.$(1).SS)" \
  ESTIMATE_STAGE=$(2) ESTIMATE_KIND=$(3) ESTIMATE_SPEF=$(CHECK_DIR)/$(1)/$(4).ss.spef $(5) \
  $(PNR_RUN) $(FLOW_SCRIPTS)/correlation_estimates.tcl > $(CHECK_DIR)/$(1)/$(4).log 2>&1 \
  || { tail -n 20 $(CHECK_DIR)/$(1)/$(4).log; echo "$@: the $(4) estimate failed"; exit 1; }; \
  grep "estimate of" $(CHECK_DIR)/$(1)/$(4).log

.PHONY: correlation correlation-rf_bank correlation-tarifa_rf
correlation: correlation-rf_bank correlation-tarifa_rf

correlation-rf_bank correlation-tarifa_rf: correlation-%: FORCE
	@$(call require_files,$(call correlation_inputs,$*))
	@$(call require_routed,$*)
	@$(call require_newer,$(BUILD)/$*/6_final.ss.spef,$(BUILD)/$*/6_final.def)
	@$(call require_newer,$(BUILD)/$*/6_final.ss.spef,$(BUILD)/$*/6_final.v)
	@$(call require_newer,$(BUILD)/signoff/$*/report.json,$(BUILD)/$*/6_final.def)
	@mkdir -p $(CHECK_DIR)/$*
	@echo "correlation of $*"
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@rm -f $(CHECK_DIR)/$*/groute.ss.spef $(CHECK_DIR)/$*/placement.ss.spef $(CHECK_DIR)/$*/steiner.spef
	@$(call correlation_estimate,$*,6_groute,-global_routing,groute)
	@$(call correlation_estimate,$*,6_final,-placement,placement,ESTIMATE_LENGTH_SPEF=$(CHECK_DIR)/$*/steiner.spef)
	@status=0; CHECK_LEVEL=$* CHECK_OUT=$(CHECK_DIR)/$* CHECK_PATHS=$(CORRELATION_PATHS) \
	  CHECK_CAP_LIMIT=$(CORRELATION_CAP_LIMIT) CHECK_DELAY_LIMIT=$(CORRELATION_DELAY_LIMIT) \
	  CHECK_MARGIN_LIMIT=$(CORRELATION_MARGIN_LIMIT) \
	  LEF_FILES="$(route_lefs.$*)" LIB_FILES="$(route_libs.$*.SS)" \
	  CHECK_NETLIST=$(BUILD)/$*/6_final.v CHECK_DEF=$(BUILD)/$*/6_final.def CHECK_SPEF=$(BUILD)/$*/6_final.ss.spef SDC_FILE=constraints/$*.func.sdc \
	  TECH_TCL=$(TECH_TCL) LEVEL_TCL=flow/$*.tcl CHECK_STAGE_DIR=$(BUILD)/$* \
	  CHECK_SIGNOFF_REPORT=$(BUILD)/signoff/$*/report.json CHECK_GROUTE_SPEF=$(CHECK_DIR)/$*/groute.ss.spef \
	  CHECK_PLACEMENT_SPEF=$(CHECK_DIR)/$*/placement.ss.spef CHECK_STEINER_SPEF=$(CHECK_DIR)/$*/steiner.spef \
	  $(CHECK_OPENROAD) -python -no_splash -exit $(FLOW_SCRIPTS)/correlation.py \
	  > $(CHECK_DIR)/$*/correlation.log 2>&1 || status=$$?; \
	  sed -n '/^correlation of/,$$p' $(CHECK_DIR)/$*/correlation.log | grep -v "^\[" || true; \
	  unfound=$$(grep -cE "^\[WARNING STA-(1648|1650)\]" $(CHECK_DIR)/$*/correlation.log || true); \
	  if [ $$unfound -ne 0 ]; then echo "$@: $$unfound lines of the SPEF name a pin or net that the netlist lacks (STA-1648, STA-1650)"; status=1; fi; \
	  if [ $$status -ne 0 ] || ! grep -qx "CORRELATION PASS" $(CHECK_DIR)/$*/correlation.log; then \
	    grep -E "Error|CheckError" $(CHECK_DIR)/$*/correlation.log || true; \
	    echo "$@: failed (exit $$status), see $(CHECK_DIR)/$*/correlation.log"; exit 1; fi

# STRIPS AND CHANNELS
# Nets and tracks across each strip, channel and column of the top, from
# the global router's guides.
channel_inputs = $(BUILD)/tarifa_rf/6_groute.def $(BUILD)/tarifa_rf/6_groute.guide $(BANK_LEF) $(TECH_TRACKS_TCL)

.PHONY: channels
channels:
	@$(call require_files,$(channel_inputs))
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/measure_channels.py --def $(BUILD)/tarifa_rf/6_groute.def --lef $(BANK_LEF) \
	  --guides $(BUILD)/tarifa_rf/6_groute.guide --tracks $(TECH_TRACKS_TCL) > $(CHECK_DIR)/channels.txt
	cat $(CHECK_DIR)/channels.txt
