LAYOUT_DIR ?= build
LAYOUT_FLOW := flow
LAYOUT_LEVELS := hsb_lane hsb_page_manager hsb_top
LAYOUT_PARTITIONS := hsb_lane hsb_page_manager
LAYOUT_STAGES := floorplan scan_swap power global_place scan_stitch place cts global_route route eco

# the router is named by the tools' make include, which overrides this default
PNR ?= openroad -no_init
PICTURE ?= openroad -no_init

layout_common := $(LAYOUT_FLOW)/setup.tcl $(ROUTER_HOOKS)
layout_stage_scripts.floorplan := $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/placing.tcl
layout_stage_scripts.scan_swap := $(LAYOUT_FLOW)/scan_swap.tcl
layout_stage_scripts.power := $(LAYOUT_FLOW)/power.tcl
layout_stage_scripts.global_place := $(LAYOUT_FLOW)/global_place.tcl
layout_stage_scripts.scan_stitch := $(LAYOUT_FLOW)/scan_stitch.tcl
layout_stage_scripts.place := $(LAYOUT_FLOW)/place.tcl
layout_stage_scripts.cts := $(LAYOUT_FLOW)/cts.tcl
layout_stage_scripts.global_route := $(LAYOUT_FLOW)/global_route.tcl
layout_stage_scripts.route := $(LAYOUT_FLOW)/route.tcl
layout_stage_scripts.eco := $(LAYOUT_FLOW)/eco.tcl

NETLIST_hsb_lane ?= $(LAYOUT_DIR)/hsb_lane/synth.v
NETLIST_hsb_page_manager ?= $(LAYOUT_DIR)/hsb_page_manager/synth.v
NETLIST_hsb_top ?= $(LAYOUT_DIR)/hsb_top/synth.v
SDC_hsb_lane ?= constraints/hsb_lane_func.sdc
SDC_hsb_page_manager ?= constraints/hsb_page_manager_func.sdc
SDC_hsb_top ?= constraints/hsb_top_func.sdc
PARTITION_LEFS ?= $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_DIR)/$(part)/$(part).lef)
LAYOUT_CORNERS := slow typical fast
partition_libs = $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/$(1)/$(1)_$(corner).lib)
partition_latency = $(LAYOUT_DIR)/$(1)/$(1)_slow.latency
PARTITION_VIEWS := $(PARTITION_LEFS) $(foreach part,$(LAYOUT_PARTITIONS),$(call partition_libs,$(part)) $(call partition_latency,$(part)))
PARTITION_GDS := $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_DIR)/$(part)/final.gds)

# stage that a partition's views are written from: eco, the last, or global_route or cts to let the
# top start before the partition is routed
VIEW_SOURCE_hsb_lane ?= eco
VIEW_SOURCE_hsb_page_manager ?= eco

.PHONY: layout layout-force $(foreach target,floorplan place cts global-route route gds check-floorplan,\
  $(addprefix $(target)-,$(LAYOUT_LEVELS))) $(addprefix views-,$(LAYOUT_PARTITIONS)) \
  $(addprefix eco-,$(LAYOUT_LEVELS))
layout-force:

# LAYOUT_REUSE=1 takes the stages as they stand, judged by date alone, so that checks can run side by side once a
# layout is complete without rewriting its stamps
layout_force := $(if $(LAYOUT_REUSE),,layout-force)

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash
# changes, so a stage reruns when what it reads has changed, whatever the files' dates say.
define layout_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# the outline is fixed at the RTL freeze; the derivation from the lane's and the page manager's netlists
# that wrote it can still be run into the build folder for comparison
LAYOUT_OUTLINE ?= $(LAYOUT_FLOW)/outline_frozen.tcl
$(LAYOUT_DIR)/outline/outline.stamp: $(NETLIST_hsb_lane) $(NETLIST_hsb_page_manager) $(LAYOUT_FLOW)/outline.tcl $(layout_force)
	$(call layout_stamp,$(filter-out layout-force,$^))
$(LAYOUT_DIR)/outline/outline.tcl: $(LAYOUT_DIR)/outline/outline.stamp
	tclsh $(LAYOUT_FLOW)/outline.tcl $(NETLIST_hsb_lane) $(NETLIST_hsb_page_manager) $@ | tee $(LAYOUT_DIR)/outline/outline.log

# settings that a stage of a level reads
layout_env = LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) OUTLINE=$(LAYOUT_OUTLINE) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(if $(filter hsb_top,$(1)),PARTITION_LEFS="$(PARTITION_LEFS)") \
  $(if $(ROUTER_HOOKS),ROUTER_HOOKS=$(ROUTER_HOOKS))

layout_previous.scan_swap := floorplan
layout_previous.power := scan_swap
layout_previous.global_place := power
layout_previous.scan_stitch := global_place
layout_previous.place := scan_stitch
layout_previous.cts := place
layout_previous.global_route := cts
layout_previous.route := global_route
layout_previous.eco := route

