# 1 GHZ GRADE
# Release 1.5 lays out release 1.4's RTL anew at 1.000 ns, on the 900 MHz grade's outlines,
# pins and grids. The grade runs the same stage scripts and make rules in a build folder
# of its own, with its own constraints and a settings file for each level that the
# stages read after their own; the 900 MHz grade's files are left as they are.
GHZ := ghz
GHZ_BUILD := $(BUILD)/$(GHZ)
GHZ_SOURCES := $(GHZ_BUILD)/src
GHZ_PART_SDC := constraints/$(PART)_1ghz/func.sdc
GHZ_PART_SHIFT_SDC := constraints/$(PART)_1ghz/shift.sdc
GHZ_CLUSTER_SDC := constraints/$(CLUSTER)_1ghz/func.sdc
GHZ_CLUSTER_SHIFT_SDC := constraints/$(CLUSTER)_1ghz/shift.sdc
GHZ_PART_GRADE := $(PART_FLOW)/grade_1ghz.tcl
GHZ_CLUSTER_GRADE := $(CLUSTER_FLOW)/grade_1ghz.tcl
GHZ_PERIOD_NS := 1.0
# The top's pins where release 1.4's abstract has them (make ghz-pin-table writes the table).
GHZ_PIN_TABLE := $(CLUSTER_FLOW)/pins_release_1_4.txt
GHZ_CLUSTER_THREADS := 8
# A tie net of the first 1 GHz top ran 0.09 um past its row into the next gcell.
GHZ_SPARE_TIE_MARGIN_UM := 0.1
# Release 1.6's tops leave groups s06 and s10 no room within 12 um in the full spine
# stretches at the scan pins of columns 1 and 2 (the 1 GHz top none for s06 anywhere from
# x = 243 to 260 um), so the top's groups may spread over 20 um.
GHZ_SPARE_TOP_RADIUS_UM := 20

# Release 1.4's patches, the bench's correction of release 1.5 (eco/tb3.patch: the APB
# monitor takes the bus at rising pclk edges and counts the transfers), then release 1.6's
# repairs of the RTL (eco/rtl3.patch) and the bench's runs for them (eco/tb4.patch).
GHZ_PATCHES := $(ECO2_PATCHES) eco/tb3.patch eco/rtl3.patch eco/tb4.patch
# The grade's design descriptions, designs/LEVEL_$(GHZ_DESIGN).json.
GHZ_DESIGN := 1ghz
ghz_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
GHZ_PART_RTL = $(call ghz_design_files,$(PART)_$(GHZ_DESIGN))
GHZ_CLUSTER_RTL = $(call ghz_design_files,$(CLUSTER)_$(GHZ_DESIGN))

# Layouts of the grade, as they are built below.
GHZ_PART := $(GHZ_BUILD)/partition
GHZ_TOP := $(GHZ_BUILD)/cluster
GHZ_SPARES_PART := $(GHZ_BUILD)/spares/partition
GHZ_SPARES_TOP := $(GHZ_BUILD)/spares/cluster
GHZ_PART_VIEWS := $(GHZ_SPARES_PART)/views
GHZ_TOP_VIEWS := $(GHZ_SPARES_TOP)/views

.PHONY: ghz-sources ghz-partition ghz-cluster ghz-layouts

# SOURCES
ghz-sources: $(GHZ_SOURCES)/patched.sha1

