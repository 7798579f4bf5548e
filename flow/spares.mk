# SPARE CELLS
# Release 1.3 adds spare cell groups to the routed layouts of both levels as released: the
# partition of release 1.1 and the top of release 1.2 (the ECO's layout). The top takes
# the partition of release 1.3.
SPARES_FLOW := flow/spares
export SPARES_BUILD_ROOT := $(BUILD)/spares
SPARES_PART := $(SPARES_BUILD_ROOT)/partition
SPARES_TOP := $(SPARES_BUILD_ROOT)/cluster
# The routed top that takes the spares: release 1.2's ECO for the 900 MHz grade.
SPARES_TOP_START ?= $(ECO1_BUILD)/final
SPARES_THREADS := 8

# GROUPS
SPARE_VT := _ASAP7_75t_R
SPARE_LOGIC := INVx1 INVx1 INVx3 BUFx2 BUFx4 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AO21x1 OA21x2 XOR2xp5 AO22x1
SPARE_FLOP := DFFHQNx1
SPARE_TIE := TIELOx1
SPARE_FLOPS_PER_CLOCK := 2
SPARE_LEAF_RADIUS_UM := 15
SPARE_SEARCH_RADIUS_UM := 12
# The top's groups may spread further where a grade's layout asks for it.
SPARE_TOP_SEARCH_RADIUS_UM ?= $(SPARE_SEARCH_RADIUS_UM)
# Room between a tie net's pins and the gcell edges, for the ends of its wires; none for the
# 900 MHz grade's released layouts.
SPARE_TIE_MARGIN_UM ?=
SPARES_KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,R L SL))
SPARES_PLAN = python3 $(SPARES_FLOW)/plan.py --logic "$(addsuffix $(SPARE_VT),$(SPARE_LOGIC))" \
  --flop $(SPARE_FLOP)$(SPARE_VT) --tie $(SPARE_TIE)$(SPARE_VT) --flops $(SPARE_FLOPS_PER_CLOCK) \
  --leaf-radius $(SPARE_LEAF_RADIUS_UM) --hold-floor $(SPARE_HOLD_FLOOR_PS) --radius $(SPARE_SEARCH_RADIUS_UM) $(addprefix --lef ,$(SPARES_KIT_LEFS)) \
  $(if $(SPARE_TIE_MARGIN_UM),--tie-margin $(SPARE_TIE_MARGIN_UM))
SPARES_STAGE_INPUTS := $(SPARES_FLOW)/stage.tcl $(SPARES_FLOW)/settings.tcl flow/spares.mk
spares_timed = mkdir -p $(SPARES_BUILD_ROOT)/times && start=$$(date +%s) && { $(2); } && \
  echo "$(1) $$(( $$(date +%s) - start ))" > $(SPARES_BUILD_ROOT)/times/$(1).txt

.PHONY: spares-partition spares-cluster spares-top-views spares checks-spares

# HOLD MARGIN OF THE LEAVES
# The worst hold slack at the fast corner of the registers on each clock leaf of the
# released layout, in each mode, one session a mode; the plan keeps spare flops off leaves
# with little margin where it can.
SPARE_HOLD_FLOOR_PS := 15
SPARES_MODES := func shift
# $(call spares_leaves,LEVEL,FUNC_SDC SHIFT_SDC,START,FOLDER,ENVIRONMENT)
spares_leaves = for pair in $(join $(addsuffix =,$(SPARES_MODES)),$(2)); do mode=$${pair%%=*}; \
  SPARES_LEVEL=$(1) SPARES_MODE_SDC=$${pair\#*=} SPARES_START=$(3).odb SPARES_START_SPEF=$(3).spef \
    SPARES_OUT=$(4)/leaves_$$mode.txt $(5) $(call layout,$(SPARES_FLOW)/leaves.tcl,$(4)/leaves_$$mode.log) || exit 1; \
  done

# PARTITION
$(SPARES_PART)/leaves_func.txt $(SPARES_PART)/leaves_shift.txt &: $(call cluster_hashed,$(PART_BUILD)/final.odb \
  $(PART_BUILD)/final.spef $(SPARES_FLOW)/leaves.tcl $(PART_SETTINGS) $(PART_SDC) $(PART_SHIFT_SDC))
	mkdir -p $(@D)
	$(call spares_leaves,partition,$(PART_SDC) $(PART_SHIFT_SDC),$(PART_BUILD)/final,$(@D),THREADS=$(SPARES_THREADS))

$(SPARES_PART)/plan.tcl $(SPARES_PART)/plan.json &: $(call cluster_hashed,$(PART_BUILD)/final.def \
  $(SPARES_PART)/leaves_func.txt $(SPARES_PART)/leaves_shift.txt $(SPARES_FLOW)/plan.py \
  $(SPARES_FLOW)/groups_partition.txt flow/spares.mk)
	mkdir -p $(@D)
	$(SPARES_PLAN) --def $(PART_BUILD)/final.def --groups $(SPARES_FLOW)/groups_partition.txt --clock clk \
	  --leaf-margins $(@D)/leaves_func.txt --leaf-margins $(@D)/leaves_shift.txt \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64)) \
	  --tcl $(@D)/plan.tcl --json $(@D)/plan.json > $(@D)/plan.txt

