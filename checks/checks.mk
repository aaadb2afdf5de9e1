CHECK_DIR := build/checks
CHECK_LEVELS := hsb_lane hsb_page_manager hsb_top
CHECK_THREADS ?= 3
OPENROAD ?= openroad
check_partition_lefs := build/hsb_lane/hsb_lane.lef build/hsb_page_manager/hsb_page_manager.lef

.PHONY: $(addprefix check-scan-,$(CHECK_LEVELS)) check-xprop $(addprefix check-slvt-,$(CHECK_LEVELS)) \
  $(addprefix check-slack-,$(CHECK_LEVELS))

# scan shift through every chain of a placed level
# SCAN_DEF and SCAN_RECORD name another design and chain record (tests/cases/scan_bad)
scan_def = $(or $(SCAN_DEF),build/$1/place.def)
scan_record = $(or $(SCAN_RECORD),build/$1/scan_chains.txt)

$(CHECK_DIR)/scan/cells.v: tests/scan/cell_models.py
	mkdir -p $(dir $@)
	python3 $< $@

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: $(CHECK_DIR)/scan/cells.v
	@start=$$(date +%s); \
	folder=$(CHECK_DIR)/scan/$*$(if $(SCAN_DEF),_case); \
	def=$(call scan_def,$*); \
	record=$(call scan_record,$*); \
	mkdir -p $$folder; \
	fail() { echo "$*: scan shift FAIL, $$1"; exit 1; }; \
	test -f $$def && test -f $$record || fail "$$def or $$record is missing"; \
	DEF=$$def NETLIST=$$folder/netlist.v STUBS=$$folder/blocks.v \
		PARTITION_LEFS="$(if $(filter hsb_top,$*),$(check_partition_lefs))" \
		$(OPENROAD) -no_init -exit tests/scan/write_netlist.tcl > $$folder/netlist.log 2>&1 \
		|| fail "no netlist from $$def, see $$folder/netlist.log"; \
	python3 tests/scan/scan_level.py $* $$folder/netlist.v $$record $$folder/scan_level.svh || fail "no chains"; \
	printf '%s\n' +incdir+$$folder $(CHECK_DIR)/scan/cells.v $$folder/blocks.v $$folder/netlist.v \
		tests/scan/scan_shift_bench.sv > $$folder/files.f; \
	if $(call check_simulate_netlist,$$folder/scan.log,scan_shift_bench,$$folder/files.f) > /dev/null; then \
		verdict=pass; else verdict=FAIL; fi; \
	summary=$$(sed -n 's/^scan: //p' $$folder/scan.log | tail -n 1); \
	echo "$*: scan shift $$verdict, $${summary:-no summary} in $$(( $$(date +%s) - start )) s, see $$folder/scan.log"; \
	test $$verdict = pass

# four-state simulation of the top: no unknown control output after reset and a few transfers
# XPROP_OVERRIDE names files that stand in for the RTL or model files of the same name
xprop_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
xprop_files = $(foreach file,$(xprop_rtl) $(wildcard tb/models/*.v),$(or $(filter %/$(notdir $(file)),$(XPROP_OVERRIDE)),$(file))) \
	tb/hsb_tb_pkg.sv tb/hsb_tb_axi_memory.sv tests/xcheck/hsb_top_xprop.sv

check-xprop:
	@start=$$(date +%s); \
	folder=$(CHECK_DIR)/xprop; \
	mkdir -p $$folder; \
	printf '%s\n' +incdir+tb $(xprop_files) > $$folder/files.f; \
	if $(call check_simulate,$$folder/xprop.log,hsb_top_xprop,$$folder/files.f) > /dev/null; then \
		verdict=pass; else verdict=FAIL; fi; \
	summary=$$(sed -n 's/^xprop: //p' $$folder/xprop.log | tail -n 1); \
	echo "hsb_top: xprop $$verdict, $${summary:-no summary} in $$(( $$(date +%s) - start )) s, see $$folder/xprop.log"; \
	test $$verdict = pass

# share of slvt cells, and the channel widths at the top
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	@python3 scripts/check_slvt.py $* $(or $(SLVT_DEF),build/$*/place.def) \
		$(if $(filter hsb_top,$*),$(addprefix --lef ,$(check_partition_lefs)))

# slack of the last layout stage as sign-off counts it (flow/slack_count.tcl): setup at the slow corner and hold at
# the fast one, in func and shift, none negative; the eco stage's own figures, counted from the flow's stricter
# budget reference, are shown beside them and not judged
# SLACK_FIGURES names another figures file (tests/cases/slack_bad)
SLACK_MODES := func shift
$(addprefix check-slack-,$(CHECK_LEVELS)): check-slack-%: $(if $(SLACK_FIGURES),,build/%/slack_count.figures)
	@figures=$(or $(SLACK_FIGURES),build/$*/slack_count.figures); \
	test -f $$figures || { echo "$*: slack FAIL, $$figures is missing"; exit 1; }; \
	verdict=pass; text=""; \
	for mode in $(SLACK_MODES); do \
		setup=$$(sed -n "s/^$${mode}_wns_ps //p" $$figures); \
		hold=$$(sed -n "s/^$${mode}_hold_wns_ps //p" $$figures); \
		test -n "$$setup" && test -n "$$hold" \
			|| { echo "$*: slack FAIL, no $${mode}_wns_ps or $${mode}_hold_wns_ps in $$figures"; exit 1; }; \
		awk -v s="$$setup" -v h="$$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }' || verdict=FAIL; \
		text="$$text $$mode setup $$setup ps, hold $$hold ps;"; \
	done; \
	eco=build/$*/eco.figures; \
	own=$$(test -f $$eco && echo "eco stage's own count setup $$(sed -n 's/^wns_ps //p' $$eco) ps, hold $$(sed -n 's/^hold_wns_ps //p' $$eco) ps"); \
	echo "$*: slack $$verdict,$$text $${own:-no eco stage figures} ($$figures)"; \
	test $$verdict = pass

# line and branch coverage of the RTL at every level, from the data that make coverage collects
# COVERAGE_DATA names another folder of data files (tests/cases/coverage_bad)
COVERAGE_DATA ?= build/coverage/data
.PHONY: check-coverage
check-coverage:
	@python3 scripts/coverage_report.py $(COVERAGE_DATA) \
		$(foreach level,$(CHECK_LEVELS),--design $(level)=$(if $(filter hsb_top,$(level)),design.json,designs/$(level).json)) \
		--exclusions checks/coverage_exclusions.txt --bar 90 \
		--out $(CHECK_DIR)/coverage/$(if $(filter command line,$(origin COVERAGE_DATA)),$(notdir $(COVERAGE_DATA)),report).txt
