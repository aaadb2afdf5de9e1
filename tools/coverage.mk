# line coverage of the RTL over every testbench run, the partition benches and the unit benches
# The simulator's verilate command writes coverage files without points (warning PVCOVER), so Verilator
# builds the benches for this step. Its C++ is compiled at -O0: the whole design then builds in about two
# minutes on one thread, against six on four threads with the default optimization, and a run takes some
# seven times longer, a minute at most.
COVERAGE_VERILATOR ?= verilator
COVERAGE_DIR := build/coverage
coverage_build_options := --binary --timing --assert --coverage-line -Wno-fatal --threads 1 -j 1 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# the testbench, one data file for each entry of its plusargs
coverage_bench_top := $(call json_value,design.json,["bench"]["top"])
coverage_bench_runs := $(shell python3 -c 'import json; print(*range(1, len(json.load(open("design.json"))["bench"]["plusargs"]) + 1))')
coverage_bench_sources = $(sim_rtl) $(call json_list,design.json,["bench"]["files"]) $(wildcard tb/*.svh)

# the unit benches as make sim runs them
coverage_unit_runs := $(unit_runs)
coverage_unit_file = $(firstword $(subst :, ,$1))
coverage_unit_parameter = $(word 2,$(subst :, ,$1))
coverage_unit_name = $(basename $(notdir $(call coverage_unit_file,$1)))$(addprefix .,$(subst =,_,$(call coverage_unit_parameter,$1)))

coverage_data := $(foreach run,$(coverage_bench_runs),$(COVERAGE_DIR)/data/$(coverage_bench_top).$(run).dat) \
	$(foreach run,$(coverage_unit_runs),$(COVERAGE_DIR)/data/$(call coverage_unit_name,$(run)).dat)

# build FOLDER TOP SOURCES
coverage_build = mkdir -p $1 && $(COVERAGE_VERILATOR) $(coverage_build_options) --Mdir $1/obj -o sim --top-module $2 $3 \
	> $1/build.log 2>&1 || { tail -n 20 $1/build.log; echo "FAIL build of $2, see $1/build.log"; exit 1; }

$(COVERAGE_DIR)/rtl.f: design.json tools/coverage.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(sim_include) $(sim_rtl) > $@

$(COVERAGE_DIR)/$(coverage_bench_top)/obj/sim: $(COVERAGE_DIR)/rtl.f $(coverage_bench_sources)
	$(call coverage_build,$(COVERAGE_DIR)/$(coverage_bench_top),$(coverage_bench_top),\
		-f $(COVERAGE_DIR)/rtl.f $(call json_list,design.json,["bench"]["files"]))

$(COVERAGE_DIR)/data/$(coverage_bench_top).%.dat: $(COVERAGE_DIR)/$(coverage_bench_top)/obj/sim
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@SEED=$(SEED) tools/coverage_run.sh $(COVERAGE_DIR)/logs/$(coverage_bench_top).$*.log $@ $< \
		$$(python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $*) \
		+period_ns=0.678

define coverage_unit_rules
$(COVERAGE_DIR)/$(call coverage_unit_name,$1)/obj/sim: $(COVERAGE_DIR)/rtl.f $(sim_rtl) $(call coverage_unit_file,$1)
	$$(call coverage_build,$(COVERAGE_DIR)/$(call coverage_unit_name,$1),$(basename $(notdir $(call coverage_unit_file,$1))),\
		-f $(COVERAGE_DIR)/rtl.f $(call coverage_unit_file,$1) $(addprefix -G,$(call coverage_unit_parameter,$1)))

$(COVERAGE_DIR)/data/$(call coverage_unit_name,$1).dat: $(COVERAGE_DIR)/$(call coverage_unit_name,$1)/obj/sim
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@SEED=$(SEED) tools/coverage_run.sh $(COVERAGE_DIR)/logs/$(call coverage_unit_name,$1).log $$@ $$<
endef
$(foreach run,$(coverage_unit_runs),$(eval $(call coverage_unit_rules,$(run))))

# every data file, then the list of those the report must find
.PHONY: coverage-data coverage
coverage-data: $(coverage_data)
	printf '%s\n' $(notdir $(coverage_data)) > $(COVERAGE_DIR)/data/runs.txt

coverage:
	rm -f $(COVERAGE_DIR)/data/runs.txt
	$(MAKE) --no-print-directory -k -j $(THREADS) coverage-data
	$(MAKE) --no-print-directory check-coverage