$(SPARES_PART)/final.odb $(SPARES_PART)/final.def $(SPARES_PART)/final.v $(SPARES_PART)/final.spef &: \
  $(call cluster_hashed,$(PART_BUILD)/final.odb $(SPARES_PART)/plan.tcl $(SPARES_STAGE_INPUTS) $(PART_SETTINGS) \
  $(PART_SDC))
	$(call spares_timed,partition,SPARES_LEVEL=partition SPARES_BUILD=$(SPARES_PART) SPARES_START=$(PART_BUILD)/final.odb \
	  THREADS=$(SPARES_THREADS) $(call layout,$(SPARES_FLOW)/stage.tcl,$(SPARES_PART)/stage.log))

$(SPARES_PART)/final.gds: $(call cluster_hashed,$(SPARES_PART)/final.def $(SPARES_FLOW)/gds.py)
	klayout -zz -rd def_file=$(SPARES_PART)/final.def -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PART_KIT_LEFS)" -rd gds="$(PART_KIT_GDS)" -rd output=$@ -r $(SPARES_FLOW)/gds.py \
	  > $(SPARES_PART)/gds.log 2>&1

$(SPARES_PART)/final.png: $(call cluster_hashed,$(SPARES_PART)/final.def $(PART_FLOW)/final_picture.tcl)
	PICTURE_DEF=$(SPARES_PART)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(PART_FLOW)/final_picture.tcl > $(SPARES_PART)/final_picture.log 2>&1

# The partition's views, written again from its new layout by the partition's own script,
# one corner a session.
SPARES_PART_VIEWS := $(SPARES_PART)/views
SPARES_PART_VIEW_FILES := $(addprefix $(SPARES_PART_VIEWS)/$(PART),.lef .v .spef .sdc _shift.sdc) \
  $(foreach corner,$(PART_CORNERS),$(SPARES_PART_VIEWS)/$(PART)_$(corner).lib)
$(SPARES_PART_VIEW_FILES) &: $(call cluster_hashed,$(SPARES_PART)/final.odb $(SPARES_PART)/final.spef $(PART_SDC) \
  $(PART_SHIFT_SDC) $(PART_SETTINGS) $(PART_FLOW)/views.tcl)
	mkdir -p $(SPARES_PART_VIEWS)
	grep -v set_driving_cell $(PART_SDC) > $(SPARES_PART_VIEWS)/$(PART).sdc
	grep -v set_driving_cell $(PART_SHIFT_SDC) > $(SPARES_PART_VIEWS)/$(PART)_shift.sdc
	cp $(SPARES_PART)/final.spef $(SPARES_PART_VIEWS)/$(PART).spef
	for corner in $(PART_CORNERS); do \
	  VIEW_CORNER=$$corner PARTITION_BUILD=$(SPARES_PART) \
	    $(call layout,$(PART_FLOW)/views.tcl,$(SPARES_PART)/views_$$corner.log) || exit 1; \
	done

