# load share of the free-clock registers on the workload, and their power by
# group from a layout's power report by instance
load_share_saved_goal := $(.DEFAULT_GOAL)

SIM_EXE ?= poppy

# build/ can be a link to another run's cache, so give a folder outside it
LOAD_SHARE_DIR ?= build/load_share
LOAD_SHARE_THREADS ?= 4
LOAD_SHARE_TEST ?= workload
LOAD_SHARE_SEED ?= 1

load_share_json = python3 -c "import json; d = json.load(open('design.json')); print($(1))"
load_share_rtl := $(shell $(call load_share_json,' '.join(d['files'])))
load_share_bench := $(shell $(call load_share_json,' '.join(d['bench']['files'])))
load_share_top := $(shell $(call load_share_json,d['bench']['top']))
load_share_timescale := $(shell $(call load_share_json,d['bench'].get('timescale') or '1ns/1ps'))
load_share_period := $(shell $(call load_share_json,d['clocks'][0]['period_ns']))

# the macro and the RTL clock gates' cell as behavioral models
load_share_models = sim/fakeram_256x128.v tests/cases/formal_icg.v

# the layout whose power is read: its record, power report and DEF
REGISTER_POWER_BUILD ?= build
REGISTER_POWER_RECORD ?= $(REGISTER_POWER_BUILD)/synth/registers.tsv
REGISTER_POWER_POWER ?= $(REGISTER_POWER_BUILD)/signoff_power/power/instances.tsv
REGISTER_POWER_DEF ?= $(REGISTER_POWER_BUILD)/flow/final.def
REGISTER_POWER_OUT ?= $(LOAD_SHARE_DIR)/table
REGISTER_POWER_OTHER_BELOW ?= 10

.PHONY: load-share register-power

load-share: $(LOAD_SHARE_DIR)/load_share.tsv

$(LOAD_SHARE_DIR)/load_share.tsv: scripts/load_share.sv $(load_share_rtl) $(load_share_bench) $(load_share_models) design.json
	@test -n "$(load_share_rtl)" -a -n "$(load_share_bench)" || { echo "load share: no files read from design.json"; exit 1; }
	@mkdir -p $(LOAD_SHARE_DIR)
	@echo "load share: poppy run of +test=$(LOAD_SHARE_TEST) +seed=$(LOAD_SHARE_SEED)"
	@$(SIM_EXE) sim --threads $(LOAD_SHARE_THREADS) --build-threads $(LOAD_SHARE_THREADS) --cache $(LOAD_SHARE_DIR)/cache \
	  --timescale $(load_share_timescale) --top $(load_share_top) --seed $(LOAD_SHARE_SEED) -Itb -Irtl \
	  $(load_share_models) $(load_share_rtl) $(load_share_bench) scripts/load_share.sv \
	  +test=$(LOAD_SHARE_TEST) +seed=$(LOAD_SHARE_SEED) +period_ns=$(load_share_period) \
	  > $(LOAD_SHARE_DIR)/run.log 2>&1; status=$$?; \
	grep -v "^LOADSHARE" $(LOAD_SHARE_DIR)/run.log | grep "^test \|^verdicts\|^FIGURE\|^simulated\|PASS\|FAIL\|rror"; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(LOAD_SHARE_DIR)/run.log; then echo "load share: the testbench did not pass"; exit 1; fi; \
	grep -q "^test $(LOAD_SHARE_TEST) seed $(LOAD_SHARE_SEED) " $(LOAD_SHARE_DIR)/run.log || \
	  { echo "load share: the log does not show the $(LOAD_SHARE_TEST) test"; exit 1; }; \
	{ printf "# counter\tword\tbits\thas_enable\tcycles\tloads\tchanges\n"; grep "^LOADSHARE" $(LOAD_SHARE_DIR)/run.log | cut -f2-; } \
	  > $(LOAD_SHARE_DIR)/load_share.tmp; \
	[ $$(grep -vc "^#" $(LOAD_SHARE_DIR)/load_share.tmp) -gt 0 ] || { echo "load share: no counts printed"; exit 1; }; \
	mv $(LOAD_SHARE_DIR)/load_share.tmp $@; \
	echo "load share: $$(grep -vc '^#' $@) register words counted in $@"

register-power: $(LOAD_SHARE_DIR)/load_share.tsv
	python3 scripts/register_power.py --registers $(REGISTER_POWER_RECORD) --power $(REGISTER_POWER_POWER) \
	  --def $(REGISTER_POWER_DEF) --load-share $< --other-below $(REGISTER_POWER_OTHER_BELOW) \
	  --tsv $(REGISTER_POWER_OUT).tsv --rst $(REGISTER_POWER_OUT).rst

.DEFAULT_GOAL := $(load_share_saved_goal)
