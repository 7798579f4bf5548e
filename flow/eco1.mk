# ECO 1
# Release 1.2 is release 1.1's routed top with a functional ECO. The frozen RTL and bench
# stay as they are; the patches in eco/ are applied to copies in the build folder.
ECO1 := eco1
export ECO1_BUILD := $(BUILD)/$(ECO1)
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco1-sources

# SOURCES
eco1-sources: $(ECO1_SOURCES)/patched.sha1

$(ECO1_SOURCES)/patched.sha1: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v)
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SOURCES) && sha1sum rtl/* tb/*.sv > patched.sha1

# PATCHED SYNTHESIS
# The patched RTL is synthesized as the whole top, exactly as release 1.1's RTL was. That
# netlist is the ECO's reference for equivalence.
ECO1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/svot_cluster_eco1.json'))['files']))")
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(CLUSTER).v

.PHONY: eco1-synth eco1-blocks eco1-edit eco1-route eco1-gds eco1

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): SYNTH_THREADS := $(CLUSTER_THREADS)
$(ECO1_NETLIST): $(ECO1_SOURCES)/patched.sha1 $(call cluster_hashed,$(CLUSTER_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(@D)
	$(call synthesize,$(CLUSTER),$(CLUSTER_SDC),$@,$(@D)/$(CLUSTER).stat,svot_partition,$(ECO1_RTL),$(@D)/synth.log)

# BLOCKS
# The patch's new logic and the gates that change the existing logic, as two blocks
# synthesized alone and listed as cells for the ECO stage.
ECO1_BLOCKS := west east
ECO1_BLOCK_RTL = $(addprefix $(ECO1_SOURCES)/rtl/,svot_pkg.sv clock_gate.sv gated_register.sv stall_counters.sv)
ECO1_BLOCK_SDC := constraints/eco1/block.sdc
ECO1_BLOCK_LISTS := $(foreach block,$(ECO1_BLOCKS),$(ECO1_BUILD)/block_$(block).tcl)

eco1-blocks: $(ECO1_BLOCK_LISTS)

.SECONDARY: $(foreach block,$(ECO1_BLOCKS),$(ECO1_BUILD)/block_$(block).v)

$(ECO1_BUILD)/block_%.v: SYNTH_THREADS := $(CLUSTER_THREADS)
$(ECO1_BUILD)/block_%.v: eco/block_%.sv $(ECO1_SOURCES)/patched.sha1 $(ECO1_BLOCK_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call eco1_timed,block_$*,$(call synthesize,eco1_block_$*,$(ECO1_BLOCK_SDC),$@,$(@D)/block_$*.stat,,$(ECO1_BLOCK_RTL) $<,$(@D)/block_$*.log))

$(ECO1_BUILD)/block_%.tcl: $(ECO1_BUILD)/block_%.v scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $< --prefix $(ECO1_PREFIX) --out $@

# Registers keep the patched synthesis's names under their module's instance.
$(ECO1_BUILD)/block_west.tcl: ECO1_PREFIX := u_registers.
$(ECO1_BUILD)/block_east.tcl: ECO1_PREFIX := u_merge.u_output.

# ECO STAGE
# From release 1.1's routed top: the netlist change and placement, then three route
# rounds, each saved.
ECO1_SETTINGS := flow/eco1/settings.tcl $(CLUSTER_SETTINGS)
ECO1_RELEASE := $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/scan_chains_cts.txt
export ECO1_THREADS := 8
eco1_layout = CLUSTER_THREADS=$(ECO1_THREADS) $(CLUSTER_VIEW_ENV) $(call layout,$(1),$(2))
# Each step of the ECO writes its wall time, for the target on the stage's run time.
eco1_timed = mkdir -p $(ECO1_BUILD)/times && start=$$(date +%s) && { $(2); } && \
  echo "$(1) $$(( $$(date +%s) - start ))" > $(ECO1_BUILD)/times/$(1).txt

eco1-edit: $(ECO1_BUILD)/edit.odb

$(ECO1_BUILD)/edit.odb $(ECO1_BUILD)/scan_chains.txt $(ECO1_BUILD)/new_cells_edit.txt &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(ECO1_RELEASE) $(ECO1_BLOCK_LISTS) eco/anchors.txt flow/eco1/edit.tcl $(ECO1_SETTINGS) \
  $(CLUSTER_SDC))
	$(call eco1_timed,edit,$(call eco1_layout,flow/eco1/edit.tcl,$(ECO1_BUILD)/edit.log))

ECO1_ROUTE_INPUTS := flow/eco1/route.tcl $(CLUSTER_FLOW)/extract.tcl $(CLUSTER_REPORTS) $(ECO1_SETTINGS)
$(ECO1_BUILD)/route.odb $(ECO1_BUILD)/route.spef $(ECO1_BUILD)/new_cells_route.txt &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(ECO1_BUILD)/edit.odb $(ECO1_BUILD)/new_cells_edit.txt $(ECO1_ROUTE_INPUTS) $(CLUSTER_SDC))
	$(call eco1_timed,route,ECO1_ROUND=route $(call eco1_layout,flow/eco1/route.tcl,$(ECO1_BUILD)/route.log))

$(ECO1_BUILD)/func.odb $(ECO1_BUILD)/func.spef $(ECO1_BUILD)/new_cells_func.txt &: $(CLUSTER_VIEW_STAMPS) \
  $(call cluster_hashed,$(ECO1_BUILD)/route.odb $(ECO1_BUILD)/route.spef $(ECO1_BUILD)/new_cells_route.txt $(ECO1_ROUTE_INPUTS) $(CLUSTER_SDC))
	$(call eco1_timed,func,ECO1_ROUND=func $(call eco1_layout,flow/eco1/route.tcl,$(ECO1_BUILD)/func.log))

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef \
  $(ECO1_BUILD)/new_cells_final.txt &: $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(ECO1_BUILD)/func.odb \
  $(ECO1_BUILD)/func.spef $(ECO1_BUILD)/new_cells_func.txt \
  $(ECO1_ROUTE_INPUTS) $(CLUSTER_SHIFT_SDC))
	$(call eco1_timed,shift,ECO1_ROUND=shift $(call eco1_layout,flow/eco1/route.tcl,$(ECO1_BUILD)/shift.log))

eco1-route: $(ECO1_BUILD)/final.def

# GDS AND PICTURE
$(ECO1_BUILD)/final.gds: $(call cluster_outside,$(CLUSTER_PART_GDS)) $(word 1,$(CLUSTER_VIEW_STAMPS)) \
  $(call cluster_hashed,$(ECO1_BUILD)/final.def $(CLUSTER_FLOW)/merge_gds.py)
	$(call eco1_timed,gds,klayout -zz -rd def_file=$(ECO1_BUILD)/final.def -rd technology=$(CLUSTER_LAYER_MAP) \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_LEFS) $(word 1,$(CLUSTER_PART_VIEWS))" \
	  -rd gds="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,L R SL)) $(CLUSTER_PART_GDS)" \
	  -rd output=$@ -r $(CLUSTER_FLOW)/merge_gds.py > $(ECO1_BUILD)/gds.log 2>&1)

$(ECO1_BUILD)/final.png: $(call cluster_hashed,$(ECO1_BUILD)/final.def $(CLUSTER_FLOW)/image.tcl)
	IMAGE_DEF=$(ECO1_BUILD)/final.def IMAGE_PREFIX=$(ECO1_BUILD)/final IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(CLUSTER_VIEW_ENV) openroad -exit $(CLUSTER_FLOW)/image.tcl \
	  > $(ECO1_BUILD)/final_picture.log 2>&1

eco1-gds: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.png
eco1: eco1-synth eco1-gds

# OWN CHECKS OF THE ECO
# The release's own checks, run on the ECO's layout, and the ECO's own targets. The
# designed clock nets' wire is compared with release 1.1's final layout, within 1%.
ECO1_CHECKS := $(BUILD)/checks_eco1
ECO1_WIRE_GROWTH_MAX_PCT := 1
ECO1_FLAT = --top svot_cluster --netlist $(ECO1_BUILD)/final.v --netlist $(FLAT_PARTITION_NETLIST) \
  --spef "top=$(ECO1_BUILD)/final.spef" $(foreach instance,$(PARTITION_INSTANCES),--spef "$(instance)=$(FLAT_PARTITION_SPEF)") \
  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)

.PHONY: checks-eco1 check-scan-eco1 check-clock-tree-eco1 check-flat-timing-eco1 check-slvt-eco1 \
  check-x-reset-eco1 check-targets-eco1 check-bad-inputs-eco1

checks-eco1: check-scan-eco1 check-clock-tree-eco1 check-flat-timing-eco1 check-slvt-eco1 check-x-reset-eco1 \
  check-bad-inputs-eco1 check-targets-eco1

check-scan-eco1:
	python3 scripts/scan_shift.py --netlist $(ECO1_BUILD)/final.v --netlist $(SCAN_PARTITION_NETLIST) \
	  --top svot_cluster --chains 10 --clock clk --clock pclk --chain-clock 9=pclk --hold rst_n=1 \
	  --hold presetn=1 --chain-list $(ECO1_BUILD)/scan_chains.txt --balance-pct $(SCAN_BALANCE_PCT) \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(ECO1_CHECKS)/scan

check-clock-tree-eco1:
	python3 scripts/clock_tree_report.py $(ECO1_FLAT) --sdc constraints/svot_cluster/func.sdc \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS) \
	  --wires $(CLUSTER_BUILD)/final.def $(ECO1_BUILD)/final.def \
	  --wire-growth-pct $(ECO1_WIRE_GROWTH_MAX_PCT) --out $(ECO1_CHECKS)/clock

check-flat-timing-eco1:
	python3 scripts/flat_timing.py $(ECO1_FLAT) --mode func=constraints/svot_cluster/func.sdc \
	  --mode shift=constraints/svot_cluster/shift.sdc --out $(ECO1_CHECKS)/flat_timing

check-slvt-eco1:
	python3 scripts/slvt_share.py $(ECO1_BUILD)/final.def $(SLVT_PARTITION_LAYOUT):8 --limit-pct $(SLVT_MAX_PCT)

check-x-reset-eco1: $(ECO1_SOURCES)/patched.sha1
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_tb.sv --top x_after_reset_tb \
	  --design designs/svot_cluster_eco1.json $(CHECK_RTL_MODELS) --simulator '$(CHECK_SIM)' \
	  --out $(ECO1_CHECKS)/x_reset

# ECO TARGETS
# Release 1.1's setup slack at SS (runs/release-1.1.rst) is the figure that the ECO may
# lose at most 20 ps of.
ECO1_TARGETS = --cells-ratio-max 1.5 --hold-min-ps $(TARGET_HOLD_MIN_PS) --setup-before-ps 38.8 \
  --setup-loss-max-ps 20 --flat-hold-min-ps $(TARGET_FLAT_HOLD_MIN_PS) --chain-max $(TARGET_CHAIN_MAX) \
  --stage-max-s 3600

check-targets-eco1: check-scan-eco1 check-flat-timing-eco1
	cat $(sort $(wildcard $(ECO1_BUILD)/times/*.txt)) > $(ECO1_CHECKS)/stage_times.txt
	python3 scripts/eco_targets.py --new-cells $(ECO1_BUILD)/new_cells_final.txt \
	  --synth-before $(CLUSTER_BUILD)/synth/$(CLUSTER).stat --synth-after $(ECO1_SYNTH)/$(CLUSTER).stat \
	  --signoff $(SIGNOFF_BUILD)/svot_cluster-eco1 --flat-timing $(ECO1_CHECKS)/flat_timing \
	  --scan-lengths $(ECO1_CHECKS)/scan/lengths.txt --stage-times $(ECO1_CHECKS)/stage_times.txt $(ECO1_TARGETS)

check-bad-inputs-eco1:
	@$(call must_fail,bad_eco_targets,python3 scripts/eco_targets.py \
	  --new-cells tests/cases/eco_targets_bad/new_cells.txt --synth-before tests/cases/eco_targets_bad/before.stat \
	  --synth-after tests/cases/eco_targets_bad/after.stat --signoff tests/cases/eco_targets_bad/signoff \
	  --flat-timing tests/cases/eco_targets_bad/flat_timing --scan-lengths tests/cases/eco_targets_bad/lengths.txt \
	  --stage-times tests/cases/eco_targets_bad/times.txt $(ECO1_TARGETS),FAIL cells added$(comma) start cells$(comma) hold shift FF)

# IR MAPS OF THE ECO
ir-maps-eco1:
	$(IR_MAP) -rd partition=$(SIGNOFF_BUILD)/svot_partition -rd top=$(SIGNOFF_BUILD)/svot_cluster-eco1 \
	  -rd top_def=$(ECO1_BUILD)/final.def -rd partition_lef=$(IR_PARTITION_LEF) -rd out=$(ECO1_CHECKS)/ir

# HAND-OFF VIEWS OF THE ECO
# As the release's own views, from the ECO's routed top.
ECO1_OWN_VIEWS := $(ECO1_BUILD)/views
ECO1_OWN_VIEW_FILES := $(addprefix $(ECO1_OWN_VIEWS)/$(CLUSTER),.lef .v) \
  $(foreach corner,slow typical fast,$(ECO1_OWN_VIEWS)/$(CLUSTER)_$(corner).lib)
.PHONY: eco1-own-views ir-maps-eco1
eco1-own-views: $(ECO1_OWN_VIEW_FILES)
$(ECO1_OWN_VIEW_FILES) &: $(CLUSTER_VIEW_STAMPS) $(call cluster_hashed,$(ECO1_BUILD)/final.odb \
  $(ECO1_BUILD)/final.spef $(CLUSTER_FLOW)/views.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC))
	mkdir -p $(ECO1_OWN_VIEWS)
	grep -v set_driving_cell $(CLUSTER_SDC) > $(ECO1_OWN_VIEWS)/$(CLUSTER)_model.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(ECO1_OWN_VIEWS)/$(CLUSTER)_model.sdc CLUSTER_VIEW_DIR=$(ECO1_OWN_VIEWS) \
	    CLUSTER_BUILD=$(ECO1_BUILD) PARTITION_LIB_TYPICAL=$(CLUSTER_VIEW_TYPICAL) $(CLUSTER_VIEW_ENV) \
	    $(call layout,$(CLUSTER_FLOW)/views.tcl,$(ECO1_OWN_VIEWS)/views_$$corner.log) || exit 1; \
	done