spares-partition: $(SPARES_PART)/final.gds $(SPARES_PART)/final.png $(SPARES_PART_VIEW_FILES)

# TOP
SPARES_PART_LEF := $(SPARES_PART_VIEWS)/$(PART).lef
SPARES_VIEW_ENV := PARTITION_LEF=$(SPARES_PART_LEF) PARTITION_LIB_SLOW=$(SPARES_PART_VIEWS)/$(PART)_slow.lib \
  PARTITION_LIB_FAST=$(SPARES_PART_VIEWS)/$(PART)_fast.lib
SPARES_DESIGNED_NETS := ^clock_(trunk|branch|column)_\S+_out$$

$(SPARES_TOP)/leaves_func.txt $(SPARES_TOP)/leaves_shift.txt &: $(call cluster_hashed,$(SPARES_TOP_START).odb \
  $(SPARES_TOP_START).spef $(SPARES_FLOW)/leaves.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC) \
  $(SPARES_PART_VIEW_FILES))
	mkdir -p $(@D)
	$(call spares_leaves,cluster,$(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC),$(SPARES_TOP_START),$(@D),CLUSTER_THREADS=$(SPARES_THREADS) $(SPARES_VIEW_ENV))

$(SPARES_TOP)/plan.tcl $(SPARES_TOP)/plan.json &: $(call cluster_hashed,$(SPARES_TOP_START).def $(SPARES_PART_LEF) \
  $(SPARES_TOP)/leaves_func.txt $(SPARES_TOP)/leaves_shift.txt $(SPARES_FLOW)/plan.py \
  $(SPARES_FLOW)/groups_cluster.txt flow/spares.mk)
	mkdir -p $(@D)
	$(SPARES_PLAN) --def $(SPARES_TOP_START).def --groups $(SPARES_FLOW)/groups_cluster.txt --clock clk --clock pclk \
	  --leaf-margins $(@D)/leaves_func.txt --leaf-margins $(@D)/leaves_shift.txt \
	  --designed '$(SPARES_DESIGNED_NETS)' --lef $(SPARES_PART_LEF) --radius $(SPARE_TOP_SEARCH_RADIUS_UM) \
	  --tcl $(@D)/plan.tcl --json $(@D)/plan.json > $(@D)/plan.txt

$(SPARES_TOP)/final.odb $(SPARES_TOP)/final.def $(SPARES_TOP)/final.v $(SPARES_TOP)/final.spef &: \
  $(call cluster_hashed,$(SPARES_TOP_START).odb $(SPARES_TOP)/plan.tcl $(SPARES_STAGE_INPUTS) $(CLUSTER_SETTINGS) \
  $(CLUSTER_FLOW)/extract.tcl $(CLUSTER_SDC) $(SPARES_PART_VIEW_FILES))
	$(call spares_timed,cluster,SPARES_LEVEL=cluster SPARES_BUILD=$(SPARES_TOP) SPARES_START=$(SPARES_TOP_START).odb \
	  CLUSTER_THREADS=$(SPARES_THREADS) $(SPARES_VIEW_ENV) $(call layout,$(SPARES_FLOW)/stage.tcl,$(SPARES_TOP)/stage.log))

$(SPARES_TOP)/final.gds: $(call cluster_hashed,$(SPARES_TOP)/final.def $(SPARES_PART)/final.gds $(SPARES_PART_LEF) \
  $(SPARES_FLOW)/gds.py)
	klayout -zz -rd def_file=$(SPARES_TOP)/final.def -rd technology=$(CLUSTER_LAYER_MAP) \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_LEFS) $(SPARES_PART_LEF)" \
	  -rd gds="$(PART_KIT_GDS) $(SPARES_PART)/final.gds" -rd output=$@ -r $(SPARES_FLOW)/gds.py \
	  > $(SPARES_TOP)/gds.log 2>&1