$(GHZ_SOURCES)/patched.sha1: $(GHZ_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v)
	rm -rf $(GHZ_SOURCES)
	mkdir -p $(GHZ_SOURCES)
	cp -r rtl tb $(GHZ_SOURCES)/
	for patch in $(GHZ_PATCHES); do \
	  patch -p1 -d $(GHZ_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GHZ_SOURCES) && sha1sum rtl/* tb/*.sv > patched.sha1

# LAYOUTS
# The partition with its spares and views first; the top is made in a second call on
# those views, as for the 900 MHz grade.
GHZ_MAKE = $(MAKE) BUILD=$(GHZ_BUILD) PART_SDC=$(GHZ_PART_SDC) PART_SHIFT_SDC=$(GHZ_PART_SHIFT_SDC) \
  PART_GRADE=$(GHZ_PART_GRADE) PART_RTL="$(GHZ_PART_RTL)" CLUSTER_SDC=$(GHZ_CLUSTER_SDC) \
  CLUSTER_SHIFT_SDC=$(GHZ_CLUSTER_SHIFT_SDC) CLUSTER_GRADE=$(GHZ_CLUSTER_GRADE) CLUSTER_RTL="$(GHZ_CLUSTER_RTL)" \
  CLUSTER_THREADS=$(GHZ_CLUSTER_THREADS) CLUSTER_PART_SDC=$(GHZ_PART_SDC) CLUSTER_VIEWS=$(GHZ_PART_VIEWS) \
  CLUSTER_PART_GDS=$(GHZ_SPARES_PART)/final.gds SPARES_TOP_START=$(GHZ_TOP)/final \
  SPARE_TIE_MARGIN_UM=$(GHZ_SPARE_TIE_MARGIN_UM) SPARE_TOP_SEARCH_RADIUS_UM=$(GHZ_SPARE_TOP_RADIUS_UM) \
  CLUSTER_GRADE_INPUTS=$(GHZ_PIN_TABLE)

ghz-partition: ghz-sources
	$(GHZ_MAKE) partition-final spares-partition

ghz-cluster: ghz-sources
	$(GHZ_MAKE) cluster-gds cluster-spine spares-cluster spares-top-views

ghz-layouts:
	$(MAKE) ghz-partition
	$(MAKE) ghz-cluster

# REPEAT
# Both levels once more in a folder of their own, at the same thread counts: the routed
# databases, DEFs, netlists and GDS must come out byte for byte, the parasitics but for the
# extractor's date line.
GHZ_REPEAT := $(BUILD)/ghz_repeat
GHZ_REPEAT_FILES := partition/final.odb partition/final.def spares/partition/final.odb spares/partition/final.def \
  spares/partition/final.v spares/partition/final.gds cluster/final.odb cluster/final.def spares/cluster/final.odb \
  spares/cluster/final.def spares/cluster/final.v spares/cluster/final.gds

.PHONY: ghz-repeat
ghz-repeat: ghz-layouts
	rm -rf $(GHZ_REPEAT)
	$(MAKE) ghz-layouts GHZ_BUILD=$(GHZ_REPEAT) > $(GHZ_BUILD)/repeat.log 2>&1
	for file in $(GHZ_REPEAT_FILES); do cmp $(GHZ_BUILD)/$$file $(GHZ_REPEAT)/$$file || exit 1; done
	for file in partition/final.spef spares/cluster/final.spef; do \
	  cmp <(grep -v '^\*DATE' $(GHZ_BUILD)/$$file) <(grep -v '^\*DATE' $(GHZ_REPEAT)/$$file) || exit 1; done
	@echo "ghz repeat: PASS, $(words $(GHZ_REPEAT_FILES)) files and two parasitics files the same"

# OWN CHECKS OF THE 1 GHZ GRADE
GHZ_CHECKS := $(GHZ_BUILD)/checks
GHZ_SIGNOFF_PART := $(SIGNOFF_BUILD)/$(PART)_1ghz
GHZ_SIGNOFF_TOP := $(SIGNOFF_BUILD)/$(CLUSTER)_1ghz
GHZ_PART_LEF := $(GHZ_PART_VIEWS)/$(PART).lef
GHZ_FLAT = --top svot_cluster --netlist $(GHZ_SPARES_TOP)/final.v --netlist $(GHZ_SPARES_PART)/final.v \
  --spef "top=$(GHZ_SPARES_TOP)/final.spef" \
  $(foreach instance,$(PARTITION_INSTANCES),--spef "$(instance)=$(GHZ_SPARES_PART)/final.spef") \
  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)
ghz_logged = mkdir -p $(GHZ_CHECKS) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0

.PHONY: checks-ghz check-floorplan-ghz check-spares-cells-ghz check-scan-ghz check-clock-tree-ghz \
  check-flat-timing-ghz check-slvt-ghz check-x-reset-ghz ir-maps-ghz check-targets-ghz check-bad-inputs-ghz \
  check-pins-ghz

# The checks of a grade's layouts, and those of the RTL and bench that both grades share.
GHZ_LAYOUT_CHECKS := check-floorplan-ghz check-spares-cells-ghz check-scan-ghz check-clock-tree-ghz \
  check-flat-timing-ghz check-slvt-ghz check-x-reset-ghz ir-maps-ghz check-power-window-ghz bench-rates-ghz \
  check-pins-ghz check-targets-ghz
checks-ghz: $(GHZ_LAYOUT_CHECKS) bench-ghz bench-ghz-access-error bench-ghz-broken check-bad-monitor-ghz \
  check-bad-inputs check-bad-inputs-ghz

# FLOORPLAN
# The 900 MHz grade's rules, on the placed layouts.
check-floorplan-ghz:
	python3 scripts/check_floorplan.py --def $(GHZ_PART)/placed.def --settings $(PART_FLOW)/settings.tcl
	python3 scripts/check_floorplan_cluster.py --def $(GHZ_TOP)/place.def --settings $(CLUSTER_FLOW)/settings.tcl \
	  --lef $(GHZ_PART_LEF) $(addprefix --lef ,$(CLUSTER_LEFS))

# SPARE CELLS
check-spares-cells-ghz:
	$(call ghz_logged,$(SPARES_CHECK) --def $(GHZ_SPARES_PART)/final.def --clock clk \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64)) \
	  --csv $(GHZ_CHECKS)/$(PART)_spares.csv,$(GHZ_CHECKS)/$(PART)_spares.txt)
	$(call ghz_logged,$(SPARES_CHECK) --def $(GHZ_SPARES_TOP)/final.def --clock clk --clock pclk \
	  --lef $(GHZ_PART_LEF) --csv $(GHZ_CHECKS)/$(CLUSTER)_spares.csv,$(GHZ_CHECKS)/$(CLUSTER)_spares.txt)

# SCAN SHIFT
# The partition's list names no clock, which is clk for all eight chains.
check-scan-ghz:
	mkdir -p $(GHZ_CHECKS)
	sed 's/^chain \([0-9]*\) /chain \1 clk /' $(GHZ_PART)/scan_chains.txt > $(GHZ_CHECKS)/partition_chains.txt
	python3 scripts/scan_shift.py --netlist $(GHZ_SPARES_PART)/final.v --top svot_partition --chains 8 \
	  --chain-list $(GHZ_CHECKS)/partition_chains.txt $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' \
	  --out $(GHZ_CHECKS)/scan_partition
	python3 scripts/scan_shift.py --netlist $(GHZ_SPARES_TOP)/final.v --netlist $(GHZ_SPARES_PART)/final.v \
	  --top svot_cluster --chains 10 --clock clk --clock pclk --chain-clock 9=pclk --hold rst_n=1 \
	  --hold presetn=1 --chain-list $(GHZ_TOP)/scan_chains_cts.txt --balance-pct $(SCAN_BALANCE_PCT) \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(GHZ_CHECKS)/scan_cluster

# CLOCK TREE
# The designed clock nets' wire in the final layout against their own route step.
check-clock-tree-ghz:
	$(call ghz_logged,python3 scripts/clock_tree_report.py --top svot_partition \
	  --netlist $(GHZ_SPARES_PART)/final.v --spef "top=$(GHZ_SPARES_PART)/final.spef" --sdc $(GHZ_PART_SDC) \
	  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS) \
	  --insertion-ps $(PARTITION_INSERTION_MAX_PS) --block-skew-ps $(PARTITION_SKEW_MAX_PS) \
	  --out $(GHZ_CHECKS)/clock_partition,$(GHZ_CHECKS)/clock_partition.txt)
	$(call ghz_logged,python3 scripts/clock_tree_report.py $(GHZ_FLAT) --sdc $(GHZ_CLUSTER_SDC) \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS) \
	  --wires $(GHZ_TOP)/clock_route.def $(GHZ_SPARES_TOP)/final.def --wire-growth-pct $(CLOCK_WIRE_GROWTH_MAX_PCT) \
	  --out $(GHZ_CHECKS)/clock,$(GHZ_CHECKS)/clock.txt)

# FLAT TIMING
check-flat-timing-ghz:
	python3 scripts/flat_timing.py $(GHZ_FLAT) --mode func=$(GHZ_CLUSTER_SDC) --mode shift=$(GHZ_CLUSTER_SHIFT_SDC) \
	  --out $(GHZ_CHECKS)/flat_timing

# SLVT SHARE
# The top's layout holds the partitions as blocks, so their cells count eight times.
check-slvt-ghz:
	$(call ghz_logged,python3 scripts/slvt_share.py $(GHZ_SPARES_PART)/final.def --limit-pct $(SLVT_MAX_PCT),\
	  $(GHZ_CHECKS)/slvt_partition.txt)
	$(call ghz_logged,python3 scripts/slvt_share.py $(GHZ_SPARES_TOP)/final.def --limit-pct $(SLVT_MAX_PCT),\
	  $(GHZ_CHECKS)/slvt_top.txt)
	$(call ghz_logged,python3 scripts/slvt_share.py $(GHZ_SPARES_TOP)/final.def $(GHZ_SPARES_PART)/final.def:8 \
	  --limit-pct $(SLVT_MAX_PCT),$(GHZ_CHECKS)/slvt_cluster.txt)

# X AFTER RESET
# The grade's RTL, and the partition's netlist from synthesis at 1.0 ns.
check-x-reset-ghz: ghz-sources
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_tb.sv --top x_after_reset_tb \
	  --design designs/$(CLUSTER)_$(GHZ_DESIGN).json $(CHECK_RTL_MODELS) --simulator '$(CHECK_SIM)' \
	  --out $(GHZ_CHECKS)/x_reset
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_partition_tb.sv \
	  --top x_after_reset_partition_tb --netlist $(GHZ_PART)/synth/svot_partition.v $(CHECK_GATE_MODELS) \
	  --simulator '$(CHECK_SIM_NETLIST)' --out $(GHZ_CHECKS)/x_reset_partition

# IR MAPS
ir-maps-ghz:
	$(call ghz_logged,$(IR_MAP) -rd partition=$(GHZ_SIGNOFF_PART) -rd top=$(GHZ_SIGNOFF_TOP) \
	  -rd top_def=$(GHZ_SPARES_TOP)/final.def -rd partition_lef=$(GHZ_PART_LEF) -rd out=$(GHZ_CHECKS)/ir,\
	  $(GHZ_CHECKS)/ir.txt)

# TARGETS
# Closure margins and the 900 MHz grade's figures are derived in the plan (1 GHz grade).
GHZ_PART_SETUP_MARGIN_PS := 10
GHZ_TOP_SETUP_MARGIN_PS := 20
GHZ_POWER_BEFORE := partition=22.78,top=188.26
GHZ_TARGET_BOUNDS = --partition-setup-margin-ps $(GHZ_PART_SETUP_MARGIN_PS) \
  --top-setup-margin-ps $(GHZ_TOP_SETUP_MARGIN_PS) --partition-ir-pct 0.8 --top-ir-pct 1.6 \
  --power-before-mw $(GHZ_POWER_BEFORE) --goal bench_step_rate=0.98 --goal bench_ray_rate=0.95 \
  --goal bench_step_rate_ten_rays=0.98 --insertion-ps $(CLOCK_INSERTION_MAX_PS) \
  --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) --block-skew-ps $(PARTITION_SKEW_MAX_PS) \
  --block-pins-ps $(PARTITION_PINS_MAX_PS) --ir-combined-pct $(IR_SHARE_PCT) --slvt-pct $(SLVT_MAX_PCT) \
  --chain-max $(TARGET_CHAIN_MAX) --balanced-chains 0-8 --balance-pct $(SCAN_BALANCE_PCT) \
  --hold-cells-max $(TARGET_HOLD_CELLS_MAX) --hold-prefix hold --hold-prefix hold_port
GHZ_TARGETS = python3 scripts/grade_targets.py $(GHZ_TARGET_BOUNDS)

# Each level's abstract against the other grade's, which must be the same.
GHZ_OTHER := $(BUILD)/g900
GHZ_OTHER_PART_LEF = $(GHZ_OTHER)/spares/partition/views/$(PART).lef
GHZ_OTHER_TOP_LEF = $(GHZ_OTHER)/spares/cluster/views/$(CLUSTER).lef
check-targets-ghz: check-clock-tree-ghz check-flat-timing-ghz ir-maps-ghz check-slvt-ghz check-scan-ghz \
  check-spares-cells-ghz
	$(call ghz_logged,$(GHZ_TARGETS) --partition-signoff $(GHZ_SIGNOFF_PART) --top-signoff $(GHZ_SIGNOFF_TOP) \
	  --flat-timing $(GHZ_CHECKS)/flat_timing --clock-partition $(GHZ_CHECKS)/clock_partition.txt \
	  --clock-cluster $(GHZ_CHECKS)/clock.txt --ir-combined $(GHZ_CHECKS)/ir.txt \
	  --slvt partition=$(GHZ_CHECKS)/slvt_partition.txt --slvt top=$(GHZ_CHECKS)/slvt_top.txt \
	  --slvt cluster=$(GHZ_CHECKS)/slvt_cluster.txt --scan-lengths $(GHZ_CHECKS)/scan_cluster/lengths.txt \
	  --top-def $(GHZ_SPARES_TOP)/final.def --partition-def $(GHZ_SPARES_PART)/final.def \
	  --spares partition=$(GHZ_CHECKS)/$(PART)_spares.csv --spares top=$(GHZ_CHECKS)/$(CLUSTER)_spares.csv \
	  --lef top=$(GHZ_OTHER_TOP_LEF)$(comma)$(GHZ_TOP_VIEWS)/$(CLUSTER).lef \
	  --lef partition=$(GHZ_OTHER_PART_LEF)$(comma)$(GHZ_PART_LEF),$(GHZ_CHECKS)/targets.txt)

# PINS
# The top's pins against the table of release 1.4's abstract that the floorplan reads.
check-pins-ghz:
	$(call ghz_logged,python3 scripts/lef_pin_table.py $(GHZ_TOP_VIEWS)/$(CLUSTER).lef --macro $(CLUSTER) \
	  --source "release 1.4's svot_cluster.lef (make eco2-views)" | cmp - $(GHZ_PIN_TABLE) && \
	  echo "pins: PASS the top's abstract has release 1.4's pins",$(GHZ_CHECKS)/pins.txt)

# BAD INPUTS
GHZ_BAD := tests/cases/grade_targets_bad
GHZ_BAD_RELEASED := tests/cases/released_layouts_bad
check-bad-inputs-ghz: check-bad-power-window-ghz
	@$(call must_fail,bad_released_1_5,$(call released_1_5,$(GHZ_BAD_RELEASED)),FAILED)
	@$(call must_fail,bad_release_figures,python3 scripts/release_figures.py \
	  --figure "bad=tests/cases/release_figures_bad:setup_slack_shift_SS_ns",has no figure setup_slack_shift_SS_ns)
	@$(call must_fail,bad_pin_table,python3 scripts/lef_pin_table.py $(GHZ_BAD)/after.lef --macro svot_cluster \
	  --source "the bad case" > $(CHECKS_BUILD)/bad_pin_table.txt && python3 scripts/lef_pin_table.py $(GHZ_BAD)/before.lef \
	  --macro svot_cluster --source "the bad case" | cmp - $(CHECKS_BUILD)/bad_pin_table.txt,differ)
	@$(call must_fail,bad_grade_targets,$(GHZ_TARGETS) --partition-signoff $(GHZ_BAD)/partition \
	  --top-signoff $(GHZ_BAD)/top --flat-timing $(GHZ_BAD)/flat_timing --clock-partition $(GHZ_BAD)/clock_partition.txt \
	  --clock-cluster $(GHZ_BAD)/clock.txt --ir-combined $(GHZ_BAD)/ir.txt --slvt partition=$(GHZ_BAD)/slvt_partition.log \
	  --slvt cluster=$(GHZ_BAD)/slvt_cluster.log --scan-lengths $(GHZ_BAD)/lengths.txt --top-def $(GHZ_BAD)/top.def \
	  --partition-def $(GHZ_BAD)/partition.def --spares partition=$(GHZ_BAD)/spares_partition.csv \
	  --spares top=$(GHZ_BAD)/spares_top.csv --lef top=$(GHZ_BAD)/before.lef$(comma)$(GHZ_BAD)/after.lef,\
	  FAIL: partition sign-off$(comma) partition setup func SS)

# CI
# The grade's partition through placement, its floorplan rules, with the small bad layout
# that they must reject, and the early sign-off of the placed layout.
.PHONY: ghz-ci ghz-part-equiv ghz-cluster-ci
ghz-ci: ghz-sources
	$(GHZ_MAKE) partition-place
	python3 scripts/check_floorplan.py --def $(GHZ_PART)/placed.def --settings $(PART_FLOW)/settings.tcl
	! python3 scripts/check_floorplan.py --def $(PART_BAD_DEF) --settings $(PART_FLOW)/settings.tcl \
	  > $(GHZ_BUILD)/check_bad.log
	signoff run signoff/$(PART)_$(GHZ_DESIGN).toml --early $(GHZ_PART)/placed.def --out $(GHZ_BUILD)/signoff_early

# The placed partition's netlist against the RTL, and the top through placement on the
# placed partition's abstract.
ghz-part-equiv: ghz-sources
	$(GHZ_MAKE) partition-equiv

ghz-cluster-ci: ghz-sources
	$(GHZ_MAKE) cluster-ci

# EARLIER RELEASES REBUILT
# Releases 1.1 to 1.3 as before, and release 1.4's top as its hand-off manifest lists it.
.PHONY: check-rebuilt-ghz
check-rebuilt-ghz: check-rebuilt-eco2
	cd $(BUILD) && sha256sum -c $(CURDIR)/flow/released_layouts_1_4.sha256 && echo "rebuilt: PASS release 1.4's 3 layouts"

# Release 1.5's layouts of both levels against the manifest that make manifest-1-5 wrote
# from the build of the make signoff run whose hand-offs equalled release 1.5's own
# (runs/signoff-make-7.rst). The bad input (check-bad-inputs-ghz) holds other files under
# the same names.
GHZ_RELEASED := flow/released_layouts_1_5.sha256
GHZ_RELEASED_FILES := $(foreach level,partition cluster,$(addprefix $(GHZ)/spares/$(level)/final.,def odb gds))
released_1_5 = (cd $(1) && sha256sum -c $(CURDIR)/$(GHZ_RELEASED))
.PHONY: check-rebuilt-1-5 manifest-1-5
check-rebuilt-1-5:
	$(call released_1_5,$(BUILD)) && echo "rebuilt: PASS release 1.5's 6 layouts" || \
	  { echo "rebuilt: FAIL release 1.5's layouts differ from $(GHZ_RELEASED)"; exit 1; }

manifest-1-5:
	(echo "# Release 1.5's layout files of both levels, under build/. Written by make manifest-1-5 (flow/ghz.mk)"; \
	  echo "# from a make signoff build; make check-rebuilt-1-5 checks them."; \
	  cd $(BUILD) && sha256sum $(GHZ_RELEASED_FILES)) > $(GHZ_RELEASED).new && mv $(GHZ_RELEASED).new $(GHZ_RELEASED)
	cat $(GHZ_RELEASED)

# FIGURES OF THE RELEASE NOTES
# Figures that the release notes give and that no own check prints, read from a make
# signoff build: shift setup and utilization from the sign-off runs, the pins and size of
# the four abstracts, and the tops' own power at the workload. Release 1.3's top has no
# whole sign-off run in make signoff, so its power comes from a power-only sign-off run,
# made anew each time.
RELEASE_FIGURES := $(BUILD)/release_figures.txt
POWER_1_3 := $(SIGNOFF_BUILD)/$(CLUSTER)-spares.power
.PHONY: release-figures
release-figures:
	signoff run signoff/$(CLUSTER)_spares.toml -j $(SIGNOFF_THREADS) --only power --out $(POWER_1_3) \
	  > $(POWER_1_3).log 2>&1; status=$$?; tail -1 $(POWER_1_3).log; exit $$status
	$(call ghz_logged,python3 scripts/release_figures.py \
	  $(foreach run,$(PART)-spares $(PART)_1ghz $(CLUSTER)-eco2 $(CLUSTER)_1ghz,\
	    $(foreach key,setup_slack_shift_SS_ns utilisation_pct,--figure "$(run)=$(SIGNOFF_BUILD)/$(run):$(key)")) \
	  --lef "release 1.3 partition=$(SPARES_PART_LEF)" --lef "release 1.4 top=$(ECO2_VIEWS)/$(CLUSTER).lef" \
	  --lef "release 1.5 partition=$(GHZ_PART_LEF)" --lef "release 1.5 top=$(GHZ_TOP_VIEWS)/$(CLUSTER).lef" \
	  --own-power "release 1.3 top=$(POWER_1_3)" --own-power "release 1.4 top=$(SIGNOFF_BUILD)/$(CLUSTER)-eco2" \
	  --own-power "release 1.5 top=$(GHZ_SIGNOFF_TOP)",$(RELEASE_FIGURES))

# HAND-OFF
# The 900 MHz grade's hand-off rule, on release 1.5's layouts, views, runs and checks.
HANDOFF_GHZ := $(BUILD)/handoff_1ghz
GHZ_LIMITS_SUFFIX := _1ghz
.PHONY: handoff-ghz
handoff-ghz:
	$(MAKE) handoff-files HANDOFF=$(HANDOFF_GHZ) HANDOFF_PART=$(GHZ_SPARES_PART) HANDOFF_PART_VIEWS=$(GHZ_PART_VIEWS) \
	  HANDOFF_TOP=$(GHZ_SPARES_TOP) HANDOFF_TOP_VIEWS=$(GHZ_TOP_VIEWS) HANDOFF_PART_RUN=$(GHZ_SIGNOFF_PART) \
	  HANDOFF_TOP_RUN=$(GHZ_SIGNOFF_TOP) HANDOFF_IR=$(GHZ_CHECKS)/ir HANDOFF_CHECKS=$(GHZ_CHECKS) \
	  HANDOFF_CHAINS=$(GHZ_TOP)/scan_chains_cts.txt HANDOFF_PART_CONFIG=signoff/$(PART)_$(GHZ_DESIGN).toml \
	  HANDOFF_TOP_CONFIG=signoff/$(CLUSTER)_$(GHZ_DESIGN).toml HANDOFF_PART_SDC_DIR=$(patsubst %/,%,$(dir $(GHZ_PART_SDC))) \
	  HANDOFF_TOP_SDC_DIR=$(patsubst %/,%,$(dir $(GHZ_CLUSTER_SDC))) HANDOFF_LIMITS_SUFFIX=$(GHZ_LIMITS_SUFFIX) \
	  HANDOFF_VIEW_ENV="PARTITION_LEF=$(GHZ_PART_LEF) PARTITION_LIB_SLOW=$(GHZ_PART_VIEWS)/$(PART)_slow.lib \
	  PARTITION_LIB_FAST=$(GHZ_PART_VIEWS)/$(PART)_fast.lib"

# PIN TABLE
# Written from release 1.4's abstract, and compared with the committed table.
.PHONY: ghz-pin-table
ghz-pin-table: $(ECO2_VIEW_FILES)
	python3 scripts/lef_pin_table.py $(ECO2_VIEWS)/$(CLUSTER).lef --macro $(CLUSTER) \
	  --source "release 1.4's svot_cluster.lef (make eco2-views)" > $(GHZ_BUILD)/pins_release_1_4.txt
	cmp $(GHZ_BUILD)/pins_release_1_4.txt $(GHZ_PIN_TABLE) && echo "pin table: PASS, the same as release 1.4's abstract"
