# included anywhere in the Makefile, these rules leave its default goal alone.
formal_saved_goal := $(.DEFAULT_GOAL)

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 3
FORMAL_SBY = tests/cases/formal_read_gate.sby
FORMAL_MUTANT = $(FORMAL_DIR)/mutant/qrx_host_engine_mutant.v
FORMAL_RUN = $(FORMAL_DIR)/read_gate

.PHONY: mutant-formal

# mutated host engine, renamed to sit beside the original
$(FORMAL_MUTANT): rtl/qrx_host_engine.v tests/cases/mutant_read_gate.patch
	@rm -rf $(FORMAL_DIR)/mutant
	@mkdir -p $(FORMAL_DIR)/mutant/rtl
	cp rtl/qrx_host_engine.v $(FORMAL_DIR)/mutant/rtl/
	patch -p0 -s -d $(FORMAL_DIR)/mutant -i $(CURDIR)/tests/cases/mutant_read_gate.patch
	sed 's/^module qrx_host_engine (/module qrx_host_engine_mutant (/' $(FORMAL_DIR)/mutant/rtl/qrx_host_engine.v > $@.new
	@grep -q '^module qrx_host_engine_mutant (' $@.new
	@mv $@.new $@

# the proof must pass. the run without the clock relation and the read
# probe must each fail with a trace, and the cover must be reached. every
# other end (a time-out, no answer, an error) fails the target.
mutant-formal: $(FORMAL_MUTANT)
	@rm -rf $(FORMAL_RUN)_proof $(FORMAL_RUN)_free $(FORMAL_RUN)_probe $(FORMAL_RUN)_cover
	@echo "formal read_gate: proof, free reg_clk, read probe, cover"
	@FORMAL_MUTANT=$(abspath $(FORMAL_MUTANT)) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_RUN) \
	  $(FORMAL_SBY) proof free probe cover > $(FORMAL_RUN).log 2>&1; \
	failed=0; \
	for pair in proof:PASS free:FAIL probe:FAIL cover:PASS; do \
	  task=$${pair%%:*}; want=$${pair#*:}; dir=$(FORMAL_RUN)_$$task; \
	  got=$$(cd $$dir 2>/dev/null && ls PASS FAIL UNKNOWN ERROR TIMEOUT 2>/dev/null | head -n 1); \
	  trace=$$(ls $$dir/engine_0/trace*.vcd 2>/dev/null | head -n 1); \
	  if [ "$$got" = "$$want" ] && { [ "$$task" = proof ] || [ -n "$$trace" ]; }; then \
	    echo "$$task: $$got as expected $$trace"; \
	  else \
	    echo "$$task: $${got:-no status}, expected $$want"; failed=1; \
	  fi; \
	done; \
	grep -h "summary: Elapsed clock time" $(FORMAL_RUN)_*/logfile.txt; \
	if [ $$failed -ne 0 ]; then echo "mutant-formal failed, see $(FORMAL_RUN).log"; exit 1; fi

.DEFAULT_GOAL := $(formal_saved_goal)