$(SPARES_TOP)/final.png: $(call cluster_hashed,$(SPARES_TOP)/final.def $(CLUSTER_FLOW)/image.tcl)
	IMAGE_DEF=$(SPARES_TOP)/final.def IMAGE_PREFIX=$(SPARES_TOP)/final IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(SPARES_VIEW_ENV) openroad -exit $(CLUSTER_FLOW)/image.tcl \
	  > $(SPARES_TOP)/final_picture.log 2>&1

# The top's own views for the hand-off, as release 1.2's.
SPARES_TOP_VIEWS := $(SPARES_TOP)/views
SPARES_TOP_VIEW_FILES := $(addprefix $(SPARES_TOP_VIEWS)/$(CLUSTER),.lef .v) \
  $(foreach corner,slow typical fast,$(SPARES_TOP_VIEWS)/$(CLUSTER)_$(corner).lib)
$(SPARES_TOP_VIEW_FILES) &: $(call cluster_hashed,$(SPARES_TOP)/final.odb $(SPARES_TOP)/final.spef \
  $(SPARES_PART_VIEW_FILES) $(CLUSTER_FLOW)/views.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	mkdir -p $(SPARES_TOP_VIEWS)
	grep -v set_driving_cell $(CLUSTER_SDC) > $(SPARES_TOP_VIEWS)/$(CLUSTER)_model.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(SPARES_TOP_VIEWS)/$(CLUSTER)_model.sdc CLUSTER_VIEW_DIR=$(SPARES_TOP_VIEWS) \
	    CLUSTER_BUILD=$(SPARES_TOP) PARTITION_LIB_TYPICAL=$(SPARES_PART_VIEWS)/$(PART)_typical.lib $(SPARES_VIEW_ENV) \
	    $(call layout,$(CLUSTER_FLOW)/views.tcl,$(SPARES_TOP_VIEWS)/views_$$corner.log) || exit 1; \
	done

spares-cluster: $(SPARES_TOP)/final.gds $(SPARES_TOP)/final.png
spares-top-views: $(SPARES_TOP_VIEW_FILES)
spares: spares-partition spares-cluster

# OWN CHECKS OF RELEASE 1.3
# The release's own checks on the layouts with spares, the spare cells' own check at each
# level, and the targets of the release against release 1.2's figures (runs/release-1.2.rst).
SPARES_CHECKS := $(BUILD)/checks_spares
SPARES_CHECK = python3 scripts/spare_check.py --logic "$(addsuffix $(SPARE_VT),$(SPARE_LOGIC))" \
  --flop $(SPARE_FLOP)$(SPARE_VT) --flops $(SPARE_FLOPS_PER_CLOCK) --tie $(SPARE_TIE)$(SPARE_VT) \
  $(addprefix --lef ,$(SPARES_KIT_LEFS))
SPARES_FLAT = --top svot_cluster --netlist $(SPARES_TOP)/final.v --netlist $(SPARES_PART)/final.v \
  --spef "top=$(SPARES_TOP)/final.spef" $(foreach instance,$(PARTITION_INSTANCES),--spef "$(instance)=$(SPARES_PART)/final.spef") \
  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)
SPARES_WIRE_GROWTH_MAX_PCT := 1
# $(call spares_logged,COMMAND,FILE) keeps a check's output for the targets and fails with it.
spares_logged = mkdir -p $(SPARES_CHECKS) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0

.PHONY: check-spares-cells check-scan-spares check-clock-tree-spares check-flat-timing-spares check-slvt-spares \
  check-targets-spares check-bad-inputs-spares ir-maps-spares

checks-spares: check-rebuilt check-spares-cells check-scan-spares check-clock-tree-spares check-flat-timing-spares \
  check-slvt-spares check-x-reset-partition check-x-reset-eco1 check-bad-inputs check-bad-inputs-spares \
  check-targets-spares spares-maps

# EARLIER RELEASES REBUILT
# Release 1.1's partition and top and release 1.2's top must come out of make byte for byte
# as their hand-off manifests list them (runs/excerpts). GDS files are left out, since
# the release 1.1 partition's carries a time stamp.
.PHONY: check-rebuilt
check-rebuilt:
	cd $(BUILD) && sha256sum -c $(CURDIR)/flow/released_layouts.sha256 && echo "rebuilt: PASS 6 layouts"

