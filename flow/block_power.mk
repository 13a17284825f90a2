# BLOCK POWER
# The power of the whole block at the typical corner on the workload run:
# the routed top with its eight banks read as netlists with their extracted
# wires, and every pin's activity from one gate-level run of the top's
# testbench on the same netlists. Results go to build/block_power/NAME.
# The inputs are read as they are and nothing is built for them.
POWER_TOP_NETLIST ?= $(BUILD)/tarifa_rf/6_final.v
POWER_BANK_NETLIST ?= $(BUILD)/rf_bank/6_final.v
POWER_TOP_SPEF ?= $(BUILD)/tarifa_rf/6_final.tt.spef
POWER_BANK_SPEF ?= $(BUILD)/rf_bank/6_final.tt.spef
NAME ?= current

POWER_DIR = $(BUILD)/block_power/$(NAME)
POWER_STA ?= sta
POWER_TEST ?= workload
POWER_TIMEOUT ?= 1800
# Leaf pins allowed without activity from the run, such as an output left
# open. Neither release has one.
POWER_UNANNOTATED_LIMIT ?= 0
POWER_SCOPE = block_power_tb/bench/dut
POWER_BENCH = verify/block_power/block_power_tb.sv
POWER_TRACE_CONFIG = verify/block_power/block_power.vlt
POWER_SRAM = fakeram7_256x32
# The SRAM's Liberty gives no supply for its outputs, so their switching is
# taken at the kit's VDD at the typical corner.
POWER_VDD = 0.7

.PHONY: block-power

# INPUTS
# The layouts may be rebuilt while this runs, so each input is copied once
# and every step reads the copy. A copy that differs from its source after
# the copy was taken was caught in a rewrite and stops the run.
power_inputs = $(POWER_TOP_NETLIST) $(POWER_BANK_NETLIST) $(POWER_TOP_SPEF) $(POWER_BANK_SPEF)
power_copies = $(addprefix $(POWER_DIR)/inputs/,top.v bank.v top.spef bank.spef)

$(POWER_DIR)/inputs.stamp: FORCE
	@for file in $(power_inputs); do test -s $$file || { echo "block-power: $$file is missing or empty"; exit 1; }; done
	@test $(words $(power_inputs)) -eq 4 || { echo "block-power: give one file for each of the four inputs"; exit 1; }
	@mkdir -p $(POWER_DIR)/inputs
	@set -- $(power_copies); for file in $(power_inputs); do \
	  cmp -s $$file $$1 || cp $$file $$1; \
	  cmp -s $$file $$1 || { echo "block-power: $$file changed while it was copied"; exit 1; }; \
	  shift; done
	@grep -q '^module tarifa_rf\b' $(POWER_DIR)/inputs/top.v || { echo "block-power: $(POWER_TOP_NETLIST) holds no module tarifa_rf"; exit 1; }
	@grep -q '^module rf_bank\b' $(POWER_DIR)/inputs/bank.v || { echo "block-power: $(POWER_BANK_NETLIST) holds no module rf_bank"; exit 1; }
	@head -n 20 $(POWER_DIR)/inputs/top.spef | grep -q '^\*DESIGN "tarifa_rf"' || { echo "block-power: $(POWER_TOP_SPEF) is no SPEF of tarifa_rf"; exit 1; }
	@head -n 20 $(POWER_DIR)/inputs/bank.spef | grep -q '^\*DESIGN "rf_bank"' || { echo "block-power: $(POWER_BANK_SPEF) is no SPEF of rf_bank"; exit 1; }
	$(call content_stamp,$(power_copies),$(power_inputs))

POWER_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --trace-saif --trace-underscore --top-module block_power_tb

$(POWER_DIR)/simulation.stamp: $(POWER_DIR)/inputs.stamp FORCE
	$(call content_stamp,$(POWER_DIR)/inputs/top.v $(POWER_DIR)/inputs/bank.v $(POWER_BENCH) $(POWER_TRACE_CONFIG) \
	  $(TB_BENCH) verify/netlist_cells.py,$(shell $(VERILATOR) --version) $(POWER_VERILATOR_FLAGS))

# GATE-LEVEL RUN
# The locked testbench runs under a wrapper that records the activity of
# every net below the top in SAIF. The cell and SRAM models are left out of
# the record, since each pin takes the activity of its net.
$(POWER_DIR)/cells.v: $(POWER_DIR)/simulation.stamp $(CELL_MODELS)/liberty.v
	$(PYTHON) verify/netlist_cells.py models --library $(CELL_MODELS)/liberty.v --macro $(POWER_SRAM) \
	  --out $@ $(POWER_DIR)/inputs/top.v $(POWER_DIR)/inputs/bank.v

$(POWER_DIR)/obj/Vblock_power_tb: $(POWER_DIR)/simulation.stamp $(POWER_DIR)/cells.v $(CELL_MODELS)/liberty.v $(TB_SRAM)
	@echo "building the gate-level bench of $(NAME)"
	rm -rf $(@D)
	$(VERILATOR) $(POWER_VERILATOR_FLAGS) -j $(THREADS) -Mdir $(@D) \
	  $(POWER_TRACE_CONFIG) $(POWER_BENCH) $(TB_BENCH) $(POWER_DIR)/inputs/top.v $(POWER_DIR)/inputs/bank.v \
	  $(abspath $(POWER_DIR)/cells.v $(CELL_MODELS)/liberty.v $(TB_SRAM)) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/run.stamp: $(POWER_DIR)/simulation.stamp FORCE
	$(call content_stamp,$(TB_VECTORS)/$(POWER_TEST).hex,$(POWER_TEST) $(TB_PERIOD_NS))

