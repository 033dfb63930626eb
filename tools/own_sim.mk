# Poppy runs of the scan shift and reset testbenches on netlists, in four
# states, with the kit's cell models and without their timing checks.
OWN_SIM = $(SIM_EXE) sim --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) -nospecify --seed 1
OWN_SIM_MODELS = $(OWN_CELL_MODELS) sim/fakeram_256x128.v

.PHONY: own-scan-simulation own-reset-simulation own-bad-simulation

# an inserted clock gate, by the name that synthesis gives it
OWN_BAD_GATE = clockgate$$_1

# shift through every chain of the layout netlist
own-scan-simulation: $(OWN_DIR)/scan/chains.txt $(OWN_CELL_MODELS)
	$(OWN_SIM) --top qrx_scan_tb $(OWN_SIM_MODELS) $(OWN_NETLIST) tb/scan/qrx_scan_tb.sv \
	  $$(cat $(OWN_DIR)/scan/chains.args) > $(OWN_DIR)/scan/poppy.log 2>&1; status=$$?; \
	  grep "FAIL\|SCAN" $(OWN_DIR)/scan/poppy.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(OWN_DIR)/scan/poppy.log

# no control output unknown after reset, on the synthesized and the layout netlist
own-reset-simulation: $(OWN_NETLIST) $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_DIR)/reset
	@failed=0; for netlist in $(OWN_SYNTH_NETLIST) $(OWN_NETLIST); do \
	  name=$$(basename $$netlist .v); \
	  echo "reset simulation of $$netlist"; \
	  $(OWN_SIM) --top qrx_reset_tb $(OWN_SIM_MODELS) $$netlist tb/reset/qrx_reset_tb.sv \
	    > $(OWN_DIR)/reset/$$name.log 2>&1; status=$$?; \
	  grep "FAIL\|PASS\|after the sweep" $(OWN_DIR)/reset/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(OWN_DIR)/reset/$$name.log; then failed=1; fi; \
	done; exit $$failed

# A scan flop with its enable tied low breaks its chain, and a reset
# synchronizer whose flops are never reset leaves the links unknown.
own-bad-simulation: $(OWN_DIR)/scan/chains.txt $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_DIR)/bad
	@echo "scan simulation on a bad case, which must fail"
	@flop=$$(awk '/^chain 7 order/ {found = 1; next} found && /^  / {count++; if (count == 300) {sub(/^ *\\/, ""); print; exit}}' \
	  $(OWN_DIR)/scan/chains.txt); \
	tclsh tests/cases/netlist_tie.tcl $(OWN_NETLIST) $(OWN_DIR)/bad/scan_enable.v "$$flop" SE "1'b0" || exit 1; \
	if $(OWN_SIM) --top qrx_scan_tb $(OWN_SIM_MODELS) $(OWN_DIR)/bad/scan_enable.v tb/scan/qrx_scan_tb.sv \
	  $$(cat $(OWN_DIR)/scan/chains.args) > $(OWN_DIR)/bad/scan_enable.log 2>&1; then echo "scan simulation passed a bad case"; exit 1; fi; \
	grep -q "^chain 7: FAIL" $(OWN_DIR)/bad/scan_enable.log || { echo "scan simulation missed the broken chain 7"; exit 1; }; \
	[ $$(grep -c ": FAIL" $(OWN_DIR)/bad/scan_enable.log) -eq 1 ] || { echo "scan simulation failed other chains too"; exit 1; }
	@echo "scan simulation failed as expected, on chain 7 alone"
	@echo "scan simulation with the test enable of an inserted clock gate tied low, which must fail"
	@gate='$(OWN_BAD_GATE)'; \
	tclsh tests/cases/netlist_tie.tcl $(OWN_NETLIST) $(OWN_DIR)/bad/gate_enable.v "$$gate" SE "1'b0" || exit 1; \
	awk -F'\t' -v gate="$$gate" '$$6 == "behind the clock gate " gate {print "\\" $$3}' $(SYNTH_DIR)/registers.tsv \
	  > $(OWN_DIR)/bad/gate_flops.txt; \
	expected=$$(awk 'NR == FNR {flops[$$1] = 1; next} /^chain [0-9]+ order/ {chain = $$2; next} ($$1 in flops) {print chain}' \
	  $(OWN_DIR)/bad/gate_flops.txt $(OWN_DIR)/scan/chains.txt | sort -un | xargs); \
	[ -n "$$expected" ] || { echo "no chain holds a flop behind $$gate"; exit 1; }; \
	if $(OWN_SIM) --top qrx_scan_tb $(OWN_SIM_MODELS) $(OWN_DIR)/bad/gate_enable.v tb/scan/qrx_scan_tb.sv \
	  $$(cat $(OWN_DIR)/scan/chains.args) > $(OWN_DIR)/bad/gate_enable.log 2>&1; then echo "scan simulation passed a bad case"; exit 1; fi; \
	failed=$$(sed -n 's/^chain \([0-9]*\): FAIL.*/\1/p' $(OWN_DIR)/bad/gate_enable.log | sort -un | xargs); \
	[ "$$failed" = "$$expected" ] || { echo "chains $$failed failed where the flops behind $$gate lie on chains $$expected"; exit 1; }; \
	echo "scan simulation failed as expected, on chains $$failed, which hold the flops behind $$gate"
	@echo "reset simulation on a bad case, which must fail"
	@tclsh tests/cases/netlist_tie.tcl $(OWN_SYNTH_NETLIST) $(OWN_DIR)/bad/reset_sync.v 'core_reset_sync.*' RESETN "1'b1" || exit 1; \
	if $(OWN_SIM) --top qrx_reset_tb $(OWN_SIM_MODELS) $(OWN_DIR)/bad/reset_sync.v tb/reset/qrx_reset_tb.sv \
	  > $(OWN_DIR)/bad/reset_sync.log 2>&1; then echo "reset simulation passed a bad case"; exit 1; fi; \
	grep -q "^cry_cmt_ready: FAIL" $(OWN_DIR)/bad/reset_sync.log || { echo "reset simulation missed the unknown links"; exit 1; }
	@echo "reset simulation failed as expected"