# SPARE CELLS
check-spares-cells:
	$(call spares_logged,$(SPARES_CHECK) --def $(SPARES_PART)/final.def --clock clk \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64)) \
	  --csv $(SPARES_CHECKS)/$(PART)_spares.csv,$(SPARES_CHECKS)/$(PART)_spares.txt)
	$(call spares_logged,$(SPARES_CHECK) --def $(SPARES_TOP)/final.def --clock clk --clock pclk \
	  --lef $(SPARES_PART_LEF) --csv $(SPARES_CHECKS)/$(CLUSTER)_spares.csv,$(SPARES_CHECKS)/$(CLUSTER)_spares.txt)

# SCAN SHIFT
# The chains must equal the released lists: the partition's of release 1.1 and the top's
# of release 1.2.
# The partition's list names no clock, which is clk for all eight chains.
check-scan-spares:
	mkdir -p $(SPARES_CHECKS)
	sed 's/^chain \([0-9]*\) /chain \1 clk /' $(PART_BUILD)/scan_chains.txt > $(SPARES_CHECKS)/partition_chains.txt
	python3 scripts/scan_shift.py --netlist $(SPARES_PART)/final.v --top svot_partition --chains 8 \
	  --chain-list $(SPARES_CHECKS)/partition_chains.txt $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' \
	  --out $(SPARES_CHECKS)/scan_partition
	python3 scripts/scan_shift.py --netlist $(SPARES_TOP)/final.v --netlist $(SPARES_PART)/final.v \
	  --top svot_cluster --chains 10 --clock clk --clock pclk --chain-clock 9=pclk --hold rst_n=1 \
	  --hold presetn=1 --chain-list $(ECO1_BUILD)/scan_chains.txt --balance-pct $(SCAN_BALANCE_PCT) \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(SPARES_CHECKS)/scan_cluster

# CLOCK TREE
# The designed clock nets' wire is compared with release 1.2's final layout, within 1%.
check-clock-tree-spares:
	$(call spares_logged,python3 scripts/clock_tree_report.py --top svot_partition --netlist $(SPARES_PART)/final.v \
	  --spef "top=$(SPARES_PART)/final.spef" --sdc constraints/svot_partition/func.sdc \
	  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS) \
	  --insertion-ps $(PARTITION_INSERTION_MAX_PS) --block-skew-ps $(PARTITION_SKEW_MAX_PS) \
	  --out $(SPARES_CHECKS)/clock_partition,$(SPARES_CHECKS)/clock_partition.txt)
	$(call spares_logged,python3 scripts/clock_tree_report.py $(SPARES_FLAT) --sdc constraints/svot_cluster/func.sdc \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS) \
	  --wires $(ECO1_BUILD)/final.def $(SPARES_TOP)/final.def --wire-growth-pct $(SPARES_WIRE_GROWTH_MAX_PCT) \
	  --out $(SPARES_CHECKS)/clock,$(SPARES_CHECKS)/clock.txt)

check-flat-timing-spares:
	python3 scripts/flat_timing.py $(SPARES_FLAT) --mode func=constraints/svot_cluster/func.sdc \
	  --mode shift=constraints/svot_cluster/shift.sdc --out $(SPARES_CHECKS)/flat_timing

check-slvt-spares:
	python3 scripts/slvt_share.py $(SPARES_PART)/final.def --limit-pct $(SLVT_MAX_PCT)
	python3 scripts/slvt_share.py $(SPARES_TOP)/final.def $(SPARES_PART)/final.def:8 --limit-pct $(SLVT_MAX_PCT)

# TARGETS
# Release 1.2's figures: partition setup +28.6 ps and hold +8.0 ps, top setup +38.0 ps and
# hold +7.3 ps, flat +20.0 ps and +7.3 ps; partition insertion 200.4 ps and block skew
# 34.9 ps; top insertion 536.5 ps, skew 58.1 ps, block skew 34.8 ps and partition pins
# 5.6 ps, all at SS. Each may move by 2 ps at most.
SPARES_LOSS_MAX_PS := 2
SPARES_STAGE_MAX_S := 1800
SPARES_TARGETS = python3 scripts/spares_targets.py --loss-max-ps $(SPARES_LOSS_MAX_PS) --stage-max-s $(SPARES_STAGE_MAX_S)

