# CLUSTER
CLUSTER := svot_cluster
CLUSTER_FLOW := flow/cluster
export CLUSTER_BUILD := $(BUILD)/cluster
export CLUSTER_SDC := constraints/$(CLUSTER)/func.sdc
export CLUSTER_SHIFT_SDC := constraints/$(CLUSTER)/shift.sdc
export CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/$(CLUSTER).v
export CLUSTER_THREADS := 4
# Routed layouts are extracted by OpenROAD, as sign-off extracts them.
export CLUSTER_EXTRACTOR := openroad
# A speed grade's own settings file, read by the stages after settings.tcl.
export CLUSTER_GRADE ?=
# Files that the grade's settings read.
CLUSTER_GRADE_INPUTS ?=
CLUSTER_SETTINGS := $(CLUSTER_FLOW)/settings.tcl $(CLUSTER_GRADE) $(CLUSTER_GRADE_INPUTS)

# The top is built with the partition as a black box, so the partition's RTL is read
# only for its ports. Packages come first.
CLUSTER_RTL_ALL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
CLUSTER_RTL ?= $(or $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(CLUSTER).json'))['files']))" 2>/dev/null)),$(CLUSTER_RTL_ALL))

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes. Every input has
# a checksum file under hash/, which is rewritten only when the checksum differs, and the
# stages depend on those files.
CLUSTER_HASH := $(CLUSTER_BUILD)/hash
cluster_hashed = $(patsubst %,$(CLUSTER_HASH)/%.sha1,$(1))

$(CLUSTER_HASH)/%.sha1: % cluster-force
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

# Files of the partition's flow get stamps that do not name them as prerequisites, so
# that make never runs that flow from here.
cluster_outside = $(patsubst %,$(CLUSTER_HASH)/outside/%.sha1,$(1))

$(CLUSTER_HASH)/outside/%.sha1: cluster-force
	@test -e $* || { echo "cluster: $* is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ || sha1sum $* > $@

.PRECIOUS: $(CLUSTER_HASH)/%.sha1
.PHONY: cluster-force
cluster-force:

# PARTITION VIEWS
# The partition's routed views are used as soon as its LEF and all three Liberty corners
# are there. Until then the top reads an abstract and timing models made here from the
# partition's latest database, or from a stand-in built on its netlist. Those files belong
# to the partition's flow, which this file never runs.
CLUSTER_PART_BUILD ?= $(BUILD)/partition
CLUSTER_VIEWS ?= $(CLUSTER_PART_BUILD)/views
CLUSTER_VIEW_LEF := $(firstword $(wildcard $(CLUSTER_VIEWS)/*.lef))
CLUSTER_VIEW_SLOW := $(firstword $(wildcard $(CLUSTER_VIEWS)/*_SS*.lib $(CLUSTER_VIEWS)/*slow*.lib))
CLUSTER_VIEW_TYPICAL := $(firstword $(wildcard $(CLUSTER_VIEWS)/*_TT*.lib $(CLUSTER_VIEWS)/*typ*.lib))
CLUSTER_VIEW_FAST := $(firstword $(wildcard $(CLUSTER_VIEWS)/*_FF*.lib $(CLUSTER_VIEWS)/*fast*.lib))
CLUSTER_PART_GDS ?= $(CLUSTER_PART_BUILD)/final.gds

CLUSTER_PART_ODB := $(firstword $(wildcard $(addprefix $(CLUSTER_PART_BUILD)/,groute.odb cts.odb placed.odb scan.odb pdn.odb)))
CLUSTER_PART_NETLIST ?= $(CLUSTER_PART_BUILD)/synth/svot_partition.v
CLUSTER_PART_SDC ?= constraints/svot_partition/func.sdc
CLUSTER_PART_SOURCE := $(or $(CLUSTER_PART_ODB),$(CLUSTER_PART_NETLIST))
CLUSTER_ABSTRACT := $(CLUSTER_BUILD)/svot_partition.lef $(CLUSTER_BUILD)/svot_partition_slow.lib \
  $(CLUSTER_BUILD)/svot_partition_fast.lib

ifneq ($(and $(CLUSTER_VIEW_LEF),$(CLUSTER_VIEW_SLOW),$(CLUSTER_VIEW_TYPICAL),$(CLUSTER_VIEW_FAST)),)
CLUSTER_PART_VIEWS := $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_SLOW) $(CLUSTER_VIEW_FAST)
CLUSTER_VIEW_STAMPS := $(call cluster_outside,$(CLUSTER_PART_VIEWS))
CLUSTER_VIEW_ENV := PARTITION_LEF=$(CLUSTER_VIEW_LEF) PARTITION_LIB_SLOW=$(CLUSTER_VIEW_SLOW) \
  PARTITION_LIB_FAST=$(CLUSTER_VIEW_FAST)
else
CLUSTER_PART_VIEWS := $(CLUSTER_ABSTRACT)
CLUSTER_VIEW_STAMPS := $(call cluster_hashed,$(CLUSTER_PART_VIEWS))
CLUSTER_VIEW_ENV :=
endif

CLUSTER_LEFS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL))

.PHONY: cluster-synth cluster-abstract cluster-views cluster-floorplan cluster-scan cluster-place cluster-picture \
  cluster-cts cluster-clock-route cluster-route cluster-gds cluster-spine cluster-slack cluster-correlation cluster-ci cluster-check-floorplan \
  cluster-check-cases cluster-bumps cluster-early cluster-own-views

cluster-synth: $(CLUSTER_NETLIST)
cluster-abstract: $(CLUSTER_ABSTRACT)
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb
cluster-scan: $(CLUSTER_BUILD)/scan.odb
cluster-place: $(CLUSTER_BUILD)/place.def cluster-picture
cluster-cts: $(CLUSTER_BUILD)/cts.odb
cluster-clock-route: $(CLUSTER_BUILD)/clock_route.odb
cluster-route: $(CLUSTER_BUILD)/final.def
cluster-gds: $(CLUSTER_BUILD)/final.gds $(CLUSTER_BUILD)/final.png
cluster-spine: $(CLUSTER_BUILD)/spine/spine_tracks.txt

cluster-views:
	@echo "partition LEF:     $(word 1,$(CLUSTER_PART_VIEWS))"
	@echo "partition Liberty: $(wordlist 2,3,$(CLUSTER_PART_VIEWS))"
	@echo "partition GDS:     $(or $(wildcard $(CLUSTER_PART_GDS)),none yet)"

# SYNTHESIS
$(CLUSTER_NETLIST): SYNTH_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_NETLIST): $(call cluster_hashed,$(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(@D)
	$(call synthesize,$(CLUSTER),$(CLUSTER_SDC),$@,$(@D)/$(CLUSTER).stat,svot_partition,$(CLUSTER_RTL),$(@D)/synth.log)

# PARTITION ABSTRACT
# One session for each corner.
$(CLUSTER_ABSTRACT) &: $(call cluster_outside,$(CLUSTER_PART_SOURCE)) $(call cluster_hashed,$(CLUSTER_PART_SDC) \
  $(CLUSTER_SETTINGS) $(CLUSTER_FLOW)/partition_abstract.tcl)
	@test -e "$(CLUSTER_PART_SOURCE)" || { echo "cluster: no partition database or netlist"; exit 1; }
	mkdir -p $(CLUSTER_BUILD)
	for corner in slow fast; do \
	  ABSTRACT_CORNER=$$corner PARTITION_ODB=$(CLUSTER_PART_ODB) PARTITION_NETLIST=$(CLUSTER_PART_NETLIST) \
	    PARTITION_SDC=$(CLUSTER_PART_SDC) \
	    $(call layout,$(CLUSTER_FLOW)/partition_abstract.tcl,$(CLUSTER_BUILD)/abstract_$$corner.log) || exit 1; \
	done

# FLOORPLAN, PINS AND GRID
$(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_BUILD)/floorplan.def &: $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,\
  $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(CLUSTER_SETTINGS) $(CLUSTER_FLOW)/floorplan.tcl $(CLUSTER_FLOW)/pdn.tcl)
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/floorplan.tcl,$(CLUSTER_BUILD)/floorplan.log)

# SCAN
# The top's flops become scan flops and are stitched into chains 8 and 9 after a first
# global placement.
$(CLUSTER_BUILD)/scan.odb $(CLUSTER_BUILD)/scan_chains.txt &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_FLOW)/scan.tcl $(CLUSTER_SETTINGS))
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/scan.tcl,$(CLUSTER_BUILD)/scan.log)

# PLACEMENT
$(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/place.def $(CLUSTER_BUILD)/place_report.txt &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(CLUSTER_BUILD)/scan.odb $(CLUSTER_FLOW)/place.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/place.tcl,$(CLUSTER_BUILD)/place.log)

cluster-picture: $(CLUSTER_BUILD)/place.def
	IMAGE_DEF=$< IMAGE_PREFIX=$(CLUSTER_BUILD)/place QT_QPA_PLATFORM=offscreen \
	  $(CLUSTER_VIEW_ENV) openroad -exit $(CLUSTER_FLOW)/image.tcl > $(CLUSTER_BUILD)/picture.log 2>&1
	@ls $(CLUSTER_BUILD)/place_cells.png $(CLUSTER_BUILD)/place_power.png

# CLOCK TREE
# The clock figures are read again in one session for each corner.
CLUSTER_REPORTS := $(CLUSTER_FLOW)/reports.tcl $(CLUSTER_FLOW)/clock_report.tcl
cluster_clock_report = for corner in slow fast; do \
  CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner CLOCK_SPEF=$(2) $(CLUSTER_VIEW_ENV) \
  $(call layout,$(CLUSTER_FLOW)/clock_report.tcl,$(CLUSTER_BUILD)/clock_report_$(1)_$$corner.log) || exit 1; done

# The chains are stitched again on the built tree, and their list is written anew; chains
# 0 to 7 count the partition's chain lengths.
CLUSTER_PART_CHAINS ?= $(CLUSTER_PART_BUILD)/scan_chains.txt
$(CLUSTER_BUILD)/cts.odb $(CLUSTER_BUILD)/cts_report.txt $(CLUSTER_BUILD)/scan_chains_cts.txt \
  $(CLUSTER_BUILD)/cts_scan_report.txt &: $(CLUSTER_VIEW_STAMPS) $(call cluster_outside,$(CLUSTER_PART_CHAINS)) \
  $(call cluster_hashed,$(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/scan_chains.txt $(CLUSTER_FLOW)/cts.tcl \
  $(CLUSTER_FLOW)/scan_order.tcl $(CLUSTER_REPORTS) $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	PARTITION_CHAINS=$(CLUSTER_PART_CHAINS) $(CLUSTER_VIEW_ENV) \
	  $(call layout,$(CLUSTER_FLOW)/cts.tcl,$(CLUSTER_BUILD)/cts.log)
	$(call cluster_clock_report,cts,)

# CLOCK ROUTE
# The designed trunk and H-tree are routed alone, ahead of every other net. Their DEF is
# the record of their wire that the clock tree check compares the final layout with.
$(CLUSTER_BUILD)/clock_route.odb $(CLUSTER_BUILD)/clock_route.def &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(CLUSTER_BUILD)/cts.odb $(CLUSTER_FLOW)/clock_route.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/clock_route.tcl,$(CLUSTER_BUILD)/clock_route.log)

# ROUTING
# The stage writes route.odb and route.def before extraction, and the global route's
# congestion of the spine.
$(CLUSTER_BUILD)/route.odb $(CLUSTER_BUILD)/route.def $(CLUSTER_BUILD)/route.spef \
  $(CLUSTER_BUILD)/route_report.txt $(CLUSTER_BUILD)/spine/gcells.txt $(CLUSTER_BUILD)/spine/cuts.txt &: \
  $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(CLUSTER_BUILD)/clock_route.odb $(CLUSTER_FLOW)/route.tcl \
  $(CLUSTER_FLOW)/extract.tcl $(CLUSTER_REPORTS) $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/route.tcl,$(CLUSTER_BUILD)/route.log)

# ECO
# Setup and hold repaired once more on the extracted routes in functional mode, and then
# hold in shift mode.
CLUSTER_ECO_INPUTS := $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/extract.tcl $(CLUSTER_REPORTS) $(CLUSTER_SETTINGS)
$(CLUSTER_BUILD)/eco_func.odb $(CLUSTER_BUILD)/eco_func.spef $(CLUSTER_BUILD)/eco_func_report.txt &: \
  $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(CLUSTER_BUILD)/route.odb $(CLUSTER_BUILD)/route.spef \
  $(CLUSTER_ECO_INPUTS) $(CLUSTER_SDC))
	ECO_MODE=func $(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/eco.tcl,$(CLUSTER_BUILD)/eco_func.log)

$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef \
  $(CLUSTER_BUILD)/final_report.txt &: $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(CLUSTER_BUILD)/eco_func.odb \
  $(CLUSTER_BUILD)/eco_func.spef $(CLUSTER_ECO_INPUTS) $(CLUSTER_SHIFT_SDC))
	ECO_MODE=shift $(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/eco.tcl,$(CLUSTER_BUILD)/eco_shift.log)
	$(call cluster_clock_report,final,$(CLUSTER_BUILD)/final.spef)

# GDS
# The routed DEF is streamed with the platform's layer map, and every cell, the partition
# included, stays an instance of its own GDS.
CLUSTER_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(CLUSTER_BUILD)/final.gds: $(call cluster_outside,$(CLUSTER_PART_GDS)) $(word 1,$(CLUSTER_VIEW_STAMPS)) \
  $(call cluster_hashed,$(CLUSTER_BUILD)/final.def $(CLUSTER_FLOW)/merge_gds.py)
	klayout -zz -rd def_file=$(CLUSTER_BUILD)/final.def -rd technology=$(CLUSTER_LAYER_MAP) \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_LEFS) $(word 1,$(CLUSTER_PART_VIEWS))" \
	  -rd gds="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,L R SL)) $(CLUSTER_PART_GDS)" \
	  -rd output=$@ -r $(CLUSTER_FLOW)/merge_gds.py > $(CLUSTER_BUILD)/gds.log 2>&1

$(CLUSTER_BUILD)/final.png: $(call cluster_hashed,$(CLUSTER_BUILD)/final.def $(CLUSTER_FLOW)/image.tcl)
	IMAGE_DEF=$(CLUSTER_BUILD)/final.def IMAGE_PREFIX=$(CLUSTER_BUILD)/final IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(CLUSTER_VIEW_ENV) openroad -exit $(CLUSTER_FLOW)/image.tcl \
	  > $(CLUSTER_BUILD)/final_picture.log 2>&1

# SPINE CONGESTION
$(CLUSTER_BUILD)/spine/spine_tracks.txt $(CLUSTER_BUILD)/spine/congestion.png &: \
  $(call cluster_hashed,$(CLUSTER_BUILD)/spine/gcells.txt $(CLUSTER_BUILD)/spine/cuts.txt \
  $(CLUSTER_FLOW)/spine_congestion.py)
	python3 $(CLUSTER_FLOW)/spine_congestion.py $(CLUSTER_BUILD)/spine/gcells.txt $(CLUSTER_BUILD)/spine/cuts.txt \
	  --picture $(CLUSTER_BUILD)/spine/congestion.png > $(CLUSTER_BUILD)/spine/spine_tracks.txt

# SIGN-OFF BETWEEN LAYOUTS
# Slack and electrical rules only, on a scratch copy of the configuration whose paths
# follow BUILD and which names the partition's views in use. The bumps come with the
# configuration, which includes their table.
CLUSTER_SCRATCH := $(CLUSTER_BUILD)/signoff_scratch.toml
CLUSTER_SLACK_CHECKS ?= slack,electrical
CLUSTER_SLACK_OUT ?= $(CLUSTER_BUILD)/signoff_slack
$(CLUSTER_SCRATCH): signoff/$(CLUSTER).toml $(CLUSTER_BUILD)/final.def
	sed 's|"build/|"$(BUILD)/|g' signoff/$(CLUSTER).toml > $@
	{ echo; echo "[[macro]]"; echo 'name = "svot_partition"'; \
	  echo 'lef = "$(CLUSTER_VIEW_LEF)"'; echo 'gds = "$(CLUSTER_PART_GDS)"'; \
	  echo 'lib = { slow = "$(CLUSTER_VIEW_SLOW)", typical = "$(CLUSTER_VIEW_TYPICAL)", fast = "$(CLUSTER_VIEW_FAST)" }'; } >> $@
	signoff validate $@

cluster-slack: $(CLUSTER_SCRATCH) $(CLUSTER_BUILD)/final.gds
	signoff run $(CLUSTER_SCRATCH) -j $(CLUSTER_THREADS) --only $(CLUSTER_SLACK_CHECKS) --out $(CLUSTER_SLACK_OUT) \
	  > $(CLUSTER_SLACK_OUT).log 2>&1; status=$$?; tail -3 $(CLUSTER_SLACK_OUT).log; exit $$status

# TIMING CORRELATION
# The router's timing of the routed top beside that of a sign-off run, by default the last
# make cluster-slack, in both modes: endpoint slacks from sign-off's timing tables and
# reports, and the clock nets' parasitics from its SPEF. The table is reStructuredText,
# for the run records.
CLUSTER_CORRELATION_RUN ?= $(CLUSTER_SLACK_OUT)
CLUSTER_CORRELATION := $(CLUSTER_BUILD)/correlation
cluster-correlation: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef
	@test -e $(CLUSTER_CORRELATION_RUN)/timing/func/SS/sta.tsv || \
	  { echo "cluster-correlation: no timing of a sign-off run in $(CLUSTER_CORRELATION_RUN)"; exit 1; }
	mkdir -p $(CLUSTER_CORRELATION)
	for mode in func shift; do \
	  CORRELATION_MODE=$$mode CORRELATION_SDC=constraints/$(CLUSTER)/$$mode.sdc CORRELATION_DB=$(CLUSTER_BUILD)/final.odb \
	    CORRELATION_SPEF=$(CLUSTER_BUILD)/final.spef CORRELATION_OUT=$(CLUSTER_CORRELATION)/router_$$mode.tsv \
	    $(CLUSTER_VIEW_ENV) $(call layout,scripts/timing_correlation.tcl,$(CLUSTER_CORRELATION)/router_$$mode.log) || exit 1; \
	done
	python3 scripts/timing_correlation.py --router $(CLUSTER_CORRELATION)/router_func.tsv \
	  $(CLUSTER_CORRELATION)/router_shift.tsv --router-spef $(CLUSTER_BUILD)/final.spef \
	  --signoff $(CLUSTER_CORRELATION_RUN) --layout "$(CLUSTER_BUILD)/final.odb" \
	  --run "$(CLUSTER_CORRELATION_RUN)" --out $(CLUSTER_CORRELATION)/correlation.rst
	@echo "cluster-correlation: $(CLUSTER_CORRELATION)/correlation.rst"

# CHECKS
cluster-check-floorplan: $(CLUSTER_BUILD)/place.def
	python3 scripts/check_floorplan_cluster.py --def $< --settings $(CLUSTER_FLOW)/settings.tcl \
	  --lef $(word 1,$(CLUSTER_PART_VIEWS)) $(addprefix --lef ,$(CLUSTER_LEFS))

# The checker must fail on the bad floorplan kept among the test cases.
cluster-check-cases:
	@if python3 scripts/check_floorplan_cluster.py --def tests/cases/cluster_floorplan_bad/cluster.def \
	  --lef tests/cases/cluster_floorplan_bad/partition.lef \
	  --settings tests/cases/cluster_floorplan_bad/settings.tcl; then \
	  echo "cluster-check-cases: the bad floorplan passed"; exit 1; fi

cluster-ci: $(CLUSTER_BUILD)/place.def cluster-check-floorplan cluster-check-cases
	$(CLUSTER_VIEW_ENV) $(call layout,$(CLUSTER_FLOW)/ci_checks.tcl,$(CLUSTER_BUILD)/ci_checks.log)
	@cat $(CLUSTER_BUILD)/place_report.txt

cluster-bumps: $(CLUSTER_BUILD)/place.def
	python3 scripts/cluster_bumps.py $< --table > $(CLUSTER_BUILD)/bumps.toml
	@grep -c '^# bump_' $(CLUSTER_BUILD)/bumps.toml

cluster-early: $(CLUSTER_BUILD)/place.def
	signoff run signoff/$(CLUSTER).toml --early $<

# HAND-OFF VIEWS
# The cluster's own abstract, netlist and one Liberty model a corner, each corner in a
# session of its own, from the routed top with the partitions' routed views.
CLUSTER_OWN_VIEWS := $(CLUSTER_BUILD)/views
CLUSTER_OWN_VIEW_FILES := $(addprefix $(CLUSTER_OWN_VIEWS)/$(CLUSTER),.lef .v) \
  $(foreach corner,slow typical fast,$(CLUSTER_OWN_VIEWS)/$(CLUSTER)_$(corner).lib)
$(CLUSTER_OWN_VIEW_FILES) &: $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(CLUSTER_BUILD)/final.odb \
  $(CLUSTER_BUILD)/final.spef $(CLUSTER_FLOW)/views.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	mkdir -p $(CLUSTER_OWN_VIEWS)
	grep -v set_driving_cell $(CLUSTER_SDC) > $(CLUSTER_OWN_VIEWS)/$(CLUSTER)_model.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(CLUSTER_OWN_VIEWS)/$(CLUSTER)_model.sdc CLUSTER_VIEW_DIR=$(CLUSTER_OWN_VIEWS) \
	    PARTITION_LIB_TYPICAL=$(CLUSTER_VIEW_TYPICAL) $(CLUSTER_VIEW_ENV) \
	    $(call layout,$(CLUSTER_FLOW)/views.tcl,$(CLUSTER_OWN_VIEWS)/views_$$corner.log) || exit 1; \
	done

cluster-own-views: $(CLUSTER_OWN_VIEW_FILES)
