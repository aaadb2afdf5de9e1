LAYOUT_DIR ?= build
LAYOUT_FLOW := flow
LAYOUT_LEVELS := hsb_lane hsb_page_manager hsb_top
LAYOUT_PARTITIONS := hsb_lane hsb_page_manager
LAYOUT_STAGES := floorplan scan_swap power global_place scan_stitch place

# the router is named by the tools' make include, which overrides this default
PNR ?= openroad -no_init
PICTURE ?= openroad -no_init

layout_common := $(LAYOUT_FLOW)/setup.tcl
layout_stage_scripts.floorplan := $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/placing.tcl
layout_stage_scripts.scan_swap := $(LAYOUT_FLOW)/scan_swap.tcl
layout_stage_scripts.power := $(LAYOUT_FLOW)/power.tcl
layout_stage_scripts.global_place := $(LAYOUT_FLOW)/global_place.tcl
layout_stage_scripts.scan_stitch := $(LAYOUT_FLOW)/scan_stitch.tcl
layout_stage_scripts.place := $(LAYOUT_FLOW)/place.tcl

NETLIST_hsb_lane ?= $(LAYOUT_DIR)/hsb_lane/synth.v
NETLIST_hsb_page_manager ?= $(LAYOUT_DIR)/hsb_page_manager/synth.v
NETLIST_hsb_top ?= $(LAYOUT_DIR)/hsb_top/synth.v
SDC_hsb_lane ?= constraints/hsb_lane_func.sdc
SDC_hsb_page_manager ?= constraints/hsb_page_manager_func.sdc
SDC_hsb_top ?= constraints/hsb_top_func.sdc
PARTITION_LEFS ?= $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_DIR)/$(part)/$(part).lef)

.PHONY: layout-force $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix floorplan-,$(LAYOUT_LEVELS)) \
  $(addprefix check-floorplan-,$(LAYOUT_LEVELS))
layout-force:

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash
# changes, so a stage reruns when what it reads has changed, whatever the files' dates say.
define layout_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# every level's outline comes from the lane's and the page manager's netlists
$(LAYOUT_DIR)/outline/outline.stamp: $(NETLIST_hsb_lane) $(NETLIST_hsb_page_manager) $(LAYOUT_FLOW)/outline.tcl layout-force
	$(call layout_stamp,$(filter-out layout-force,$^))
$(LAYOUT_DIR)/outline/outline.tcl: $(LAYOUT_DIR)/outline/outline.stamp
	tclsh $(LAYOUT_FLOW)/outline.tcl $(NETLIST_hsb_lane) $(NETLIST_hsb_page_manager) $@ | tee $(LAYOUT_DIR)/outline/outline.log

# settings that a stage of a level reads
layout_env = LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) OUTLINE=$(LAYOUT_DIR)/outline/outline.tcl \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(if $(filter hsb_top,$(1)),PARTITION_LEFS="$(PARTITION_LEFS)")

layout_previous.scan_swap := floorplan
layout_previous.power := scan_swap
layout_previous.global_place := power
layout_previous.scan_stitch := global_place
layout_previous.place := scan_stitch

# $(1) level, $(2) stage
define layout_stage_rules
$(LAYOUT_DIR)/$(1)/$(2).stamp: $(layout_common) $(layout_stage_scripts.$(2)) $(LAYOUT_FLOW)/$(1)/settings.tcl \
    $(LAYOUT_DIR)/outline/outline.tcl \
    $(if $(layout_previous.$(2)),$(LAYOUT_DIR)/$(1)/$(layout_previous.$(2)).odb,$(NETLIST_$(1)) $(LAYOUT_FLOW)/$(1)/floorplan.tcl \
    $(if $(filter hsb_top,$(1)),$(PARTITION_LEFS))) \
    $(wildcard $(SDC_$(1))) layout-force
	$$(call layout_stamp,$$(filter-out layout-force,$$^),$(call layout_env,$(1)))
$(LAYOUT_DIR)/$(1)/$(2).odb: $(LAYOUT_DIR)/$(1)/$(2).stamp
	env $(call layout_env,$(1)) $(PNR) -exit $(LAYOUT_FLOW)/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }
	@cat $(LAYOUT_DIR)/$(1)/$(2).figures
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(level),$(stage)))))

# the top reads the partitions' abstracts, which their placement writes
$(foreach part,$(LAYOUT_PARTITIONS),$(eval $(LAYOUT_DIR)/$(part)/$(part).lef: $(LAYOUT_DIR)/$(part)/place.odb))

# pictures
define layout_picture_rules
$(LAYOUT_DIR)/$(1)/$(2).png: $(LAYOUT_DIR)/$(1)/$(2).odb $(LAYOUT_FLOW)/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(1)/$(2).def IMAGE=$$@ \
	  $(if $(filter hsb_top,$(1)),PARTITION_LEFS="$(PARTITION_LEFS)") \
	  $(PICTURE) -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_DIR)/$(1)/$(2)_picture.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture_rules,$(level),floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture_rules,$(level),place)))

# the placed design against the floorplan and scan targets
$(foreach level,$(LAYOUT_LEVELS),$(eval check-floorplan-$(level): $(LAYOUT_DIR)/$(level)/place.odb ; \
  python3 scripts/check_floorplan.py $(level) $(LAYOUT_DIR)/$(level)/place.def --outline $(LAYOUT_DIR)/outline/outline.tcl \
  $(if $(filter hsb_top,$(level)),$(foreach lef,$(PARTITION_LEFS),--lef $(lef)))))

$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(LAYOUT_DIR)/$(level)/floorplan.png))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(LAYOUT_DIR)/$(level)/place.png))
