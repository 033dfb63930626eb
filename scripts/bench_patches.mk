# included anywhere in the Makefile, these rules leave its default goal alone.
bench_patches_saved_goal := $(.DEFAULT_GOAL)

BENCH_PATCH_DIR ?= build/bench_patches
BENCH_PATCH_CASES ?= tests/cases
BENCH_PATCH_JOBS ?= 4
BENCH_PATCH_SECONDS ?= 120
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BENCH_PATCH_CELLS = $(BENCH_PATCH_DIR)/cells/asap7.v

# each patch of the RTL names the run that must fail on it, and the message
BENCH_PATCHES = decode_five_in_flight host_barrier_off new_bytes_check_off init_overwrites open_overwrites
bench_patch_run_decode_five_in_flight = +test=decode
bench_patch_message_decode_five_in_flight = decode request ready with 4 decodes in flight
bench_patch_run_host_barrier_off = +test=replay
bench_patch_message_host_barrier_off = verdict of a commit queued before command 3 on 1 on its context
bench_patch_run_new_bytes_check_off = +test=credit
bench_patch_message_new_bytes_check_off = verdict of 2^39 + 1001 new bytes on slot 34 against a credit of 1000
bench_patch_run_init_overwrites = +test=regreset
bench_patch_message_init_overwrites = verdict of a replay on connection 40 after CONN_INIT was sent again
bench_patch_run_open_overwrites = +test=regreset
bench_patch_message_open_overwrites = verdict of a frame past the final size of slot 52 after STREAM_OPEN was sent again

# the bench as the sign-off builds it: design.json's files, top, timescale and first clock
bench_json = python3 -c "import json; d = json.load(open('design.json')); print($(1))"
bench_rtl_files := $(shell $(call bench_json,' '.join(d['files'])))
bench_tb_files := $(shell $(call bench_json,' '.join(d['bench']['files'])))
bench_top := $(shell $(call bench_json,d['bench']['top']))
bench_timescale := $(shell $(call bench_json,d['bench'].get('timescale') or '1ns/1ps'))
bench_period := $(shell $(call bench_json,d['clocks'][0]['period_ns']))

.PHONY: bench-patches

$(BENCH_PATCH_CELLS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

bench-patches: $(addprefix bench-patch-,$(BENCH_PATCHES))
	@echo "bench patches: every patched run failed as it must"

# the patch must apply and change the copy, the bench must build, and the
# run must fail with its message. a pass, a crash or a time-out fails.
bench-patch-%: $(BENCH_PATCH_CELLS)
	@test -n "$(bench_rtl_files)" -a -n "$(bench_tb_files)" || { echo "no bench files read from design.json"; exit 1; }
	@test -n "$(bench_patch_run_$*)" -a -n "$(bench_patch_message_$*)" || { echo "$*: no run or message listed"; exit 1; }
	@rm -rf $(BENCH_PATCH_DIR)/$*
	@mkdir -p $(BENCH_PATCH_DIR)/$*
	cp -r rtl $(BENCH_PATCH_DIR)/$*/rtl
	patch -p0 --batch -s -d $(BENCH_PATCH_DIR)/$* -i $(abspath $(BENCH_PATCH_CASES))/$*.patch || { echo "$*: patch does not apply"; exit 1; }
	@if diff -rq rtl $(BENCH_PATCH_DIR)/$*/rtl > /dev/null; then echo "$*: patch changes nothing"; exit 1; fi
	verilator --binary --timing --timescale $(bench_timescale) -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(BENCH_PATCH_JOBS) --top-module $(bench_top) -Mdir $(BENCH_PATCH_DIR)/$*/obj \
	  $(BENCH_PATCH_CELLS) sim/fakeram_256x128.v $(addprefix $(BENCH_PATCH_DIR)/$*/,$(bench_rtl_files)) \
	  $(bench_tb_files) > $(BENCH_PATCH_DIR)/$*/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_PATCH_DIR)/$*/build.log; echo "$*: bench does not build"; exit 1; }
	@timeout $(BENCH_PATCH_SECONDS) $(BENCH_PATCH_DIR)/$*/obj/V$(bench_top) $(bench_patch_run_$*) \
	  +period_ns=$(bench_period) > $(BENCH_PATCH_DIR)/$*/run.log 2>&1; \
	log=$(BENCH_PATCH_DIR)/$*/run.log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
	  tail -n 5 $$log; echo "$*: $(bench_patch_run_$*) did not fail on the patched RTL"; exit 1; fi; \
	if ! grep -qF "BENCH FAIL $(bench_patch_message_$*)" $$log; then \
	  grep "^BENCH FAIL" $$log | head -n 5; echo "$*: $(bench_patch_run_$*) failed without the message"; exit 1; fi; \
	echo "$*: $(bench_patch_run_$*) fails with: $$(grep -m 1 -F "BENCH FAIL $(bench_patch_message_$*)" $$log)"

.DEFAULT_GOAL := $(bench_patches_saved_goal)
