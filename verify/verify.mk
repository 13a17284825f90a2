# GATE-LEVEL CELL MODELS
# The kit's behavioural models cover the RVT cells only, and Verilator reads
# neither their UDP tables nor the delayed signals of their specify blocks,
# so every cell is modelled afresh from the Liberty files. The clock gates
# and tap cells, which the Liberty reader leaves out, are written by
# verify/netlist_cells.py.
YOSYS ?= yosys
VERILATOR ?= verilator
CELL_MODELS = $(BUILD)/scan_shift/models
CELL_LIBERTY = $(TECH_LIB_TT)
SRAM_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v

$(CELL_MODELS)/liberty.stamp: FORCE
	$(call content_stamp,$(CELL_LIBERTY),$(shell $(YOSYS) -V))

$(CELL_MODELS)/liberty.v: $(CELL_MODELS)/liberty.stamp
	$(YOSYS) -q -l $(CELL_MODELS)/liberty.log \
	  -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	grep -q '^module SDFHx1_ASAP7_75t_L' $@.new || { echo "no scan flop model in $@.new"; exit 1; }
	mv $@.new $@

$(CELL_MODELS)/fakeram7_256x32.v: $(SRAM_MODEL)
	@mkdir -p $(@D)
	cp $< $@

# SCAN SHIFT
# The chain of each level is shifted on the gate-level netlist: the placed
# one by default, the final one once routing has run. The top reads the
# bank's netlist for its eight partitions. Each level's bench and logs go to
# SCAN_BUILD, and the cell models are shared by every run.
SCAN_BUILD ?= $(BUILD)/scan_shift
SCAN_BANK_NETLIST ?= $(BUILD)/rf_bank/4_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/tarifa_rf/4_place.v
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1200
SCAN_BENCH = verify/scan_shift/scan_shift_tb.sv

scan_netlists.rf_bank = $(SCAN_BANK_NETLIST)
scan_netlists.tarifa_rf = $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
scan_defines.rf_bank =
scan_defines.tarifa_rf = -DLEVEL_TOP

.PHONY: scan-shift scan-shift-rf_bank scan-shift-tarifa_rf
scan-shift: scan-shift-rf_bank scan-shift-tarifa_rf

# $(call scan_level,LEVEL)
define scan_level
$(SCAN_BUILD)/$(1)/inputs.stamp: FORCE
	$$(call content_stamp,$(scan_netlists.$(1)) $(SCAN_BENCH) verify/netlist_cells.py verify/verify.mk,$(scan_netlists.$(1)) $(scan_defines.$(1)))

$(SCAN_BUILD)/$(1)/cells.v: $(SCAN_BUILD)/$(1)/inputs.stamp $(CELL_MODELS)/liberty.v
	$(PYTHON) verify/netlist_cells.py models --library $(CELL_MODELS)/liberty.v \
	  --macro fakeram7_256x32 --out $$@ $(scan_netlists.$(1))

# The expected lengths are the scan flops counted in the netlists.
$(SCAN_BUILD)/$(1)/plusargs.txt: $(SCAN_BUILD)/$(1)/inputs.stamp
	flops=$$$$($(PYTHON) verify/netlist_cells.py flops --top $(1) $(scan_netlists.$(1))); \
	  echo "+chain_length=$$$$flops" > $$@.new
	$(if $(filter tarifa_rf,$(1)),flops=$$$$($(PYTHON) verify/netlist_cells.py flops --top rf_bank $(SCAN_BANK_NETLIST)); \
	  echo "+bank_length=$$$$flops" >> $$@.new)
	mv $$@.new $$@

