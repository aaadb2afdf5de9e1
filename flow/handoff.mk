HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(LAYOUT_LEVELS),$(call handoff_views,$(level)))

handoff_env = $(call layout_env,$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1)
handoff_session_inputs = $(layout_common) $(LAYOUT_FLOW)/handoff.tcl $(LAYOUT_FLOW)/$(1)/settings.tcl \
  $(LAYOUT_DIR)/outline/outline.tcl $(LAYOUT_DIR)/$(1)/final.odb

# the eco stage writes the final database beside its own
$(foreach level,$(LAYOUT_LEVELS),$(eval $(LAYOUT_DIR)/$(level)/final.odb: $(LAYOUT_DIR)/$(level)/eco.odb))

# $(1) level
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_DIR)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(LAYOUT_DIR)/$(1)/final.v
	@mkdir -p $$(dir $$@)
	grep -q 'SDFH' $$< && grep -q 'scan_in' $$< || { echo "handoff: $$< holds no scan flops or no scan_in"; exit 1; }
	cp $$< $$@

endef

# a partition's abstract is the one the top was built with, its supply pins in pieces of the strap pitch;
# the top's is written from its final database
$(foreach part,$(LAYOUT_PARTITIONS),$(eval $(HANDOFF_DIR)/$(part)/$(part).lef: $(LAYOUT_DIR)/$(part)/$(part).lef ; \
  @mkdir -p $$(dir $$@) && cp $$< $$@))
$(HANDOFF_DIR)/hsb_top/hsb_top.lef: $(call handoff_session_inputs,hsb_top)
	@mkdir -p $(HANDOFF_DIR)/work/hsb_top
	env $(call handoff_env,hsb_top) VIEW=lef $(PNR) -exit $(LAYOUT_FLOW)/handoff.tcl \
	  > $(HANDOFF_DIR)/work/hsb_top/lef.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_DIR)/work/hsb_top/lef.log; exit 1; }

# $(1) level, $(2) mode
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# $(1) level, $(2) corner: each corner in a session of its own, and the top reads the partitions' views
# that it was closed with
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef &: $(call handoff_session_inputs,$(1)) \
    $(SDC_$(1)) $(if $(filter hsb_top,$(1)),$(PARTITION_VIEWS))
	@mkdir -p $(HANDOFF_DIR)/work/$(1)
	env $(call handoff_env,$(1)) VIEW=$(2) $(PNR) -exit $(LAYOUT_FLOW)/handoff.tcl \
	  > $(HANDOFF_DIR)/work/$(1)/$(2).log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef; \
	    tail -20 $(HANDOFF_DIR)/work/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))

# every view of every level, each one present and not empty, with its size and checksum
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@status=0; \
	for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	test $$status = 0 || exit 1; \
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > manifest.txt && \
	  ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^) | awk '{ printf "%14d  %s\n", $$5, $$NF }'; \
	echo "handoff: $(words $^) views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/manifest.txt"
