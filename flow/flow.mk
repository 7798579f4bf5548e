# PARTITION
PART := svot_partition
PART_BUILD := $(BUILD)/partition
PART_FLOW := flow/partition
PART_SDC := constraints/$(PART)/func.sdc
PART_SHIFT_SDC := constraints/$(PART)/shift.sdc
export PARTITION_SDC := $(PART_SDC)
PART_NETLIST := $(PART_BUILD)/synth/$(PART).v
export PARTITION_BUILD := $(PART_BUILD)
export PARTITION_NETLIST := $(PART_NETLIST)

# The RTL files of the partition are those of its design description; simulation
# models of the macros are left to the views.
PART_RTL ?= $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PART).json'))['files']))" 2>/dev/null))
# A speed grade's own settings file, read by the stages after settings.tcl.
PART_GRADE ?=
export PARTITION_GRADE := $(PART_GRADE)
PART_SETTINGS := $(PART_FLOW)/settings.tcl $(PART_GRADE)

PART_STAMPS := $(PART_BUILD)/stamps
PART_LAYOUT_INPUTS := $(PART_SETTINGS) $(LAYOUT_HOOKS)
PART_VIEWS := $(PART_BUILD)/views
PART_CORNERS := slow typical fast
PART_VIEW_FILES := $(addprefix $(PART_VIEWS)/$(PART),.lef .v .spef .sdc _shift.sdc) \
  $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-eco \
  partition-gds partition-views partition-final partition-ci partition-equiv content-check

partition-synth: $(PART_NETLIST)
partition-floorplan: $(PART_BUILD)/pdn.odb
partition-place: $(PART_BUILD)/placed.def
partition-cts: $(PART_BUILD)/cts.odb
partition-route: $(PART_BUILD)/route.def
partition-eco: $(PART_BUILD)/final.def
partition-gds: $(PART_BUILD)/final.gds $(PART_BUILD)/final.png
partition-views: $(PART_VIEW_FILES)
partition-final: partition-gds partition-views

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates: a fresh
# checkout dates every file anew, while the build folder is kept. Each stage has a stamp
# of the sha256 of its inputs (scripts, settings, the database before it), which is
# written only when it differs, and the stage depends on the stamp alone.
content-check:

# $(call content_stamp,NAME,FILES[,TEXT])
define content_stamp
$(PART_STAMPS)/$(1).sha256: $(2) content-check
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT),$(SYNTH_OPTIONS)))
$(eval $(call content_stamp,floorplan,$(PART_NETLIST) $(PART_SDC) $(PART_LAYOUT_INPUTS) $(PART_FLOW)/floorplan.tcl))
$(eval $(call content_stamp,pdn,$(PART_BUILD)/floorplan.odb $(PART_LAYOUT_INPUTS) $(PART_FLOW)/pdn.tcl))
$(eval $(call content_stamp,scan,$(PART_BUILD)/pdn.odb $(PART_LAYOUT_INPUTS) $(PART_FLOW)/scan.tcl))
$(eval $(call content_stamp,place,$(PART_BUILD)/scan.odb $(PART_LAYOUT_INPUTS) $(PART_FLOW)/place.tcl \
  $(PART_FLOW)/picture.tcl))
$(eval $(call content_stamp,cts,$(PART_BUILD)/placed.odb $(PART_SDC) $(PART_LAYOUT_INPUTS) $(PART_FLOW)/cts.tcl))
$(eval $(call content_stamp,route,$(PART_BUILD)/cts.odb $(PART_SDC) $(PART_LAYOUT_INPUTS) $(PART_FLOW)/route.tcl))
$(eval $(call content_stamp,eco,$(PART_BUILD)/route.odb $(PART_BUILD)/route.spef $(PART_SDC) $(PART_LAYOUT_INPUTS) \
  $(PART_FLOW)/eco.tcl))
$(eval $(call content_stamp,gds,$(PART_BUILD)/final.def $(PART_FLOW)/gds.py))
$(eval $(call content_stamp,picture,$(PART_BUILD)/final.def $(PART_SETTINGS) $(PART_FLOW)/final_picture.tcl))
$(eval $(call content_stamp,views,$(PART_BUILD)/final.odb $(PART_BUILD)/final.spef $(PART_SDC) \
  $(PART_SHIFT_SDC) $(PART_LAYOUT_INPUTS) $(PART_FLOW)/views.tcl))

# SYNTHESIS
$(PART_NETLIST): $(PART_STAMPS)/synth.sha256
	@test -n "$(PART_RTL)" || { echo "partition: no RTL files in designs/$(PART).json"; exit 1; }
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$(PART),$(PART_SDC),$@,$(@D)/$(PART).stat,,$(PART_RTL),$(@D)/synth.log,$(@D)/stages)

