# CLUSTER
CLUSTER := svot_cluster
CLUSTER_FLOW := flow/cluster
export CLUSTER_BUILD := $(BUILD)/cluster
export CLUSTER_SDC := constraints/$(CLUSTER)/func.sdc
export CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/$(CLUSTER).v
export CLUSTER_THREADS := 4
CLUSTER_SETTINGS := $(CLUSTER_FLOW)/settings.tcl

# The top is built with the partition as a black box, so the partition's RTL is read
# only for its ports. Packages come first.
CLUSTER_RTL_ALL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
CLUSTER_RTL ?= $(or $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(CLUSTER).json'))['files']))" 2>/dev/null)),$(CLUSTER_RTL_ALL))

# The partition's abstract comes from its latest database that has a grid, and from a
# stand-in built on its netlist until there is one. Those files belong to the partition's
# flow, which this file never runs: a stamp of the source's name and time stands in for
# them as a prerequisite.
CLUSTER_PART_BUILD ?= $(BUILD)/partition
CLUSTER_PART_ODB := $(firstword $(wildcard $(addprefix $(CLUSTER_PART_BUILD)/,placed.odb scan.odb pdn.odb)))
CLUSTER_PART_NETLIST ?= $(CLUSTER_PART_BUILD)/synth/svot_partition.v
CLUSTER_PART_SDC := constraints/svot_partition/func.sdc
CLUSTER_PART_SOURCE := $(or $(CLUSTER_PART_ODB),$(CLUSTER_PART_NETLIST))
CLUSTER_PART_STAMP := $(CLUSTER_BUILD)/partition_source.txt
CLUSTER_ABSTRACT := $(CLUSTER_BUILD)/svot_partition.lef $(CLUSTER_BUILD)/svot_partition_slow.lib

CLUSTER_LEFS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL))

.PHONY: cluster-partition-source cluster-synth cluster-abstract cluster-floorplan cluster-place \
  cluster-picture cluster-ci cluster-check-floorplan cluster-check-cases cluster-bumps cluster-early

cluster-synth: $(CLUSTER_NETLIST)
cluster-abstract: $(CLUSTER_ABSTRACT)
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb
cluster-place: $(CLUSTER_BUILD)/place.def cluster-picture

# SYNTHESIS
$(CLUSTER_NETLIST): SYNTH_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_NETLIST): $(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call synthesize,$(CLUSTER),$(CLUSTER_SDC),$@,$(@D)/$(CLUSTER).stat,svot_partition,$(CLUSTER_RTL),$(@D)/synth.log)

# PARTITION ABSTRACT
cluster-partition-source:

$(CLUSTER_PART_STAMP): cluster-partition-source
	@mkdir -p $(@D)
	@test -e "$(CLUSTER_PART_SOURCE)" || { echo "cluster: no partition database or netlist, run make partition-synth"; exit 1; }
	@echo "$(CLUSTER_PART_SOURCE) $$(stat -c %Y $(CLUSTER_PART_SOURCE))" | cmp -s - $@ || \
	  echo "$(CLUSTER_PART_SOURCE) $$(stat -c %Y $(CLUSTER_PART_SOURCE))" > $@

$(CLUSTER_ABSTRACT) &: $(CLUSTER_PART_STAMP) $(CLUSTER_PART_SDC) $(CLUSTER_SETTINGS) \
  $(CLUSTER_FLOW)/partition_abstract.tcl
	mkdir -p $(CLUSTER_BUILD)
	PARTITION_ODB=$(CLUSTER_PART_ODB) PARTITION_NETLIST=$(CLUSTER_PART_NETLIST) PARTITION_SDC=$(CLUSTER_PART_SDC) \
	  $(call layout,$(CLUSTER_FLOW)/partition_abstract.tcl,$(CLUSTER_BUILD)/abstract.log)

# FLOORPLAN, PINS AND GRID
$(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_BUILD)/floorplan.def &: $(CLUSTER_NETLIST) $(CLUSTER_SDC) \
  $(CLUSTER_ABSTRACT) $(CLUSTER_SETTINGS) $(CLUSTER_FLOW)/floorplan.tcl $(CLUSTER_FLOW)/pdn.tcl
	$(call layout,$(CLUSTER_FLOW)/floorplan.tcl,$(CLUSTER_BUILD)/floorplan.log)

# PLACEMENT
$(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/place.def $(CLUSTER_BUILD)/place_report.txt &: \
  $(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_FLOW)/place.tcl
	$(call layout,$(CLUSTER_FLOW)/place.tcl,$(CLUSTER_BUILD)/place.log)

cluster-picture: $(CLUSTER_BUILD)/place.def
	IMAGE_DEF=$< IMAGE_PREFIX=$(CLUSTER_BUILD)/place QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(CLUSTER_FLOW)/image.tcl > $(CLUSTER_BUILD)/picture.log 2>&1
	@ls $(CLUSTER_BUILD)/place_cells.png $(CLUSTER_BUILD)/place_power.png

# CHECKS
cluster-check-floorplan: $(CLUSTER_BUILD)/place.def
	python3 scripts/check_floorplan_cluster.py --def $< --settings $(CLUSTER_SETTINGS) \
	  --lef $(CLUSTER_BUILD)/svot_partition.lef $(addprefix --lef ,$(CLUSTER_LEFS))

# The checker must fail on the bad floorplan kept among the test cases.
cluster-check-cases:
	@if python3 scripts/check_floorplan_cluster.py --def tests/cases/cluster_floorplan_bad/cluster.def \
	  --lef tests/cases/cluster_floorplan_bad/partition.lef \
	  --settings tests/cases/cluster_floorplan_bad/settings.tcl; then \
	  echo "cluster-check-cases: the bad floorplan passed"; exit 1; fi

cluster-ci: $(CLUSTER_BUILD)/place.def cluster-check-floorplan cluster-check-cases
	$(call layout,$(CLUSTER_FLOW)/ci_checks.tcl,$(CLUSTER_BUILD)/ci_checks.log)
	@cat $(CLUSTER_BUILD)/place_report.txt

cluster-bumps: $(CLUSTER_BUILD)/place.def
	python3 scripts/cluster_bumps.py $< --table > $(CLUSTER_BUILD)/bumps.toml
	@grep -c '^# bump_' $(CLUSTER_BUILD)/bumps.toml

cluster-early: $(CLUSTER_BUILD)/place.def
	signoff run signoff/$(CLUSTER).toml --early $<
