include tools/tools.mk
-include flow/layout.mk

# sign-off of the sources and testbench at every level, as in continuous integration
.PHONY: bench
bench:
	status=0; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench -j $(THREADS) || status=1; \
	done; \
	exit $$status

# model checks of the message protocol and the free-list pipeline, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model/murphi
