include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk
include checks/checks.mk
include checks/power_timing.mk
include tools/coverage.mk

# sign-off of the sources and testbench at every level, as in continuous integration
.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench -j $(THREADS)

# the same with the mutants drawn over the level's modules
.PHONY: $(addprefix mutants-,$(LEVELS))
$(addprefix mutants-,$(LEVELS)): mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.mutants -j $(THREADS)

# early sign-off of constraints and taps on the placed design
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: build/%/place.odb
	signoff run signoff/$*.toml --early build/$*/place.def --out build/signoff/$*.early -j $(THREADS)

# every level from its sources to gds, then the whole sign-off of each level and the project's own checks, outside
# continuous integration: the two partitions side by side, then the top, with the checks beside them
# (scripts/signoff_all.sh); SIGNOFF_TOP_THREADS pins the top's run
SIGNOFF_CHECKS := check-xprop sim-read-latency check-flat-timing check-idle-power \
	$(foreach level,$(LEVELS),check-slack-$(level) check-floorplan-$(level) check-scan-$(level) check-slvt-$(level))
SIGNOFF_TOP_THREADS ?= $(THREADS)
.PHONY: signoff
signoff: layout
	+scripts/signoff_all.sh $(THREADS) $(SIGNOFF_TOP_THREADS) $(SIGNOFF_CHECKS)

# every step of continuous integration, judged against signoff/pending
.PHONY: ci
ci:
	python3 scripts/ci.py --threads $(THREADS)

# model checks of the message protocol and the free-list pipeline, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model/murphi
