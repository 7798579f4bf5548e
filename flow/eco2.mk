# ECO 2
# Release 1.4 is release 1.3's routed top with a metal-only ECO made with its spare cells.
# The frozen RTL and bench stay as they are; both ECOs' patches in eco/ are applied to
# copies in the build folder, release 1.2's first.
ECO2 := eco2
export ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch

.PHONY: eco2-sources

# SOURCES
eco2-sources: $(ECO2_SOURCES)/patched.sha1

$(ECO2_SOURCES)/patched.sha1: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SOURCES) && sha1sum rtl/* tb/*.sv > patched.sha1

# PATCHED SYNTHESIS
# The patched RTL is synthesized as the whole top, exactly as release 1.1's RTL was. That
# netlist is the reference for equivalence; the change itself is mapped by hand onto the
# spares in flow/eco2/connections.txt.
ECO2_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/svot_cluster_eco2.json'))['files']))")
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(CLUSTER).v

.PHONY: eco2-synth eco2-global eco2-stage eco2-gds eco2-views eco2

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): SYNTH_THREADS := $(CLUSTER_THREADS)
$(ECO2_NETLIST): $(ECO2_SOURCES)/patched.sha1 $(call cluster_hashed,$(CLUSTER_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(@D)
	$(call synthesize,$(CLUSTER),$(CLUSTER_SDC),$@,$(@D)/$(CLUSTER).stat,svot_partition,$(ECO2_RTL),$(@D)/synth.log)

# ECO STAGE
# On release 1.3's routed top: the connection list's edits, an incremental global and
# detailed route of the changed nets around the designed clock nets, and extraction.
# eco2-global stops after the global route with a report of the new paths on the router's
# estimate, to judge their hold before the mapping is fixed.
ECO2_CONNECTIONS := flow/eco2/connections.txt
ECO2_START := $(SPARES_TOP)/final.odb
export ECO2_THREADS := 8
ECO2_STAGE_INPUTS := flow/eco2/stage.tcl $(SPARES_FLOW)/settings.tcl $(CLUSTER_SETTINGS) $(CLUSTER_FLOW)/extract.tcl \
  $(CLUSTER_SDC) $(ECO2_CONNECTIONS) $(SPARES_PART_VIEW_FILES)
eco2_stage = ECO2_UNTIL=$(1) ECO2_START=$(ECO2_START) ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) \
  CLUSTER_THREADS=$(ECO2_THREADS) $(SPARES_VIEW_ENV) $(call layout,flow/eco2/stage.tcl,$(2))
eco2_timed = mkdir -p $(ECO2_BUILD)/times && start=$$(date +%s) && { $(2); } && \
  echo "$(1) $$(( $$(date +%s) - start ))" > $(ECO2_BUILD)/times/$(1).txt

$(ECO2_BUILD)/global_route.odb: $(call cluster_hashed,$(ECO2_START) $(ECO2_STAGE_INPUTS))
	mkdir -p $(@D)
	$(call eco2_stage,global_route,$(ECO2_BUILD)/global.log)

$(addprefix $(ECO2_BUILD)/final.,odb def v spef) $(ECO2_BUILD)/stage_report.txt &: \
  $(call cluster_hashed,$(ECO2_START) $(ECO2_STAGE_INPUTS))
	mkdir -p $(ECO2_BUILD)
	$(call eco2_timed,stage,$(call eco2_stage,final,$(ECO2_BUILD)/stage.log))

eco2-global: $(ECO2_BUILD)/global_route.odb
eco2-stage: $(ECO2_BUILD)/final.def

# REPEAT
# The stage once more in a folder of its own, at the same thread count: its database, DEF
# and netlist must come out byte for byte as the first run's, and its parasitics but for
# the extractor's date line.
.PHONY: eco2-repeat
eco2-repeat: $(ECO2_BUILD)/final.def
	rm -rf $(ECO2_BUILD)/repeat
	mkdir -p $(ECO2_BUILD)/repeat
	ECO2_BUILD=$(ECO2_BUILD)/repeat $(call eco2_stage,final,$(ECO2_BUILD)/repeat/stage.log)
	cd $(ECO2_BUILD) && for file in final.odb final.def final.v; do cmp $$file repeat/$$file || exit 1; done && \
	  cmp <(grep -v '^\*DATE' final.spef) <(grep -v '^\*DATE' repeat/final.spef) && \
	  echo "eco2 repeat: PASS, the same database, DEF, netlist and SPEF"

# GDS AND PICTURES
$(ECO2_BUILD)/final.gds: $(call cluster_hashed,$(ECO2_BUILD)/final.def $(SPARES_PART)/final.gds $(SPARES_PART_LEF) \
  $(SPARES_FLOW)/gds.py)
	klayout -zz -rd def_file=$(ECO2_BUILD)/final.def -rd technology=$(CLUSTER_LAYER_MAP) \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_LEFS) $(SPARES_PART_LEF)" \
	  -rd gds="$(PART_KIT_GDS) $(SPARES_PART)/final.gds" -rd output=$@ -r $(SPARES_FLOW)/gds.py \
	  > $(ECO2_BUILD)/gds.log 2>&1

$(ECO2_BUILD)/final.png: $(call cluster_hashed,$(ECO2_BUILD)/final.def $(CLUSTER_FLOW)/image.tcl)
	IMAGE_DEF=$(ECO2_BUILD)/final.def IMAGE_PREFIX=$(ECO2_BUILD)/final IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(SPARES_VIEW_ENV) openroad -exit $(CLUSTER_FLOW)/image.tcl \
	  > $(ECO2_BUILD)/final_picture.log 2>&1

# THE TOP'S VIEWS
# As release 1.3's, from release 1.4's routed top, one corner a session.
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_VIEW_FILES := $(addprefix $(ECO2_VIEWS)/$(CLUSTER),.lef .v) \
  $(foreach corner,slow typical fast,$(ECO2_VIEWS)/$(CLUSTER)_$(corner).lib)
$(ECO2_VIEW_FILES) &: $(call cluster_hashed,$(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.spef \
  $(SPARES_PART_VIEW_FILES) $(CLUSTER_FLOW)/views.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	mkdir -p $(ECO2_VIEWS)
	grep -v set_driving_cell $(CLUSTER_SDC) > $(ECO2_VIEWS)/$(CLUSTER)_model.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(ECO2_VIEWS)/$(CLUSTER)_model.sdc CLUSTER_VIEW_DIR=$(ECO2_VIEWS) \
	    CLUSTER_BUILD=$(ECO2_BUILD) PARTITION_LIB_TYPICAL=$(SPARES_PART_VIEWS)/$(PART)_typical.lib $(SPARES_VIEW_ENV) \
	    $(call layout,$(CLUSTER_FLOW)/views.tcl,$(ECO2_VIEWS)/views_$$corner.log) || exit 1; \
	done

eco2-gds: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.png
eco2-views: $(ECO2_VIEW_FILES)
eco2: eco2-synth eco2-gds

# CHAIN LIST
# Release 1.3's list with the spare flop that the change puts into a chain.
ECO2_CHAINS := $(ECO2_BUILD)/scan_chains.txt
$(ECO2_CHAINS): $(ECO1_BUILD)/scan_chains.txt $(ECO2_CONNECTIONS) scripts/eco_chain_list.py
	mkdir -p $(@D)
	python3 scripts/eco_chain_list.py --chains $(ECO1_BUILD)/scan_chains.txt --connections $(ECO2_CONNECTIONS) --out $@

# NEW AND TAPPED PATHS
# The worst setup at SS and hold at FF through every load of a net that the change taps or
# creates, on the extracted layouts of release 1.3 and 1.4, one session a layout and mode.
ECO2_MODES := func shift
ECO2_PATH_TABLES := $(foreach release,1.3 1.4,$(foreach mode,$(ECO2_MODES),$(ECO2_BUILD)/reports/paths_$(release)_$(mode).txt))
ECO2_LAYOUT_1.3 := $(SPARES_TOP)/final
ECO2_LAYOUT_1.4 := $(ECO2_BUILD)/final
$(ECO2_PATH_TABLES) &: $(call cluster_hashed,$(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.spef \
  $(SPARES_TOP)/final.odb $(SPARES_TOP)/final.spef flow/eco2/new_paths.tcl $(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC) \
  $(ECO2_CONNECTIONS))
	mkdir -p $(ECO2_BUILD)/reports
	for release in 1.3 1.4; do for mode in $(ECO2_MODES); do \
	  layout=$(ECO2_LAYOUT_1.3); test $$release = 1.4 && layout=$(ECO2_LAYOUT_1.4); \
	  ECO2_LAYOUT=$$layout ECO2_MODE_SDC=constraints/$(CLUSTER)/$$mode.sdc \
	    ECO2_REPORT=$(ECO2_BUILD)/reports/paths_$${release}_$$mode.txt ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) \
	    CLUSTER_THREADS=$(ECO2_THREADS) $(SPARES_VIEW_ENV) \
	    $(call layout,flow/eco2/new_paths.tcl,$(ECO2_BUILD)/paths_$${release}_$$mode.log) || exit 1; \
	done; done

# OWN CHECKS OF RELEASE 1.4
# The release's own checks on the ECO's layout, and its targets against release 1.3's
# figures (runs/release-1.3.rst).
ECO2_CHECKS := $(BUILD)/checks_eco2
ECO2_FLAT = --top svot_cluster --netlist $(ECO2_BUILD)/final.v --netlist $(SPARES_PART)/final.v \
  --spef "top=$(ECO2_BUILD)/final.spef" $(foreach instance,$(PARTITION_INSTANCES),--spef "$(instance)=$(SPARES_PART)/final.spef") \
  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)
eco2_logged = mkdir -p $(ECO2_CHECKS) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0

.PHONY: checks-eco2 check-rebuilt-eco2 check-spares-cells-eco2 check-scan-eco2 check-clock-tree-eco2 \
  check-flat-timing-eco2 check-slvt-eco2 check-x-reset-eco2 ir-maps-eco2 check-targets-eco2 \
  check-bad-inputs-eco2 eco2-maps

checks-eco2: check-rebuilt-eco2 check-spares-cells-eco2 check-scan-eco2 check-clock-tree-eco2 \
  check-flat-timing-eco2 check-slvt-eco2 check-x-reset-partition check-x-reset-eco2 ir-maps-eco2 \
  eco2-repeat mutant-equiv-eco2 bench-eco2-broken check-bad-inputs check-bad-inputs-spares check-bad-inputs-eco2 \
  check-targets-eco2 eco2-maps

# EARLIER RELEASES REBUILT
# Releases 1.1 and 1.2 as before, and release 1.3's six layouts, GDS included, as its
# hand-off manifest lists them.
check-rebuilt-eco2: check-rebuilt
	cd $(BUILD) && sha256sum -c $(CURDIR)/flow/released_layouts_1_3.sha256 && echo "rebuilt: PASS release 1.3's 6 layouts"

# SPARE CELLS
# The partition is release 1.3's; at the top the check reads the change's connection list.
check-spares-cells-eco2:
	$(call eco2_logged,$(SPARES_CHECK) --def $(SPARES_PART)/final.def --clock clk \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64)) \
	  --csv $(ECO2_CHECKS)/$(PART)_spares.csv,$(ECO2_CHECKS)/$(PART)_spares.txt)
	$(call eco2_logged,$(SPARES_CHECK) --def $(ECO2_BUILD)/final.def --clock clk --clock pclk \
	  --lef $(SPARES_PART_LEF) --connections $(ECO2_CONNECTIONS) --csv $(ECO2_CHECKS)/$(CLUSTER)_spares.csv,\
	  $(ECO2_CHECKS)/$(CLUSTER)_spares.txt)

# SCAN SHIFT
# Every chain as release 1.3's list, with the flag register in chain 9.
check-scan-eco2: $(ECO2_CHAINS)
	python3 scripts/scan_shift.py --netlist $(ECO2_BUILD)/final.v --netlist $(SPARES_PART)/final.v \
	  --top svot_cluster --chains 10 --clock clk --clock pclk --chain-clock 9=pclk --hold rst_n=1 \
	  --hold presetn=1 --chain-list $(ECO2_CHAINS) --balance-pct $(SCAN_BALANCE_PCT) \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(ECO2_CHECKS)/scan

# CLOCK TREE
# The designed clock nets' wire is compared with release 1.3's layout, within 1%.
ECO2_WIRE_GROWTH_MAX_PCT := 1
check-clock-tree-eco2:
	$(call eco2_logged,python3 scripts/clock_tree_report.py $(ECO2_FLAT) --sdc constraints/svot_cluster/func.sdc \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS) \
	  --wires $(SPARES_TOP)/final.def $(ECO2_BUILD)/final.def --wire-growth-pct $(ECO2_WIRE_GROWTH_MAX_PCT) \
	  --out $(ECO2_CHECKS)/clock,$(ECO2_CHECKS)/clock.txt)

check-flat-timing-eco2:
	python3 scripts/flat_timing.py $(ECO2_FLAT) --mode func=constraints/svot_cluster/func.sdc \
	  --mode shift=constraints/svot_cluster/shift.sdc --out $(ECO2_CHECKS)/flat_timing

check-slvt-eco2:
	python3 scripts/slvt_share.py $(ECO2_BUILD)/final.def $(SPARES_PART)/final.def:8 --limit-pct $(SLVT_MAX_PCT)

check-x-reset-eco2: $(ECO2_SOURCES)/patched.sha1
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_tb.sv --top x_after_reset_tb \
	  --design designs/svot_cluster_eco2.json $(CHECK_RTL_MODELS) --simulator '$(CHECK_SIM)' \
	  --out $(ECO2_CHECKS)/x_reset

# IR MAPS
ir-maps-eco2:
	$(call eco2_logged,$(IR_MAP) -rd partition=$(SIGNOFF_BUILD)/svot_partition-spares \
	  -rd top=$(SIGNOFF_BUILD)/svot_cluster-eco2 -rd top_def=$(ECO2_BUILD)/final.def \
	  -rd partition_lef=$(SPARES_PART_LEF) -rd out=$(ECO2_CHECKS)/ir,$(ECO2_CHECKS)/ir.txt)

# TARGETS
# Release 1.3's figures: top setup +37.8 ps and hold +7.3 ps in both modes, flat +20.0 ps
# and +7.3 ps, insertion 537.1 ps, skew 58.7 ps and partition pins 5.6 ps at SS; IR drop at
# the top 1.001% / 1.036% and combined 1.546% / 1.451%.
ECO2_LOSS_MAX_PS := 2
ECO2_STAGE_MAX_S := 1800
ECO2_IR_CHANGE_MAX_PCT := 0.01
ECO2_TARGET_ARGS = --loss-max-ps $(ECO2_LOSS_MAX_PS) --stage-max-s $(ECO2_STAGE_MAX_S) \
  --setup-before-ps 37.8 --hold-before-ps 7.3 --flat-setup-before-ps 20.0 --flat-hold-before-ps 7.3 \
  --clock-before insertion=537.1 --clock-before skew=58.7 --clock-not-above "block pins=5.6" \
  --chain-grown 9 --chain-max $(TARGET_CHAIN_MAX) --ir-change-max-pct $(ECO2_IR_CHANGE_MAX_PCT) \
  --ir-before svot_cluster:VDD=1.001 --ir-before svot_cluster:VSS=1.036 --ir-before combined:VDD=1.546 \
  --ir-before combined:VSS=1.451
ECO2_TARGETS = python3 scripts/eco2_targets.py $(ECO2_TARGET_ARGS)

check-targets-eco2: check-spares-cells-eco2 check-clock-tree-eco2 check-flat-timing-eco2 ir-maps-eco2 \
  $(ECO2_PATH_TABLES) $(ECO2_CHAINS) $(ECO2_VIEW_FILES) $(SPARES_TOP_VIEW_FILES)
	$(call eco2_logged,$(ECO2_TARGETS) --signoff $(SIGNOFF_BUILD)/svot_cluster-eco2 \
	  --spares $(ECO2_CHECKS)/$(CLUSTER)_spares.csv --stage-report $(ECO2_BUILD)/stage_report.txt \
	  --congestion $(ECO2_BUILD)/reports/eco2_congestion.rpt \
	  --congestion-before $(SPARES_TOP)/reports/spares_congestion.rpt --stage-time $(ECO2_BUILD)/times/stage.txt \
	  --flat-timing $(ECO2_CHECKS)/flat_timing --clock $(ECO2_CHECKS)/clock.txt \
	  $(foreach mode,$(ECO2_MODES),--paths $(mode)=$(ECO2_BUILD)/reports/paths_1.3_$(mode).txt,$(ECO2_BUILD)/reports/paths_1.4_$(mode).txt) \
	  --chains-before $(ECO1_BUILD)/scan_chains.txt --chains-after $(ECO2_CHAINS) --ir $(ECO2_CHECKS)/ir.txt \
	  --lef $(SPARES_TOP_VIEWS)/$(CLUSTER).lef $(ECO2_VIEWS)/$(CLUSTER).lef \
	  $(foreach corner,slow typical fast,--liberty $(SPARES_TOP_VIEWS)/$(CLUSTER)_$(corner).lib \
	  $(ECO2_VIEWS)/$(CLUSTER)_$(corner).lib),$(ECO2_CHECKS)/targets.txt)

# BAD INPUTS
# Each of release 1.4's own checks fails on an input that breaks its rule: the targets on
# a record with a moved cell, a router violation, a second grown chain and a changed
# Liberty arc; the chain list on a scan input moved to a net that no spare flop drives;
# and the scan shift and spare checks on their own cases.
ECO2_BAD := tests/cases/eco2_targets_bad
check-bad-inputs-eco2: check-bad-inputs-scan-mux check-bad-inputs-spares-used mutant-equiv-eco2-bad
	@$(call must_fail,bad_eco2_targets,$(ECO2_TARGETS) --signoff $(ECO2_BAD)/signoff --spares $(ECO2_BAD)/spares.csv \
	  --stage-report $(ECO2_BAD)/stage_report.txt --congestion $(ECO2_BAD)/congestion.rpt \
	  --congestion-before $(ECO2_BAD)/congestion_before.rpt --stage-time $(ECO2_BAD)/times.txt \
	  --flat-timing $(ECO2_BAD)/flat_timing --clock $(ECO2_BAD)/clock.txt \
	  --paths func=$(ECO2_BAD)/paths_before_func.txt$(comma)$(ECO2_BAD)/paths_after_func.txt \
	  --paths shift=$(ECO2_BAD)/paths_before_shift.txt$(comma)$(ECO2_BAD)/paths_after_shift.txt \
	  --chains-before $(ECO2_BAD)/chains_before.txt --chains-after $(ECO2_BAD)/chains_after.txt \
	  --ir $(ECO2_BAD)/ir.txt --lef $(ECO2_BAD)/before.lef $(ECO2_BAD)/after.lef \
	  --liberty $(ECO2_BAD)/before.lib $(ECO2_BAD)/after.lib,FAIL: cells$(comma) router DRC$(comma) scan chains$(comma) Liberty after.lib)
	@$(call must_fail,bad_eco_chain_list,python3 scripts/eco_chain_list.py --chains $(ECO2_BAD)/chains_before.txt \
	  --connections $(ECO2_BAD)/connections.txt --out $(CHECKS_BUILD)/bad_eco_chain_list.txt,which no spare flop of the list drives)

# Close picture of the used groups and the change's wires, for the run record.
$(ECO2_BUILD)/used_groups.png: $(call cluster_hashed,$(ECO2_BUILD)/final.def flow/eco2/picture.tcl $(ECO2_CONNECTIONS))
	IMAGE_DEF=$(ECO2_BUILD)/final.def IMAGE_PNG=$@ ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) QT_QPA_PLATFORM=offscreen \
	  $(SPARES_VIEW_ENV) openroad -gui -exit flow/eco2/picture.tcl > $(ECO2_BUILD)/used_groups.log 2>&1

eco2-maps: check-spares-cells-eco2 $(ECO2_BUILD)/used_groups.png
	$(SPARES_MAP) -rd def_file=$(ECO2_BUILD)/final.def -rd spares=$(ECO2_CHECKS)/$(CLUSTER)_spares.csv \
	  -rd lefs="$(SPARES_KIT_LEFS) $(SPARES_PART_LEF)" -rd title="$(CLUSTER), release 1.4: spare cell groups" \
	  -rd out=$(ECO2_CHECKS)/$(CLUSTER)_spares.png
