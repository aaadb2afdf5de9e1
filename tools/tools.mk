GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4
SEED ?= 1
PNR ?= laypnr -no_init -threads $(THREADS)
# router settings of its own, sourced by the layout scripts once a stage has loaded its database
ROUTER_HOOKS ?= tools/router_hooks.tcl

LEVELS := hsb_lane hsb_page_manager hsb_top
design_json = $(if $(filter hsb_top,$1),design.json,designs/$1.json)
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$2))' $1)
json_value = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))$2)' $1)

# synthesis
# the partitions stand as black boxes in the top, timed by their slow views, so the top's synthesis waits
# for the partitions' layouts
synth_boxes_hsb_top := hsb_lane hsb_page_manager
# registers whose enables come from a port's valid or ready keep their multiplexers: a gate's clock pin
# sits a few tree levels above its registers and the gate needs some 75 ps of setup, which such an
# enable cannot meet
synth_ungated_hsb_lane := u_ar_station.out_data_q* u_w_station.out_data_q* \
	u_station_own_in.*
synth_ungated_hsb_page_manager := request_op* request_data* message_type* message_lane* message_desc*
synth_ungated_hsb_top := u_axi_hub.gen_w_data*.w_data_q* u_axi_hub.w_addr_q* u_axi_hub.w_id_q* \
	gen_slot*u_east_station.gen_data*.out_data_q*
synth_views_hsb_top := build/hsb_lane/hsb_lane_slow.lib build/hsb_page_manager/hsb_page_manager_slow.lib

.SECONDEXPANSION:
build/%/synth.v: tools/synth.tcl tools/tools.mk constraints/%_func.sdc $$(call design_json,$$*) $$(synth_views_$$*) $$(call json_list,$$(call design_json,$$*),["files"])
	mkdir -p build/$*/synth
	printf '%s\n' $(call json_list,$(call design_json,$*),["files"]) > build/$*/synth/files.f
	$(GATESYN) tools/synth.tcl top=$* out=build/$* sdc=constraints/$*_func.sdc files=build/$*/synth/files.f \
		"boxes=$(synth_boxes_$*)" "box_libs=$(synth_views_$*)" "ungated=$(synth_ungated_$*)" threads=$(THREADS) \
		> build/$*/synth/synth.log 2>&1 || { tail -n 30 build/$*/synth/synth.log; exit 1; }
	! grep -E '\[SDC-[0-9]+\]' build/$*/synth/synth.log || { rm build/$*/synth.v; echo "constraints not applied"; exit 1; }
	grep -E 'FLOW-04[012]' build/$*/synth/synth.log
	cat build/$*/synth/cells.rpt

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# equivalence of a level's netlist with its rtl, by default the synthesized one
.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/synth.v
	python3 tools/eqcheck.py --top $* --files build/$*/synth/files.f \
		--netlist $(or $(NETLIST),build/$*/synth.v) --hints build/$*/synth/hints \
		--out build/$*/equiv --boxes "$(synth_boxes_$*)" --threads $(THREADS) --eqcheck $(EQCHECK) --gatesyn $(GATESYN)

# simulation
# every run of the testbench in design.json, then every unit bench tests/*/NAME_tb.sv with its top NAME_tb,
# once with its defaults and once for each parameter setting listed for it below
sim_rtl = $(call json_list,design.json,["files"]) $(wildcard tb/models/*.v)
sim_include = $(addprefix +incdir+,$(call json_list,design.json,["bench"]["inc"]))
unit_parameters_hsb_combiner_tb := SLICES=1 SLICES=2 SLICES=3
# benches that continuous integration runs as steps of their own
sim_separate := tests/top/hsb_read_latency_tb.sv
unit_runs = $(foreach bench,$(filter-out $(sim_separate),$(wildcard tests/*/*_tb.sv)),$(bench) \
	$(addprefix $(bench):,$(unit_parameters_$(basename $(notdir $(bench))))))

.PHONY: sim
sim:
	mkdir -p build/sim
	printf '%s\n' $(sim_include) $(sim_rtl) > build/sim/rtl.f
	printf '%s\n' $(sim_include) $(sim_rtl) $(call json_list,design.json,["bench"]["files"]) > build/sim/bench.f
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > build/sim/runs.txt
	@status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		POPPY=$(POPPY) THREADS=$(THREADS) SEED=$(SEED) tools/poppy_run.sh build/sim/$$name.log \
			$(call json_value,design.json,["bench"]["top"]) build/sim/bench.f $$plusargs +period_ns=0.678 || status=1; \
	done < build/sim/runs.txt; \
	for run in $(unit_runs); do \
		bench=$${run%%:*}; \
		top=$$(basename $$bench .sv); \
		case $$run in \
			*:*) name=$$top.$${run#*:}; parameter="-G $${run#*:}";; \
			*) name=$$top; parameter="";; \
		esac; \
		POPPY=$(POPPY) THREADS=$(THREADS) SEED=$(SEED) tools/poppy_run.sh build/sim/$$name.log $$top build/sim/rtl.f \
			$$bench $$parameter || status=1; \
	done; \
	exit $$status

# the read-latency bound: AXI R at the pins to the farthest lane's prefetch buffer
# the top-level testbench's short-block run, outside the runs of design.json while its item is open
.PHONY: sim-short-blocks
sim-short-blocks:
	mkdir -p build/sim
	printf '%s\n' $(sim_include) $(sim_rtl) $(call json_list,design.json,["bench"]["files"]) > build/sim/short_blocks.f
	POPPY=$(POPPY) THREADS=$(THREADS) SEED=$(SEED) tools/poppy_run.sh build/sim/test=short_blocks.log \
		$(call json_value,design.json,["bench"]["top"]) build/sim/short_blocks.f +test=short_blocks +period_ns=0.678

# the directed case of an ACK against its prepared block's first beat, with two combine slices in every lane
.PHONY: sim-repairs-two-slices
sim-repairs-two-slices:
	mkdir -p build/sim/two_slices
	sed 's/COMBINE_SLICES = 4;/COMBINE_SLICES = 2;/' rtl/hsb_pkg.sv > build/sim/two_slices/hsb_pkg.sv
	grep -q 'COMBINE_SLICES = 2;' build/sim/two_slices/hsb_pkg.sv
	printf '%s\n' $(sim_include) $(patsubst rtl/hsb_pkg.sv,build/sim/two_slices/hsb_pkg.sv,$(sim_rtl)) \
		$(call json_list,design.json,["bench"]["files"]) > build/sim/two_slices/bench.f
	POPPY=$(POPPY) THREADS=$(THREADS) SEED=$(SEED) tools/poppy_run.sh build/sim/test=repairs,repair_case=6,slices=2.log \
		$(call json_value,design.json,["bench"]["top"]) build/sim/two_slices/bench.f +test=repairs +repair_case=6 \
		+period_ns=0.678

.PHONY: sim-read-latency
sim-read-latency:
	mkdir -p build/sim
	printf '%s\n' $(sim_include) $(sim_rtl) > build/sim/read_latency.f
	POPPY=$(POPPY) THREADS=$(THREADS) SEED=$(SEED) tools/poppy_run.sh build/sim/hsb_read_latency_tb.log \
		hsb_read_latency_tb build/sim/read_latency.f tests/top/hsb_read_latency_tb.sv

# the simulator in the project checks of checks/checks.mk
include tools/xcheck.mk