# X is taken as 0 throughout, so an SRAM read with ce_in low returns a zero
# word.
$(POWER_DIR)/run.log: $(POWER_DIR)/obj/Vblock_power_tb $(POWER_DIR)/run.stamp
	@echo "gate-level run $(POWER_TEST) of $(NAME)"
	@rm -f $(POWER_DIR)/run.saif
	@status=0; timeout $(POWER_TIMEOUT) $< +test=$(POWER_TEST) +period_ns=$(TB_PERIOD_NS) \
	    +saif=$(POWER_DIR)/run.saif +verilator+rand+reset+0 \
	    > $@.new 2>&1 < /dev/null || status=$$?; \
	  grep -E '^(run |[0-9]+ instructions|FIGURE|BENCH|WINDOW|MISMATCH|%Error)' $@.new | head -n 20; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $@.new || grep -q 'BENCH FAIL\|%Error' $@.new; then \
	    echo "block-power: the run of $(POWER_TEST) failed (exit $$status, see $@.failed)"; mv $@.new $@.failed; exit 1; fi
	@mv $@.new $@

$(POWER_DIR)/activity.saif: $(POWER_DIR)/run.log flow/block_power.py
	$(PYTHON) flow/block_power.py saif --log $< --saif $(POWER_DIR)/run.saif --scope $(POWER_SCOPE) \
	  --top tarifa_rf --netlists $(POWER_DIR)/inputs/top.v $(POWER_DIR)/inputs/bank.v \
	  --out $@ --window $(POWER_DIR)/window.txt --missing $(POWER_DIR)/nets_without_activity.txt \
	  --macro $(POWER_SRAM) --macro-output rd_out --macro-outputs $(POWER_DIR)/sram_outputs.txt

# POWER
# Per-instance power in the timer at the typical corner. The SRAMs count
# their Liberty power alone, with no adder.
$(POWER_DIR)/power.rpt: $(POWER_DIR)/activity.saif $(POWER_DIR)/inputs.stamp $(FLOW_SCRIPTS)/block_power.tcl \
    constraints/tarifa_rf.common.sdc
	@echo "power of $(NAME) at TT"
	@rm -f $@ $(POWER_DIR)/instances.tsv $(POWER_DIR)/srams.tsv $(POWER_DIR)/activity.txt
	@status=0; POWER_TOP=tarifa_rf POWER_OUT=$(POWER_DIR) POWER_SRAM=$(POWER_SRAM) POWER_SRAM_CLOCK=clk \
	  POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) LIB_FILES="$(TECH_LIB_TT) $(TECH_MACRO_LIBS)" \
	  POWER_NETLISTS="$(POWER_DIR)/inputs/bank.v $(POWER_DIR)/inputs/top.v" \
	  POWER_SPEF=$(POWER_DIR)/inputs/top.spef POWER_BLOCK=rf_bank POWER_BLOCK_SPEF=$(POWER_DIR)/inputs/bank.spef \
	  POWER_SDC=constraints/tarifa_rf.common.sdc POWER_SAIF=$< POWER_SAIF_SCOPE=$(POWER_SCOPE) \
	  POWER_MACRO_OUTPUTS=$(POWER_DIR)/sram_outputs.txt POWER_VDD=$(POWER_VDD) \
	  POWER_WINDOW_PS=$$(awk '$$1 == "length_ps" {print $$2}' $(POWER_DIR)/window.txt) \
	  $(POWER_STA) -no_splash -threads $(THREADS) -exit $(FLOW_SCRIPTS)/block_power.tcl \
	  > $(POWER_DIR)/power.log 2>&1 || status=$$?; \
	  grep -E '^(block power|BLOCK POWER|Error)' $(POWER_DIR)/power.log || tail -n 20 $(POWER_DIR)/power.log; \
	  warnings=$$(grep -c '^Warning.*\.spef' $(POWER_DIR)/power.log || true); \
	  if [ $$warnings -ne 0 ]; then echo "block-power: $$warnings warnings on the parasitics"; status=1; fi; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BLOCK POWER PASS' $(POWER_DIR)/power.log; then \
	    rm -f $@; echo "block-power: the power run failed (exit $$status, see $(POWER_DIR)/power.log)"; exit 1; fi

$(POWER_DIR)/summary.txt: $(POWER_DIR)/power.rpt flow/block_power.py
	$(PYTHON) flow/block_power.py summary --test $(POWER_TEST) --window $(POWER_DIR)/window.txt \
	  --activity $(POWER_DIR)/activity.txt --instances $(POWER_DIR)/instances.tsv --srams $(POWER_DIR)/srams.tsv \
	  --report $< --top-netlist $(POWER_TOP_NETLIST) --bank-netlist $(POWER_BANK_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --bank-spef $(POWER_BANK_SPEF) --out $@

block-power: $(POWER_DIR)/summary.txt
