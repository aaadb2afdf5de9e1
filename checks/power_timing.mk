POWER_TIMING_LEVELS := hsb_top hsb_lane hsb_page_manager
power_timing_case = $(if $(strip $(foreach variable,$1,$(filter command line,$(origin $(variable))))),_case)

.PHONY: check-flat-timing check-idle-power

# flat timing of the top with its five partition instances, both modes, slow and fast corners
# FLAT_SOURCE=synth takes the synthesized netlists with ideal clocks and no parasitics, until the layout is routed;
# FLAT_NETLIST_LEVEL, FLAT_SPEF_LEVEL and FLAT_SDC_MODE name other files (tests/cases/flat_timing_bad)
FLAT_SOURCE ?= final
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
$(foreach level,$(POWER_TIMING_LEVELS),$(eval FLAT_NETLIST_$(level) ?= build/$(level)/$(FLAT_SOURCE).v))
$(foreach level,$(POWER_TIMING_LEVELS),$(eval FLAT_SPEF_$(level) ?= $(if $(filter synth,$(FLAT_SOURCE)),none,build/$(level)/final.spef)))
FLAT_SDC_func ?= constraints/hsb_top_func.sdc
FLAT_SDC_shift ?= constraints/hsb_top_shift.sdc
flat_variables := $(foreach level,$(POWER_TIMING_LEVELS),FLAT_NETLIST_$(level) FLAT_SPEF_$(level)) FLAT_SDC_func FLAT_SDC_shift

check-flat-timing:
	@python3 checks/flat_timing.py \
		$(foreach level,$(POWER_TIMING_LEVELS),--netlist $(level)=$(FLAT_NETLIST_$(level)) --spef $(level)=$(FLAT_SPEF_$(level))) \
		--sdc func=$(FLAT_SDC_func) --sdc shift=$(FLAT_SDC_shift) --clocks $(if $(filter synth,$(FLAT_SOURCE)),ideal,propagated) \
		--out build/checks/flat_timing/$(FLAT_SOURCE)$(call power_timing_case,$(flat_variables)) \
		--jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

# idle power against full-load standard-cell power, from the simulated activity of two windows of the testbench
# the routed netlists with their parasitics once every level has them, else the synthesized ones;
# IDLE_POWER_OVERRIDE names activity that replaces the simulated one in the idle window (tests/cases/idle_power_bad)
IDLE_POWER_DIR := build/checks/idle_power
IDLE_POWER_THREADS ?= 2
IDLE_POWER_OVERRIDE ?=
idle_power_routed := $(if $(strip $(foreach level,$(POWER_TIMING_LEVELS),\
	$(if $(wildcard build/$(level)/final.v),,missing)$(if $(wildcard build/$(level)/final.spef),,missing))),,yes)
idle_power_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(wildcard tb/models/*.v)
idle_power_bench_files = tb/hsb_tb_pkg.sv tb/hsb_tb_axi_memory.sv tb/hsb_tb.sv checks/idle_power_bench.sv

$(IDLE_POWER_DIR)/bench/power_bench: $(idle_power_rtl) $(idle_power_bench_files) $(wildcard tb/*.svh)
	mkdir -p $(IDLE_POWER_DIR)/bench
	printf '%s\n' $(idle_power_rtl) $(idle_power_bench_files) > $(IDLE_POWER_DIR)/bench/files.f
	verilator --binary --timing --trace-saif --trace-max-width 4096 --trace-max-array 4096 \
		-Wno-fatal -Wno-lint -Wno-style +incdir+tb --top-module hsb_power_bench -f $(IDLE_POWER_DIR)/bench/files.f \
		--Mdir $(IDLE_POWER_DIR)/bench -o power_bench -j $(IDLE_POWER_THREADS) \
		> $(IDLE_POWER_DIR)/bench/build.log 2>&1 || { tail -n 20 $(IDLE_POWER_DIR)/bench/build.log; exit 1; }

check-idle-power: $(IDLE_POWER_DIR)/bench/power_bench
	@python3 checks/idle_power.py --bench $< \
		$(foreach level,$(POWER_TIMING_LEVELS),--registers $(level)=build/$(level)/synth/registers.tsv \
		--netlist $(level)=build/$(level)/$(if $(idle_power_routed),final,synth).v \
		$(if $(idle_power_routed),--spef $(level)=build/$(level)/final.spef)) \
		--sdc constraints/hsb_top_func.sdc $(if $(IDLE_POWER_OVERRIDE),--override $(IDLE_POWER_OVERRIDE)) \
		--rtl $(idle_power_rtl) \
		--out $(IDLE_POWER_DIR)/$(if $(idle_power_routed),final,synth)$(if $(IDLE_POWER_OVERRIDE),_case) \
		--threads $(IDLE_POWER_THREADS)