# $(1) level, $(2) stage
define layout_stage_rules
$(LAYOUT_DIR)/$(1)/$(2).stamp: $(layout_common) $(layout_stage_scripts.$(2)) $(LAYOUT_FLOW)/$(1)/settings.tcl \
    $(LAYOUT_OUTLINE) \
    $(if $(layout_previous.$(2)),$(LAYOUT_DIR)/$(1)/$(layout_previous.$(2)).odb,$(NETLIST_$(1)) $(LAYOUT_FLOW)/$(1)/floorplan.tcl \
    $(if $(filter hsb_top,$(1)),$(PARTITION_LEFS))) \
    $(if $(filter hsb_top,$(1)),$(PARTITION_VIEWS)) \
    $(wildcard $(SDC_$(1))) $(layout_force)
	$$(call layout_stamp,$$(filter-out layout-force,$$^),$(call layout_env,$(1)))
$(LAYOUT_DIR)/$(1)/$(2).odb: $(LAYOUT_DIR)/$(1)/$(2).stamp
	env $(call layout_env,$(1)) $(PNR) -exit $(LAYOUT_FLOW)/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }
	@cat $(LAYOUT_DIR)/$(1)/$(2).figures
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(level),$(stage)))))

# partition views: the abstract, then each corner's timing in a session of its own
define layout_view_rules
$(LAYOUT_DIR)/$(1)/views.stamp: $(layout_common) $(LAYOUT_FLOW)/views.tcl $(LAYOUT_FLOW)/$(1)/settings.tcl \
    $(LAYOUT_DIR)/$(1)/$(VIEW_SOURCE_$(1)).odb $(if $(filter route eco,$(VIEW_SOURCE_$(1))),$(LAYOUT_DIR)/$(1)/$(VIEW_SOURCE_$(1)).spef) \
    $(wildcard $(SDC_$(1))) $(layout_force)
	$$(call layout_stamp,$$(filter-out layout-force,$$^),$(call layout_env,$(1)) VIEW_SOURCE=$(VIEW_SOURCE_$(1)))
$(LAYOUT_DIR)/$(1)/$(1).lef $(call partition_libs,$(1)) $(call partition_latency,$(1)) &: $(LAYOUT_DIR)/$(1)/views.stamp
	for view in lef $(LAYOUT_CORNERS); do \
	  env $(call layout_env,$(1)) VIEW_SOURCE=$(VIEW_SOURCE_$(1)) VIEW=$$$$view $(PNR) -exit $(LAYOUT_FLOW)/views.tcl \
	    > $(LAYOUT_DIR)/$(1)/views_$$$$view.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/views_$$$$view.log; exit 1; }; \
	done
views-$(1): $(LAYOUT_DIR)/$(1)/$(1).lef $(call partition_libs,$(1)) $(call partition_latency,$(1))
endef
$(foreach part,$(LAYOUT_PARTITIONS),$(eval $(call layout_view_rules,$(part))))

# the routed design's netlist and parasitics come with its database, and the final ones with the eco's
$(foreach level,$(LAYOUT_LEVELS),$(eval $(LAYOUT_DIR)/$(level)/route.spef $(LAYOUT_DIR)/$(level)/route.v: \
  $(LAYOUT_DIR)/$(level)/route.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(LAYOUT_DIR)/$(level)/final.spef $(LAYOUT_DIR)/$(level)/final.def \
  $(LAYOUT_DIR)/$(level)/final.v $(LAYOUT_DIR)/$(level)/eco.spef: $(LAYOUT_DIR)/$(level)/eco.odb))

# the eco stage's slack counted as sign-off counts it (flow/slack_count.tcl): setup at the slow corner and
# hold at the fast one, in each mode, each in a session of its own; the figures of the four sessions are
# gathered with the mode in front of each name
SLACK_COUNT_MODES := func shift
define layout_slack_rules
$(LAYOUT_DIR)/$(1)/slack_count.figures: $(LAYOUT_DIR)/$(1)/eco.odb $(LAYOUT_DIR)/$(1)/eco.spef $(LAYOUT_FLOW)/slack_count.tcl \
    $(layout_common) $(foreach mode,$(SLACK_COUNT_MODES),constraints/$(1)_$(mode).sdc) $(if $(filter hsb_top,$(1)),$(PARTITION_VIEWS))
	rm -f $$@
	for mode in $(SLACK_COUNT_MODES); do for corner in slow fast; do \
	  env $(call layout_env,$(1)) MODE=$$$$mode CORNER=$$$$corner MODE_SDC=constraints/$(1)_$$$$mode.sdc \
	    $(PNR) -exit $(LAYOUT_FLOW)/slack_count.tcl > $(LAYOUT_DIR)/$(1)/slack_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1)/slack_$$$${mode}_$$$$corner.log; exit 1; }; \
	  sed "s/^/$$$${mode}_/" $(LAYOUT_DIR)/$(1)/slack_$$$${mode}_$$$$corner.figures >> $$@.new; \
	done; done
	mv $$@.new $$@
	@cat $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_slack_rules,$(level))))

