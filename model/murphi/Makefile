# model checks of the message protocol, the free-list pipeline and short new-data blocks, each bounded to
# five minutes
BUILD := ../../build/model
MODELS := harq_messages free_list_pipeline short_blocks
THREADS ?= 4

.PHONY: all
all: $(MODELS)

.PHONY: $(MODELS)
$(MODELS): %: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --output $(BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout 300 $(BUILD)/$*
