# PARTITION
PART := svot_partition
PART_BUILD := $(BUILD)/partition
PART_FLOW := flow/partition
PART_SDC := constraints/$(PART)/func.sdc
PART_NETLIST := $(PART_BUILD)/synth/$(PART).v
export PARTITION_BUILD := $(PART_BUILD)
export PARTITION_NETLIST := $(PART_NETLIST)

# The RTL files of the partition are those of its design description; simulation
# models of the macros are left to the views.
PART_RTL ?= $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PART).json'))['files']))" 2>/dev/null))
PART_SETTINGS := $(PART_FLOW)/settings.tcl

.PHONY: partition-synth partition-floorplan partition-place partition-ci partition-equiv

partition-synth: $(PART_NETLIST)
partition-floorplan: $(PART_BUILD)/pdn.odb
partition-place: $(PART_BUILD)/placed.def

# SYNTHESIS
$(PART_NETLIST): $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT)
	@test -n "$(PART_RTL)" || { echo "partition: no RTL files in designs/$(PART).json"; exit 1; }
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$(PART),$(PART_SDC),$@,$(@D)/$(PART).stat,,$(PART_RTL),$(@D)/synth.log,$(@D)/stages)

# LAYOUT STAGES
# Each stage starts from the database of the one before, so only a changed stage and
# those after it run again.
$(PART_BUILD)/floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(PART_SETTINGS) $(PART_FLOW)/floorplan.tcl
	$(call layout,$(PART_FLOW)/floorplan.tcl,$(PART_BUILD)/floorplan.log)

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/floorplan.odb $(PART_FLOW)/pdn.tcl
	$(call layout,$(PART_FLOW)/pdn.tcl,$(PART_BUILD)/pdn.log)

$(PART_BUILD)/scan.odb: $(PART_BUILD)/pdn.odb $(PART_FLOW)/scan.tcl
	$(call layout,$(PART_FLOW)/scan.tcl,$(PART_BUILD)/scan.log)

$(PART_BUILD)/placed.odb $(PART_BUILD)/placed.def &: $(PART_BUILD)/scan.odb $(PART_FLOW)/place.tcl $(PART_FLOW)/picture.tcl
	$(call layout,$(PART_FLOW)/place.tcl,$(PART_BUILD)/place.log)

# CI
# The flow through placement, the floorplan and scan targets, and the early sign-off
# of the placed partition. The check must also still reject the small bad layout.
PART_BAD_DEF := tests/cases/partition_floorplan_bad.def

partition-ci: $(PART_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(PART_BUILD)/placed.def --settings $(PART_SETTINGS)
	! python3 scripts/check_floorplan.py --def $(PART_BAD_DEF) --settings $(PART_SETTINGS) > $(PART_BUILD)/check_bad.log
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/placed.def

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL, with the scan enable low.
# The scan outputs are tied low in the RTL and are left out on both sides.
partition-equiv: $(PART_BUILD)/placed.odb
	$(call equivalence,$(PART),$(PART_BUILD)/placed.odb,$(PART_RTL),$(PART_BUILD)/synth/stages,$(PART_BUILD)/equiv,clk,scan_en,scan_out)
