# HAND-OFF AFTER AN ECO
# The top after the ECO is handed off beside the released levels, with the
# same views written and read back by the same rules. Its banks are the
# release's, so the top's sessions read their views from $(BUILD)/rf_bank
# and the read-back takes them from $(HANDOFF)/rf_bank.
ECO_BUILD ?= $(BUILD)/eco/$(ECO)
ECO_HANDOFF ?= $(HANDOFF)/eco-$(ECO)

unit_design.eco = tarifa_rf
unit_results.eco = $(ECO_BUILD)
unit_handoff.eco = $(ECO_HANDOFF)/tarifa_rf
unit_readback.eco = $(ECO_HANDOFF)/readback
unit_logs.eco = $(ECO_HANDOFF)/logs
FINISH_INPUT_eco ?= 7_eco

$(foreach view,$(handoff_copied.tarifa_rf),$(eval $(call handoff_copy,eco,$(view))))
$(call handoff_rules,handoff_constraints,eco)
$(call handoff_rules,handoff_top,eco)
$(call handoff_rules,readback_level,eco)

.PHONY: views-eco
views-eco: $(call handoff_files,eco) $(call readback_reports,eco)
views: views-eco
