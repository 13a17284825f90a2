BUILD := build
PYTHON ?= python3
THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

.PHONY: FORCE tech synth synth-rf_bank synth-tarifa_rf clean-synth

# CONTENT STAMPS
# The checkout is laid anew each session while build/ is kept, so file dates
# say nothing. A stage depends on a stamp that holds its settings and the
# sha256 of each source input, and the stamp is rewritten only when that text
# changes. Use it as the whole recipe of a rule that depends on FORCE:
#   $(BUILD)/x/1_stage.stamp: FORCE
#   	$(call content_stamp,INPUT FILES,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(subst ','\'',$(strip $(2)))'; sha256sum -- $(1) </dev/null; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# DESIGN FILES
# design.json and designs/rf_bank.json list the RTL in reading order.
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ifneq ($(wildcard design.json),)
TOP_RTL := $(call json_files,design.json)
else
TOP_RTL := $(sort $(wildcard rtl/*.sv))
endif
ifneq ($(wildcard designs/rf_bank.json),)
BANK_RTL := $(call json_files,designs/rf_bank.json)
else
BANK_RTL := $(sort $(wildcard rtl/*.sv))
endif
ifeq ($(strip $(TOP_RTL)),)
$(error no RTL files found for tarifa_rf)
endif
ifeq ($(strip $(BANK_RTL)),)
$(error no RTL files found for rf_bank)
endif

# TECHNOLOGY SET-UP
# Rebuilt at every run. The script writes a file only when its content
# changes, so make restarts once after a change and never loops.
$(BUILD)/tech/tech.mk: FORCE
	$(PYTHON) flow/techsetup.py --out $(BUILD)/tech

tech: $(BUILD)/tech/tech.mk

include $(BUILD)/tech/tech.mk
include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/finish.mk
-include tb/tb.mk
-include tb/rf_bank.mk
include verify/verify.mk
include tb/rf_bank_shift.mk
include verify/sram_clocks.mk
-include flow/check.mk
-include flow/hold.mk
-include flow/power.mk
-include flow/block_power.mk

# LATE CHANGES
# ECO=NAME reads the change in eco/NAME and adds its stages, bench, checks
# and hand-off (make eco ECO=NAME).
ECO ?=
ifneq ($(strip $(ECO)),)
ifeq ($(wildcard eco/$(ECO)/rtl.patch),)
$(error ECO=$(ECO) names no change folder with an RTL patch)
endif
include flow/eco.mk
include tb/eco.mk
include flow/eco_views.mk
include flow/eco_checks.mk
endif

# SYNTHESIS
synth: synth-rf_bank synth-tarifa_rf
synth-rf_bank: $(BUILD)/rf_bank/1_synth.v
synth-tarifa_rf: $(BUILD)/tarifa_rf/1_synth.v

clean-synth:
	rm -rf $(BUILD)/rf_bank/1_synth.* $(BUILD)/tarifa_rf/1_synth.*

# CONTINUOUS INTEGRATION
# The model's tests and vectors, the testbench, coverage and mutants at both
# levels, the schedule and SRAM clock checks and the proofs, the bank's equivalence, both levels' flow
# through placement, the floorplan, SLVT, reset X and scan shift checks and
# the early sign-off runs on the placed layouts.
SIGNOFF ?= signoff

.PHONY: ci
ci:
	$(PYTHON) -m pytest -q model/test_model.py
	$(MAKE) vectors-check
	$(SIGNOFF) run signoff/tarifa_rf.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/rf_bank.toml --only lock,design,bench,coverage,mutants
	$(MAKE) schedule-check sram-clocks hold-classes-cases
	$(MAKE) -j4 schedule-proof
	$(MAKE) place
	$(MAKE) check-floorplan-rf_bank check-floorplan-tarifa_rf
	$(MAKE) spare-check-cases check-spares
	$(PYTHON) flow/check_vt_share.py $(BUILD)/rf_bank/4_place.def $(BUILD)/tarifa_rf/4_place.def
	$(MAKE) equivalence-rf_bank EQUIVALENCE_NETLIST=$(BUILD)/rf_bank/4_place.v
	$(MAKE) reset-x scan-shift-rf_bank scan-shift-tarifa_rf
	$(SIGNOFF) run signoff/rf_bank.toml --early $(BUILD)/rf_bank/4_place.def
	$(MAKE) placed-bank-views
	$(SIGNOFF) run signoff/tarifa_rf.toml --early $(BUILD)/tarifa_rf/4_place.def \
	  -D bank_lib_slow=$(BUILD)/rf_bank/rf_bank_ss.lib -D bank_lib_typical=$(BUILD)/rf_bank/rf_bank_tt.lib \
	  -D bank_lib_fast=$(BUILD)/rf_bank/rf_bank_ff.lib

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, bank
# first, the project's own checks and the hand-off views. Every step runs
# even when an earlier one fails, so that one call lists all the misses; the
# target fails if any step did.
SIGNOFF_STEPS = \
  "$(MAKE) views-rf_bank build/rf_bank/6_final.gds" \
  "$(SIGNOFF) run signoff/rf_bank.toml $(SIGNOFF_FLAGS)" \
  "$(MAKE) views-tarifa_rf build/tarifa_rf/6_final.gds" \
  "$(SIGNOFF) run signoff/tarifa_rf.toml $(SIGNOFF_FLAGS)" \
  "$(MAKE) ir-spread" \
  "$(MAKE) check-floorplan-rf_bank check-floorplan-tarifa_rf" \
  "$(MAKE) check-spares SPARE_STAGE=6_final" \
  "$(PYTHON) flow/check_vt_share.py $(BUILD)/rf_bank/6_final.def $(BUILD)/tarifa_rf/6_final.def" \
  "$(MAKE) reset-x reset-x-netlist" \
  "$(MAKE) -j4 schedule-proof" \
  "$(MAKE) sram-clocks sram-gate-mutants sim-rf_bank-shift-netlist" \
  "$(MAKE) scan-shift SCAN_BANK_NETLIST=$(BUILD)/rf_bank/6_final.v SCAN_TOP_NETLIST=$(BUILD)/tarifa_rf/6_final.v" \
  "$(MAKE) -k flat-timing correlation" \
  "$(MAKE) hold-classes" \
  "$(MAKE) block-power" \
  "$(MAKE) views"

# SIGNOFF_FLAGS=--record writes both levels' figures into runs/signoff.csv,
# once, after a change that moves them.
SIGNOFF_FLAGS ?=

# With ECO=NAME, the change is made on the routed top and signed off after
# the levels. ECO_SIGNOFF_FLAGS=--record writes its figures into
# runs/signoff.csv, once, after a change that moves them.
ifneq ($(strip $(ECO)),)
ECO_SIGNOFF_FLAGS ?=
SIGNOFF_STEPS += \
  "$(MAKE) eco-rtl eco-model eco-bench eco" \
  "$(SIGNOFF) run $(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS)" \
  "$(MAKE) views-eco checks-eco"
endif

.PHONY: signoff
signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! bash -c "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff: $$failed failed steps"; test $$failed -eq 0
