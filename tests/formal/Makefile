# sequential equivalence of a mutated copy with the RTL at the ports of a unit
#   make prove-92          unbounded, abc pdr
#   make induction-92      k-induction to DEPTH with yices
#   make bmc-92            bounded to DEPTH, abc bmc3
#   make trace-92          bounded to DEPTH with yices alone, where the replay of abc's trace fails
# NEW='text' replaces the mutant's change for a trial, in a folder of its own

BUILD := $(abspath ../../build/formal)
DEPTH ?= 20
OUT = $(BUILD)/$*$(if $(NEW),.trial)

.PHONY: help
help:
	@sed -n '2,6s/^# //p' Makefile

prepare-%:
	python3 prepare.py $* --out $(OUT) $${NEW+--new "$$NEW"}
	sed 's/@DEPTH@/$(DEPTH)/' miter.sby > $(OUT)/miter.sby

prove-% induction-% bmc-% trace-%: prepare-%
	cd $(OUT) && sby -f miter.sby $(firstword $(subst -, ,$@))