# gds: the routed DEF with the kit's cell layouts and, at the top, the partitions' own gds; the
# fakeram macros have no layout in the kit and stay empty cells
PYTHON_EXE ?= python3
layout_platform = $(FLOW_HOME)/platforms/asap7
layout_lefs = $(layout_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(layout_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64,$(layout_platform)/lef/$(macro).lef)
layout_gds = $(foreach vt,R L SL,$(layout_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*

define layout_gds_rules
$(LAYOUT_DIR)/$(1)/gds.stamp: $(LAYOUT_FLOW)/merge_gds.py $(LAYOUT_DIR)/$(1)/final.def \
    $(if $(filter hsb_top,$(1)),$(PARTITION_LEFS) $(PARTITION_GDS)) $(layout_force)
	$$(call layout_stamp,$$(filter-out layout-force,$$^),$(GDS_ALLOW_EMPTY))
$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/gds.stamp
	$(PYTHON_EXE) $(LAYOUT_FLOW)/merge_gds.py --def $(LAYOUT_DIR)/$(1)/final.def --top $(1) \
	  --tech $(layout_platform)/KLayout/asap7.lyt $$(addprefix --lef ,$(layout_lefs)) \
	  $(if $(filter hsb_top,$(1)),$$(addprefix --lef ,$(PARTITION_LEFS))) \
	  $$(addprefix --gds ,$(layout_gds)) $(if $(filter hsb_top,$(1)),$$(addprefix --gds ,$(PARTITION_GDS))) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(LAYOUT_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/$(1)/gds.log
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_gds_rules,$(level))))

# pictures
define layout_picture_rules
$(LAYOUT_DIR)/$(1)/$(2).png: $(LAYOUT_DIR)/$(1)/$(2).odb $(LAYOUT_FLOW)/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(1)/$(2).def IMAGE=$$@ \
	  $(if $(filter hsb_top,$(1)),PARTITION_LEFS="$(PARTITION_LEFS)") \
	  $(PICTURE) -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_DIR)/$(1)/$(2)_picture.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture_rules,$(level),floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture_rules,$(level),place)))

# the small pictures committed in doc/ for the readme, remade by make doc-pictures: the partitions as
# routed, the top too
DOC_PICTURE_DEF_hsb_lane ?= $(LAYOUT_DIR)/hsb_lane/final.def
DOC_PICTURE_DEF_hsb_page_manager ?= $(LAYOUT_DIR)/hsb_page_manager/final.def
DOC_PICTURE_DEF_hsb_top ?= $(LAYOUT_DIR)/hsb_top/final.def
.PHONY: doc-pictures
doc-pictures: $(foreach level,$(LAYOUT_LEVELS),$(DOC_PICTURE_DEF_$(level)))
	for level in $(LAYOUT_LEVELS); do \
	  lefs=""; \
	  if [ $$level = hsb_top ]; then lefs="$(PARTITION_LEFS)"; fi; \
	  case $$level in \
	    hsb_lane) def=$(DOC_PICTURE_DEF_hsb_lane);; \
	    hsb_page_manager) def=$(DOC_PICTURE_DEF_hsb_page_manager);; \
	    *) def=$(DOC_PICTURE_DEF_hsb_top);; \
	  esac; \
	  env QT_QPA_PLATFORM=offscreen DEF=$$def IMAGE=doc/layout_$$level.png RESOLUTION=0.25 \
	    $${lefs:+"PARTITION_LEFS=$$lefs"} \
	    $(PICTURE) -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_DIR)/$$level/doc_picture.log 2>&1 || exit 1; \
	done

# the placed design against the floorplan and scan targets
$(foreach level,$(LAYOUT_LEVELS),$(eval check-floorplan-$(level): $(LAYOUT_DIR)/$(level)/place.odb ; \
  python3 scripts/check_floorplan.py $(level) $(LAYOUT_DIR)/$(level)/place.def --outline $(LAYOUT_OUTLINE) \
  $(if $(filter hsb_top,$(level)),$(foreach lef,$(PARTITION_LEFS),--lef $(lef)))))

$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(LAYOUT_DIR)/$(level)/floorplan.png))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(LAYOUT_DIR)/$(level)/place.png))
$(foreach level,$(LAYOUT_LEVELS),$(eval cts-$(level): $(LAYOUT_DIR)/$(level)/cts.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval global-route-$(level): $(LAYOUT_DIR)/$(level)/global_route.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval route-$(level): $(LAYOUT_DIR)/$(level)/route.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval eco-$(level): $(LAYOUT_DIR)/$(level)/eco.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval gds-$(level): $(LAYOUT_DIR)/$(level)/final.gds))

# partitions first: the top's stages need their views and gds
layout: $(addprefix gds-,$(LAYOUT_PARTITIONS)) gds-hsb_top
