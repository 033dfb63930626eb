# included anywhere in the Makefile, these rules leave its default goal alone.
decode_bound_saved_goal := $(.DEFAULT_GOAL)

DECODE_BOUND_DIR ?= build/formal_decode
DECODE_BOUND_JOBS ?= 3
DECODE_BOUND_SBY ?= tests/cases/formal_decode_wait.sby
DECODE_BOUND_RUN = $(DECODE_BOUND_DIR)/decode_wait

# task and the end it must reach, where a cover is a pass with traces
DECODE_BOUND_TASKS = proof:PASS tight:COVER paced:COVER bad_response:FAIL bad_ready:FAIL bad_head:FAIL \
  same_bank:PASS same_bank_bad:FAIL
DECODE_BOUND_NAMES = $(foreach pair,$(DECODE_BOUND_TASKS),$(firstword $(subst :, ,$(pair))))

.PHONY: decode-bound

# every other end (a time-out, no answer, an error, a missing trace) fails
# the target
decode-bound:
	@mkdir -p $(DECODE_BOUND_DIR)
	@rm -rf $(DECODE_BOUND_RUN)_*
	@echo "formal decode_wait: $(DECODE_BOUND_NAMES)"
	@start=$$(date +%s); \
	sby -f -j $(DECODE_BOUND_JOBS) --prefix $(DECODE_BOUND_RUN) $(DECODE_BOUND_SBY) \
	  $(DECODE_BOUND_NAMES) > $(DECODE_BOUND_RUN).log 2>&1; \
	failed=0; \
	for pair in $(DECODE_BOUND_TASKS); do \
	  task=$${pair%%:*}; want=$${pair#*:}; dir=$(DECODE_BOUND_RUN)_$$task; \
	  status=$$want; [ "$$want" = COVER ] && status=PASS; \
	  got=$$(cd $$dir 2>/dev/null && ls PASS FAIL UNKNOWN ERROR TIMEOUT 2>/dev/null | head -n 1); \
	  trace=$$(ls $$dir/engine_0/trace*.vcd 2>/dev/null | grep -v _induct | head -n 1); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$dir/logfile.txt 2>/dev/null | head -n 1); \
	  if [ "$$got" = "$$status" ] && { [ "$$want" = PASS ] || [ -n "$$trace" ]; }; then \
	    echo "$$task: $$got as expected, $${seconds:-?} s $$trace"; \
	  else \
	    echo "$$task: $${got:-no status}$${trace:+ }$$trace, expected $$want, $${seconds:-?} s"; failed=1; \
	  fi; \
	done; \
	echo "elapsed $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "decode-bound failed, see $(DECODE_BOUND_RUN).log"; exit 1; fi

.DEFAULT_GOAL := $(decode_bound_saved_goal)
