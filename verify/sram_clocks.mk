# SRAM CLOCK CHECK
# The top's testbench is built again with a monitor bound into every bank's
# memory unit, and the rising edges at each SRAM's clock pin in runs
# workload and scan are compared, cycle by cycle, with the SRAM accesses that
# the model gives for the same vectors. SRAM_CLOCKS_RTL_DIR names a copy of
# rtl/ to check instead.
SRAM_CLOCKS_BUILD   ?= $(BUILD)/sram_clocks
SRAM_CLOCKS_RTL_DIR ?= rtl
SRAM_CLOCKS_RUNS    ?= workload scan
SRAM_CLOCKS_MONITOR := verify/sram_clocks/sram_clock_monitor.sv
SRAM_CLOCKS_COMPARE := verify/sram_clocks/compare_clocks.py
SRAM_CLOCKS_RTL      = $(patsubst rtl/%,$(SRAM_CLOCKS_RTL_DIR)/%,$(TB_RTL))
SRAM_CLOCKS_BIN      = $(SRAM_CLOCKS_BUILD)/obj/Vtarifa_rf_tb

.PHONY: sram-clocks sram-clocks-build sram-gate-mutants

$(SRAM_CLOCKS_BIN): $(TB_BENCH) $(SRAM_CLOCKS_RTL) $(TB_SRAM) $(TB_DESIGN) $(SRAM_CLOCKS_MONITOR) verify/sram_clocks.mk
	@test -n "$(SRAM_CLOCKS_RTL)" && test -n "$(TB_SRAM)" || { echo "no RTL list or SRAM model for sram-clocks"; exit 1; }
	@mkdir -p $(SRAM_CLOCKS_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module tarifa_rf_tb \
	  -Mdir $(SRAM_CLOCKS_BUILD)/obj $(TB_BENCH) $(SRAM_CLOCKS_RTL) $(TB_SRAM) $(SRAM_CLOCKS_MONITOR) -v $(TB_CELLS) \
	  > $(SRAM_CLOCKS_BUILD)/build.log 2>&1 || { tail -40 $(SRAM_CLOCKS_BUILD)/build.log; exit 1; }

sram-clocks-build: $(SRAM_CLOCKS_BIN)

sram-clocks: $(SRAM_CLOCKS_BIN)
	@failed=0; \
	for run in $(SRAM_CLOCKS_RUNS); do \
	  log=$(SRAM_CLOCKS_BUILD)/$$run.log; \
	  status=0; \
	  timeout $(TB_TIMEOUT) $(SRAM_CLOCKS_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    echo "sram-clocks $$run: FAIL, the simulation exits with $$status (see $$log)"; failed=$$((failed + 1)); \
	  elif ! $(PYTHON) $(SRAM_CLOCKS_COMPARE) --run $$run --vectors $(TB_VECTORS)/$$run.hex --log $$log 2>&1; then \
	    echo "sram-clocks $$run: FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sram-clocks: $$failed failed runs"; test $$failed -eq 0

# HAND-MADE MUTANTS OF THE SRAM CLOCK GATES
# Each patch in tests/cases/sram_gate/mutants is applied to its own copy of
# rtl/, and the copy runs the bank's shift bench and the SRAM clock check.
# A clean copy runs first and must pass both. A mutant that survives, does
# not apply, changes nothing or does not build fails the target.
SRAM_GATE_BUILD   = $(BUILD)/sram_gate
SRAM_GATE_MUTANTS = $(sort $(wildcard tests/cases/sram_gate/mutants/*.patch))

sram-gate-mutants: $(TB_SRAM)
	@test -n "$(SRAM_GATE_MUTANTS)" || { echo "sram-gate-mutants: no patches in tests/cases/sram_gate/mutants"; exit 1; }
	@bad=0; \
	for patch in clean $(SRAM_GATE_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(SRAM_GATE_BUILD)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  if [ $$patch != clean ]; then \
	    if ! patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $$copy/patch.log 2>&1; then \
	      echo "$$name: does not apply (see $$copy/patch.log)"; bad=$$((bad + 1)); continue; \
	    fi; \
	    if diff -rq rtl $$copy/rtl > /dev/null; then \
	      echo "$$name: changes nothing"; bad=$$((bad + 1)); continue; \
	    fi; \
	  fi; \
	  settings="SHIFT_TB_RTL_DIR=$$copy/rtl SHIFT_TB_BUILD=$$copy/shift SRAM_CLOCKS_RTL_DIR=$$copy/rtl SRAM_CLOCKS_BUILD=$$copy/clocks"; \
	  if ! $(MAKE) --no-print-directory rf_bank-shift-build sram-clocks-build $$settings > $$copy/build.log 2>&1; then \
	    echo "$$name: does not build (see $$copy/build.log)"; bad=$$((bad + 1)); continue; \
	  fi; \
	  shift_status=0; clocks_status=0; \
	  $(MAKE) --no-print-directory sim-rf_bank-shift $$settings > $$copy/shift.log 2>&1 || shift_status=$$?; \
	  $(MAKE) --no-print-directory sram-clocks $$settings > $$copy/clocks.log 2>&1 || clocks_status=$$?; \
	  caught=$$( { sed -n 's/^FAIL \([^ ]*\) .*/shift bench \1/p' $$copy/shift.log; \
	               sed -n 's/^sram-clocks \([a-z0-9]*\): FAIL.*/sram-clocks \1/p' $$copy/clocks.log; } \
	             | sort -u | paste -sd';' - | sed 's/;/; /g'); \
	  if [ $$shift_status -ne 0 ] && ! echo "$$caught" | grep -q 'shift bench'; then caught="$${caught:+$$caught; }shift bench"; fi; \
	  if [ $$clocks_status -ne 0 ] && ! echo "$$caught" | grep -q 'sram-clocks'; then caught="$${caught:+$$caught; }sram-clocks"; fi; \
	  if [ $$name = clean ]; then \
	    if [ -n "$$caught" ]; then \
	      echo "clean copy: FAIL in $$caught (see $$copy)"; bad=$$((bad + 1)); \
	    else \
	      echo "clean copy: $$(grep -c '^PASS ' $$copy/shift.log) shift bench runs and $$(grep -c '^sram-clocks [a-z0-9]*: PASS$$' $$copy/clocks.log) sram-clocks runs pass"; \
	    fi; \
	  elif [ -n "$$caught" ]; then \
	    echo "$$name: killed by $$caught"; \
	  else \
	    echo "$$name: survived (see $$copy)"; bad=$$((bad + 1)); \
	  fi; \
	done; \
	echo "sram-gate-mutants: $$bad failures"; test $$bad -eq 0
