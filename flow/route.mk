# CLOCK TREE AND ROUTING STAGES

# BANK VIEWS FOR THE TOP
# The routed bank's hand-off views. A run of the top ahead of them can name
# other views on the command line (TOP_BANK_LIB_SS=... and so on).
TOP_BANK_LIB_SS ?= $(BUILD)/rf_bank/rf_bank.ss.lib
TOP_BANK_LIB_TT ?= $(BUILD)/rf_bank/rf_bank.tt.lib
TOP_BANK_LIB_FF ?= $(BUILD)/rf_bank/rf_bank.ff.lib
TOP_BANK_LEF ?= $(BANK_LEF)

route_libs.rf_bank.SS = $(TECH_LIB_SS) $(TECH_MACRO_LIBS)
route_libs.rf_bank.TT = $(TECH_LIB_TT) $(TECH_MACRO_LIBS)
route_libs.rf_bank.FF = $(TECH_LIB_FF) $(TECH_MACRO_LIBS)
route_libs.tarifa_rf.SS = $(TECH_LIB_SS) $(TECH_MACRO_LIBS) $(TOP_BANK_LIB_SS)
route_libs.tarifa_rf.TT = $(TECH_LIB_TT) $(TECH_MACRO_LIBS) $(TOP_BANK_LIB_TT)
route_libs.tarifa_rf.FF = $(TECH_LIB_FF) $(TECH_MACRO_LIBS) $(TOP_BANK_LIB_FF)
route_lefs.rf_bank = $(TECH_LEFS)
route_lefs.tarifa_rf = $(TECH_LEFS) $(TOP_BANK_LEF)
route_inputs = $(FLOW_SCRIPTS)/post_place.tcl $(route_lefs.$(1)) \
  $(route_libs.$(1).SS) $(route_libs.$(1).TT) $(route_libs.$(1).FF)

route_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) \
  SDC_FILE=constraints/$(1).func.sdc LEF_FILES="$(route_lefs.$(1))" \
  LIB_FILES_SS="$(route_libs.$(1).SS)" \
  LIB_FILES_TT="$(route_libs.$(1).TT)" LIB_FILES_FF="$(route_libs.$(1).FF)" \
  RCX_RULES=$(TECH_RCX_RULES)

# $(call route_stage,LEVEL,SCRIPT)
route_stage = @test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }; \
  $(route_env) $(PNR_RUN) $(FLOW_SCRIPTS)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/$(2).log; exit 1; }; \
  ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/$(1)/$(2).log

# STAMPS AND STAGES
# Written out for each level, as in flow/flow.mk, so that a stamp that was
# rechecked and kept does not count as changed.
define route_level
$(BUILD)/$(1)/5_cts.stamp: FORCE $(BUILD)/$(1)/4_place.stamp
	$$(call content_stamp,$(BUILD)/$(1)/4_place.stamp $(FLOW_SCRIPTS)/5_cts.tcl $$(call route_inputs,$(1)),cts hold=$$(HOLD_REPAIR_OPTIONS))

$(BUILD)/$(1)/6_groute.stamp: FORCE $(BUILD)/$(1)/5_cts.stamp
	$$(call content_stamp,$(BUILD)/$(1)/5_cts.stamp $(FLOW_SCRIPTS)/6_groute.tcl,groute)

$(BUILD)/$(1)/7_route.stamp: FORCE $(BUILD)/$(1)/6_groute.stamp
	$$(call content_stamp,$(BUILD)/$(1)/6_groute.stamp $(FLOW_SCRIPTS)/7_route.tcl $$(TECH_RCX_RULES),route)

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp $(BUILD)/$(1)/4_place.odb
	@echo "clock tree of $(1)"
	$$(call route_stage,$(1),5_cts)

$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/6_groute.stamp $(BUILD)/$(1)/5_cts.odb
	@echo "global route of $(1)"
	$$(call route_stage,$(1),6_groute)

$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/7_route.stamp $(BUILD)/$(1)/6_groute.odb
	@echo "detailed route of $(1)"
	$$(call route_stage,$(1),7_route)
endef

$(foreach level,rf_bank tarifa_rf,$(eval $(call route_level,$(level))))

$(BUILD)/tarifa_rf/5_cts.stamp: $(TOP_BANK_LEF) $(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF)

# TARGETS
.PHONY: cts-rf_bank cts-tarifa_rf groute-rf_bank groute-tarifa_rf route-rf_bank route-tarifa_rf route
cts-rf_bank cts-tarifa_rf: cts-%: $(BUILD)/%/5_cts.odb
groute-rf_bank groute-tarifa_rf: groute-%: $(BUILD)/%/6_groute.odb
route-rf_bank route-tarifa_rf: route-%: $(BUILD)/%/7_route.odb
route: route-rf_bank route-tarifa_rf