# LAYOUT STAGES
# Each stage starts from the database of the one before, so only a changed stage and
# those after it run again.
$(PART_BUILD)/floorplan.odb: $(PART_STAMPS)/floorplan.sha256
	$(call layout,$(PART_FLOW)/floorplan.tcl,$(PART_BUILD)/floorplan.log)

$(PART_BUILD)/pdn.odb: $(PART_STAMPS)/pdn.sha256
	$(call layout,$(PART_FLOW)/pdn.tcl,$(PART_BUILD)/pdn.log)

$(PART_BUILD)/scan.odb: $(PART_STAMPS)/scan.sha256
	$(call layout,$(PART_FLOW)/scan.tcl,$(PART_BUILD)/scan.log)

$(PART_BUILD)/placed.odb $(PART_BUILD)/placed.def &: $(PART_STAMPS)/place.sha256
	$(call layout,$(PART_FLOW)/place.tcl,$(PART_BUILD)/place.log)

$(PART_BUILD)/cts.odb: $(PART_STAMPS)/cts.sha256
	$(call layout,$(PART_FLOW)/cts.tcl,$(PART_BUILD)/cts.log)

$(PART_BUILD)/route.odb $(PART_BUILD)/route.def $(PART_BUILD)/route.spef &: $(PART_STAMPS)/route.sha256
	$(call layout,$(PART_FLOW)/route.tcl,$(PART_BUILD)/route.log)

$(PART_BUILD)/final.odb $(PART_BUILD)/final.def $(PART_BUILD)/final.spef &: $(PART_STAMPS)/eco.sha256
	$(call layout,$(PART_FLOW)/eco.tcl,$(PART_BUILD)/eco.log)

# GDS AND PICTURE
# The SRAM models have no GDS and stay black boxes with their LEF pins.
PART_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL)) \
  $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64))
PART_KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,L R SL))

$(PART_BUILD)/final.gds: $(PART_STAMPS)/gds.sha256
	klayout -zz -r $(PART_FLOW)/gds.py -rd def=$(PART_BUILD)/final.def -rd gds=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PART_KIT_LEFS)" -rd cell_gds="$(PART_KIT_GDS)" \
	  -rd allow_empty='fake*' > $(PART_BUILD)/gds.log 2>&1

$(PART_BUILD)/final.png: $(PART_STAMPS)/picture.sha256
	PICTURE_DEF=$(PART_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(PART_FLOW)/final_picture.tcl > $(PART_BUILD)/final_picture.log 2>&1

# VIEWS
# The views' constraints are the modes' own without driving cells. Each corner's timing
# view is written in a session of its own.
$(PART_VIEW_FILES) &: $(PART_STAMPS)/views.sha256
	mkdir -p $(PART_VIEWS)
	grep -v set_driving_cell $(PART_SDC) > $(PART_VIEWS)/$(PART).sdc
	grep -v set_driving_cell $(PART_SHIFT_SDC) > $(PART_VIEWS)/$(PART)_shift.sdc
	cp $(PART_BUILD)/final.spef $(PART_VIEWS)/$(PART).spef
	for corner in $(PART_CORNERS); do \
	  VIEW_CORNER=$$corner $(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD)/views_$$corner.log) || exit 1; \
	done

# CI
# The flow through placement, the floorplan and scan targets, and the early sign-off
# of the placed partition. The check must also still reject the small bad layout.
PART_BAD_DEF := tests/cases/partition_floorplan_bad.def

partition-ci: $(PART_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(PART_BUILD)/placed.def --settings $(PART_FLOW)/settings.tcl
	! python3 scripts/check_floorplan.py --def $(PART_BAD_DEF) --settings $(PART_FLOW)/settings.tcl > $(PART_BUILD)/check_bad.log
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/placed.def

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL, with the scan enable low.
# The scan outputs are tied low in the RTL and are left out on both sides.
partition-equiv: $(PART_BUILD)/placed.odb
	$(call equivalence,$(PART),$(PART_BUILD)/placed.odb,$(PART_RTL),$(PART_BUILD)/synth/stages,$(PART_BUILD)/equiv,clk,scan_en,scan_out)

# SRAM POWER VIEWS
# The kit's SRAM views carry placeholder power tables. For power and IR, each macro counts
# with the specification's estimate alone, which sign-off adds from the limits, so
# sign-off reads these copies without the power groups; timing is the kit's.
MACRO_VIEWS := $(BUILD)/macro_views
MACRO_VIEW_FILES := $(addprefix $(MACRO_VIEWS)/,$(addsuffix .lib,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64))

.PHONY: macro-views
macro-views: $(MACRO_VIEW_FILES)

$(MACRO_VIEWS)/%.lib: scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@