check-targets-spares: check-spares-cells check-clock-tree-spares check-flat-timing-spares
	$(SPARES_TARGETS) --level $(PART) --signoff $(SIGNOFF_BUILD)/svot_partition-spares \
	  --spares $(SPARES_CHECKS)/$(PART)_spares.csv --stage-report $(SPARES_PART)/stage_report.txt \
	  --congestion $(SPARES_PART)/reports/spares_congestion.rpt --stage-time $(SPARES_BUILD_ROOT)/times/partition.txt \
	  --setup-before-ps 28.6 --hold-before-ps 8.0 --clock $(SPARES_CHECKS)/clock_partition.txt \
	  --clock-before insertion=200.4 --clock-before "block skew=34.9"
	$(SPARES_TARGETS) --level $(CLUSTER) --signoff $(SIGNOFF_BUILD)/svot_cluster-spares \
	  --spares $(SPARES_CHECKS)/$(CLUSTER)_spares.csv --stage-report $(SPARES_TOP)/stage_report.txt \
	  --congestion $(SPARES_TOP)/reports/spares_congestion.rpt \
	  --congestion-before $(ECO1_BUILD)/reports/eco1_route_congestion.rpt \
	  --stage-time $(SPARES_BUILD_ROOT)/times/cluster.txt --setup-before-ps 38.0 --hold-before-ps 7.3 \
	  --flat-timing $(SPARES_CHECKS)/flat_timing --flat-setup-before-ps 20.0 --flat-hold-before-ps 7.3 \
	  --clock $(SPARES_CHECKS)/clock.txt --clock-before insertion=536.5 --clock-before skew=58.1 \
	  --clock-before "block skew=34.8" --clock-before "block pins=5.6"

check-bad-inputs-spares:
	@$(call must_fail,bad_spares_targets,$(SPARES_TARGETS) --level bad --signoff tests/cases/spares_targets_bad/signoff \
	  --spares tests/cases/spares_targets_bad/spares.csv --stage-report tests/cases/spares_targets_bad/stage_report.txt \
	  --congestion tests/cases/spares_targets_bad/congestion.rpt --stage-time tests/cases/spares_targets_bad/times.txt \
	  --setup-before-ps 28.6 --hold-before-ps 8.0 --clock tests/cases/spares_targets_bad/clock.txt \
	  --clock-before insertion=200.4,FAIL bad: cells added$(comma) start cells$(comma) router DRC$(comma) hold func FF$(comma) clock insertion)

# MAPS OF THE GROUPS
.PHONY: spares-maps
SPARES_MAP = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_map.py -rd width=700
spares-maps: check-spares-cells
	$(SPARES_MAP) -rd def_file=$(SPARES_PART)/final.def -rd spares=$(SPARES_CHECKS)/$(PART)_spares.csv \
	  -rd lefs="$(SPARES_KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64))" \
	  -rd title="$(PART), release 1.3: spare cell groups" -rd out=$(SPARES_CHECKS)/$(PART)_spares.png
	$(SPARES_MAP) -rd def_file=$(SPARES_TOP)/final.def -rd spares=$(SPARES_CHECKS)/$(CLUSTER)_spares.csv \
	  -rd lefs="$(SPARES_KIT_LEFS) $(SPARES_PART_LEF)" -rd title="$(CLUSTER), release 1.3: spare cell groups" \
	  -rd out=$(SPARES_CHECKS)/$(CLUSTER)_spares.png

# IR MAPS
ir-maps-spares:
	$(IR_MAP) -rd partition=$(SIGNOFF_BUILD)/svot_partition-spares -rd top=$(SIGNOFF_BUILD)/svot_cluster-spares \
	  -rd top_def=$(SPARES_TOP)/final.def -rd partition_lef=$(SPARES_PART_LEF) -rd out=$(SPARES_CHECKS)/ir