$(SCAN_BUILD)/$(1)/obj/Vscan_shift_tb: $(SCAN_BUILD)/$(1)/inputs.stamp $(SCAN_BUILD)/$(1)/cells.v \
    $(CELL_MODELS)/liberty.v $(CELL_MODELS)/fakeram7_256x32.v
	@echo "building the scan shift bench of $(1)"
	rm -rf $$(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(THREADS) \
	  --top-module scan_shift_tb $(scan_defines.$(1)) -Mdir $$(@D) \
	  $(SCAN_BENCH) $(scan_netlists.$(1)) $(SCAN_BUILD)/$(1)/cells.v \
	  $(CELL_MODELS)/liberty.v $(CELL_MODELS)/fakeram7_256x32.v \
	  > $(SCAN_BUILD)/$(1)/build.log 2>&1 || { tail -n 30 $(SCAN_BUILD)/$(1)/build.log; exit 1; }

scan-shift-$(1): $(SCAN_BUILD)/$(1)/obj/Vscan_shift_tb $(SCAN_BUILD)/$(1)/plusargs.txt
	@echo "scan shift of $(1) on $(scan_netlists.$(1))"
	status=0; timeout $(SCAN_TIMEOUT) $$< $$$$(cat $(SCAN_BUILD)/$(1)/plusargs.txt) \
	    +seed=$(SCAN_SEED) +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 \
	    > $(SCAN_BUILD)/$(1)/run.log 2>&1 < /dev/null || status=$$$$?; \
	  grep -v '^- ' $(SCAN_BUILD)/$(1)/run.log | head -n 20; \
	  if [ $$$$status -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/$(1)/run.log; then \
	    echo "scan-shift-$(1): FAIL (exit $$$$status, see $(SCAN_BUILD)/$(1)/run.log)"; exit 1; \
	  fi
endef

$(eval $(call scan_level,rf_bank))
$(eval $(call scan_level,tarifa_rf))

# SCHEDULE INVARIANTS
# The testbench is built again with monitors bound into the banks and the
# crossbar, and every run of design.json must pass with no SCHEDULE FAIL and
# a summary from each of the 16 bank monitors and the crossbar's.
SCHEDULE_BUILD = $(BUILD)/schedule
SCHEDULE_MONITORS = verify/schedule/schedule_monitors.sv
SCHEDULE_BIN = $(SCHEDULE_BUILD)/obj/Vtarifa_rf_tb

$(SCHEDULE_BIN): $(TB_BENCH) $(TB_RTL) $(TB_SRAM) $(TB_DESIGN) $(SCHEDULE_MONITORS)
	@mkdir -p $(SCHEDULE_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module tarifa_rf_tb \
	  -Mdir $(SCHEDULE_BUILD)/obj $(TB_BENCH) $(TB_RTL) $(TB_SRAM) $(SCHEDULE_MONITORS) -v $(TB_CELLS) \
	  > $(SCHEDULE_BUILD)/build.log 2>&1 || { tail -40 $(SCHEDULE_BUILD)/build.log; exit 1; }

.PHONY: schedule-check
schedule-check: $(SCHEDULE_BIN) $(TB_BUILD)/runs.txt
	@test -s $(TB_BUILD)/runs.txt || { echo "schedule-check: no runs in $(TB_BUILD)/runs.txt"; exit 1; }
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
	  log=$(SCHEDULE_BUILD)/$$name.log; \
	  timeout $(TB_TIMEOUT) $(SCHEDULE_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null || true; \
	  monitors=$$(grep -c '^schedule .*_monitor: ' $$log || true); \
	  if grep -qx 'BENCH PASS' $$log && grep -q '^schedule: ' $$log && [ "$$monitors" -eq 16 ] \
	      && ! grep -q 'SCHEDULE FAIL\|%Error' $$log; then \
	    echo "PASS $$name: $$(grep '^schedule: ' $$log)"; \
	  else \
	    echo "FAIL $$name (see $$log)"; { grep 'SCHEDULE FAIL\|BENCH FAIL\|%Error' $$log || true; } | head -8; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(TB_BUILD)/runs.txt; \
	echo "schedule-check: $$failed failed runs"; test $$failed -eq 0

# SCHEDULE PROOFS
# The read-context invariants that the schedule check samples in simulation
# are proved for every input sequence, in two parts joined by the bank's
# stream rules: the bank keeps the invariants whenever its inputs follow the
# rules, and the top's schedule keeps the rules at every bank's pins. The
# proofs run in SymbiYosys with ABC's PDR engine; the cover runs show that
# the assumptions leave traffic. A proof that ends without a verdict or runs
# past PROOF_TIMEOUT fails. PROOF_REPLACE lists files that replace the RTL or
# proof file of the same name, for the runs on a wrong input.
SBY ?= sby
PROOF_BUILD = $(BUILD)/proof
PROOF_TIMEOUT ?= 3600
PROOF_REPLACE ?=
# The port tasks, bank_port and top_takes, join the port register's loads
# to the crossbar's takes. Each harness states the invariants that make its
# property inductive, and k-induction decides it in minutes (run r19), where
# PDR took from 18 minutes to more than an hour (run r18).
PROOF_TASKS = bank_contexts top_streams bank_port top_takes bank_cover top_cover

proof_bank_files = verify/proof/cells.sv verify/proof/stream_contract.sv verify/proof/beat_schedule.sv \
  verify/proof/bank_proof.sv $(BANK_RTL)
proof_top_files = verify/proof/cells.sv verify/proof/stream_contract.sv verify/proof/beat_schedule.sv \
  verify/proof/top_proof.sv $(TOP_RTL)

proof_top.bank_contexts = bank_proof
proof_top.bank_port = bank_proof
proof_top.bank_cover = bank_proof
proof_top.top_streams = top_proof
proof_top.top_takes = top_proof
proof_top.top_cover = top_proof
proof_defines.bank_contexts = -DCHECK_CONTEXTS
proof_defines.bank_port = -DCHECK_PORT
proof_defines.bank_cover = -DCHECK_CONTEXTS -DCHECK_PORT -DCOVER
proof_defines.top_streams = -DCHECK_STREAMS
proof_defines.top_takes = -DCHECK_TAKES
proof_defines.top_cover = -DCHECK_TAKES -DCOVER
# The uniform flags sit behind a clock gate (release 1.2), so the bank tasks
# take the flag that a stream looks up as a free input, which covers every
# flag value.
proof_cuts.bank_contexts = bank_proof/w:dut.u_flags.lookup_value
proof_cuts.bank_port = bank_proof/w:dut.u_flags.lookup_value
proof_cuts.bank_cover = bank_proof/w:dut.u_flags.lookup_value
proof_mode.bank_contexts = prove
proof_mode.bank_port = prove
proof_mode.top_streams = prove
proof_mode.top_takes = prove
proof_mode.bank_cover = cover
proof_mode.top_cover = cover
# A task with an induction depth is proved by k-induction (smtbmc with
# yices) instead of PDR: its harness states the invariants itself.
proof_induction.bank_port = 4
proof_induction.top_takes = 4
proof_inputs = $(foreach file,$(if $(filter top_%,$(1)),$(proof_top_files),$(proof_bank_files)),$(or $(filter %/$(notdir $(file)) $(notdir $(file)),$(PROOF_REPLACE)),$(file)))

# $(call proof_task,NAME)
define proof_task
$(PROOF_BUILD)/$(1).sby: FORCE
	@mkdir -p $$(@D)
	@{ printf '[options]\nmode %s\n' $(proof_mode.$(1)); \
	  $(if $(filter cover,$(proof_mode.$(1))),printf 'depth 40\n\n[engines]\nsmtbmc yices\n';,$(if $(proof_induction.$(1)),printf 'depth %s\n\n[engines]\nsmtbmc yices\n' $(proof_induction.$(1));,printf '\n[engines]\nabc pdr\n';)) \
	  printf '\n[script]\nread_slang %s --top %s %s\n' '$(proof_defines.$(1))' $(proof_top.$(1)) '$(notdir $(call proof_inputs,$(1)))'; \
	  printf 'prep -top %s\n' $(proof_top.$(1)); \
	  $(if $(proof_cuts.$(1)),printf 'select -assert-count 1 %s\ncutpoint %s\nopt_clean\n' '$(proof_cuts.$(1))' '$(proof_cuts.$(1))';) \
	  printf 'select -assert-none t:ICGx1_ASAP7_75t_R t:fakeram7_256x32\n'; \
	  printf '\n[files]\n'; printf '%s\n' $(abspath $(call proof_inputs,$(1))); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

.PHONY: proof-$(1)
proof-$(1): $(PROOF_BUILD)/$(1).sby
	@echo "schedule proof $(1)"
	@test -z "$(PROOF_REPLACE)" || echo "  with $(PROOF_REPLACE)"
	@missing=$$$$(for file in $(PROOF_REPLACE); do echo ' $(notdir $(call proof_inputs,$(1))) ' | grep -q " $$$$(basename $$$$file) " || echo $$$$file; done); \
	  test -z "$$$$missing" || echo "  (not an input of $(1): $$$$missing)"
	@status=0; timeout $(PROOF_TIMEOUT) $(SBY) -f -d $(PROOF_BUILD)/$(1) $$< \
	    > $(PROOF_BUILD)/$(1).log 2>&1 < /dev/null || status=$$$$?; \
	  grep -E 'summary: (engine|Elapsed clock|counterexample|successful|  failed|  unreached|  reached)' $(PROOF_BUILD)/$(1).log | cut -c1-200 | head -n 12; \
	  if [ $$$$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(PROOF_BUILD)/$(1).log; then \
	    echo "proof-$(1): FAIL (exit $$$$status, see $(PROOF_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	  echo "proof-$(1): PASS"
endef
$(foreach task,$(PROOF_TASKS),$(eval $(call proof_task,$(task))))

.PHONY: schedule-proof
schedule-proof: $(addprefix proof-,$(PROOF_TASKS))
