# OWN CHECKS
CHECKS_BUILD := $(BUILD)/checks
CHECK_PART_BUILD ?= $(BUILD)/partition
CHECK_CLUSTER_BUILD ?= $(BUILD)/cluster
SIGNOFF_BUILD ?= $(BUILD)/signoff

# MODELS
# Gate-level runs use the kit's cell models where they lie and the project's macro models.
CHECK_STDCELLS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS := macros/fakeram_256x64.v macros/fakeregfile_32x46.v macros/fakeregfile_128x64.v
CHECK_GATE_MODELS = $(addprefix --models ,$(wildcard $(CHECK_STDCELLS)/asap7sc7p5t_*_RVT_TT_*.v) \
  $(CHECK_STDCELLS)/empty.v $(CHECK_MACRO_MODELS))
CHECK_RTL_MODELS := $(addprefix --models ,$(CHECK_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.v)

# LIMITS
SLVT_MAX_PCT := 32
CLOCK_INSERTION_MAX_PS := 595
CLOCK_SKEW_MAX_PS := 100
PARTITION_SKEW_MAX_PS := 80
PARTITION_PINS_MAX_PS := 20
# Growth of a designed clock net's wire from its own route step to the final layout.
CLOCK_WIRE_GROWTH_MAX_PCT := 10
# Share of the insertion budget that falls inside a partition, checked on the partition alone.
PARTITION_INSERTION_MAX_PS := 215

# INPUTS
# Each check takes the routed level where there is one and the placed one before that.
SCAN_PARTITION_NETLIST ?= $(firstword $(wildcard $(CHECK_PART_BUILD)/final.v) $(CHECK_PART_BUILD)/placed.v)
SCAN_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_BUILD)/final.v
SCAN_CLUSTER_CHAINS ?= $(CHECK_CLUSTER_BUILD)/scan_chains_cts.txt
X_PARTITION_NETLIST ?= $(CHECK_PART_BUILD)/synth/svot_partition.v
SLVT_PARTITION_LAYOUT ?= $(firstword $(wildcard $(CHECK_PART_BUILD)/final.def) $(CHECK_PART_BUILD)/placed.def)
SLVT_CLUSTER_LAYOUT ?= $(firstword $(wildcard $(CHECK_CLUSTER_BUILD)/final.def) $(CHECK_CLUSTER_BUILD)/place.def)

# Flat timing reads both routed netlists and each level's extracted parasitics. ASAP7 has
# one set of RC rules, so one file serves every corner; a pattern with {corner} in it reads
# a file for each.
FLAT_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_BUILD)/final.v
FLAT_PARTITION_NETLIST ?= $(CHECK_PART_BUILD)/final.v
FLAT_CLUSTER_SPEF ?= $(CHECK_CLUSTER_BUILD)/final.spef
FLAT_PARTITION_SPEF ?= $(CHECK_PART_BUILD)/final.spef
FLAT_CORNERS := SS TT FF
PARTITION_INSTANCES := $(addprefix u_partition_,0 1 2 3 4 5 6 7)
FLAT_DESIGN = --top svot_cluster --netlist $(FLAT_CLUSTER_NETLIST) --netlist $(FLAT_PARTITION_NETLIST) \
  --spef "top=$(FLAT_CLUSTER_SPEF)" $(foreach instance,$(PARTITION_INSTANCES),--spef "$(instance)=$(FLAT_PARTITION_SPEF)") \
  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)

.PHONY: checks ir-maps check-scan check-scan-cluster check-x-reset check-x-reset-partition check-slvt \
  check-slvt-cluster check-clock-tree check-clock-tree-cluster check-flat-timing check-bad-inputs check-targets

checks: check-scan check-scan-cluster check-x-reset check-x-reset-partition check-slvt check-slvt-cluster \
  check-clock-tree check-clock-tree-cluster check-flat-timing check-bad-inputs check-targets

# SCAN SHIFT
check-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_PARTITION_NETLIST) --top svot_partition --chains 8 \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/scan_partition

# Chain 9 is on pclk and the others on clk. Both clocks run together at the shift period,
# and the resets stay high because scan_mode passes them straight to the logic. Every chain
# must match the list that the clock tree stage wrote, and the chains on clk must lie
# within 10% of their mean length.
SCAN_BALANCE_PCT := 10
check-scan-cluster:
	python3 scripts/scan_shift.py --netlist $(SCAN_CLUSTER_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) \
	  --top svot_cluster --chains 10 --clock clk --clock pclk --chain-clock 9=pclk --hold rst_n=1 \
	  --hold presetn=1 --chain-list $(SCAN_CLUSTER_CHAINS) --balance-pct $(SCAN_BALANCE_PCT) \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/scan_cluster

# X AFTER RESET
check-x-reset:
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_tb.sv --top x_after_reset_tb \
	  --design designs/svot_cluster.json $(CHECK_RTL_MODELS) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS_BUILD)/x_reset_cluster

check-x-reset-partition:
	python3 scripts/x_after_reset.py --bench tests/x_after_reset_partition_tb.sv \
	  --top x_after_reset_partition_tb --netlist $(X_PARTITION_NETLIST) $(CHECK_GATE_MODELS) \
	  --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/x_reset_partition

# SLVT SHARE
check-slvt:
	python3 scripts/slvt_share.py $(SLVT_PARTITION_LAYOUT) --limit-pct $(SLVT_MAX_PCT)

# The top's layout holds the partitions as blocks, so their cells count eight times.
check-slvt-cluster:
	python3 scripts/slvt_share.py $(SLVT_CLUSTER_LAYOUT) $(SLVT_PARTITION_LAYOUT):8 --limit-pct $(SLVT_MAX_PCT)

# CLOCK TREE
check-clock-tree:
	python3 scripts/clock_tree_report.py --top svot_partition --netlist $(FLAT_PARTITION_NETLIST) \
	  --spef "top=$(FLAT_PARTITION_SPEF)" --sdc constraints/svot_partition/func.sdc \
	  $(addprefix --corner ,$(FLAT_CORNERS)) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS) \
	  --insertion-ps $(PARTITION_INSERTION_MAX_PS) --block-skew-ps $(PARTITION_SKEW_MAX_PS) \
	  --out $(CHECKS_BUILD)/clock_partition

check-clock-tree-cluster:
	python3 scripts/clock_tree_report.py $(FLAT_DESIGN) --sdc constraints/svot_cluster/func.sdc \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS) \
	  --wires $(CHECK_CLUSTER_BUILD)/clock_route.def $(CHECK_CLUSTER_BUILD)/final.def \
	  --wire-growth-pct $(CLOCK_WIRE_GROWTH_MAX_PCT) --out $(CHECKS_BUILD)/clock_cluster

# FLAT TIMING
check-flat-timing:
	python3 scripts/flat_timing.py $(FLAT_DESIGN) --mode func=constraints/svot_cluster/func.sdc \
	  --mode shift=constraints/svot_cluster/shift.sdc --out $(CHECKS_BUILD)/flat_timing

# RELEASE TARGETS
# The top's own targets of this release, read from the final layout, the scan shift and
# flat timing checks and the top's whole sign-off run, which must all have run first.
# Release 1.0's top cell area and own power (runs/release-1.0.rst) are the figures to beat.
TARGET_HOLD_CELLS_MAX := 2000
TARGET_CHAIN_MAX := 5850
TARGET_HOLD_MIN_PS := 3.9
TARGET_FLAT_HOLD_MIN_PS := 4.6
TARGET_AREA_BEFORE_UM2 := 5025.1
TARGET_POWER_BEFORE_MW := 6.099
TARGETS = --hold-cells-max $(TARGET_HOLD_CELLS_MAX) --chain-max $(TARGET_CHAIN_MAX) \
  --hold-min-ps $(TARGET_HOLD_MIN_PS) --flat-hold-min-ps $(TARGET_FLAT_HOLD_MIN_PS) \
  --area-before-um2 $(TARGET_AREA_BEFORE_UM2) --power-before-mw $(TARGET_POWER_BEFORE_MW)

check-targets: check-scan-cluster check-flat-timing
	python3 scripts/release_targets.py --def $(CHECK_CLUSTER_BUILD)/final.def \
	  --scan-lengths $(CHECKS_BUILD)/scan_cluster/lengths.txt --flat-timing $(CHECKS_BUILD)/flat_timing \
	  --signoff $(SIGNOFF_BUILD)/svot_cluster $(TARGETS)

# IR MAPS
# Maps of both rails at both levels from the whole sign-off runs' voltage tables, and the
# drop of the two levels combined, which must stay within the share that they have together.
# The maps are drawn by KLayout, whose Qt needs a display or the offscreen platform.
IR_SHARE_PCT := 2.4
IR_TOP_DEF ?= $(CHECK_CLUSTER_BUILD)/final.def
IR_PARTITION_LEF ?= $(CHECK_PART_BUILD)/views/svot_partition.lef
IR_MAP = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/ir_map.py -rd share_pct=$(IR_SHARE_PCT)

ir-maps:
	$(IR_MAP) -rd partition=$(SIGNOFF_BUILD)/svot_partition -rd top=$(SIGNOFF_BUILD)/svot_cluster \
	  -rd top_def=$(IR_TOP_DEF) -rd partition_lef=$(IR_PARTITION_LEF) -rd out=$(CHECKS_BUILD)/ir

# BAD INPUTS
comma := ,
# Each script must fail on its bad input, and for the reason given. The spare cell case holds
# a handful of cells, so its spare share fails as well. The line printed says PASS when the
# script rejected its bad input for that reason, and quotes the script's own last line.
must_fail = mkdir -p $(CHECKS_BUILD) && if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
  echo "$(1): FAIL, the bad input passed ($(CHECKS_BUILD)/$(1).log)"; exit 1; fi; \
  if grep -q "$(3)" $(CHECKS_BUILD)/$(1).log; then \
    echo "$(1): PASS, bad input rejected as it must be; the check said: $$(tail -1 $(CHECKS_BUILD)/$(1).log)"; \
  else echo "$(1): FAIL, the bad input was rejected for another reason than \"$(3)\":" \
    "$$(tail -1 $(CHECKS_BUILD)/$(1).log)"; exit 1; fi

check-bad-inputs:
	@$(call must_fail,bad_scan_shift,python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/scan_small.v \
	  --top scan_small --chains 2 $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' \
	  --out $(CHECKS_BUILD)/bad_scan_shift,FAIL chain 1 of 2 shifts wrongly)
	@$(call must_fail,bad_scan_domain,python3 scripts/scan_shift.py \
	  --netlist tests/cases/scan_shift_cluster_bad/scan_pair.v --netlist tests/cases/scan_shift_cluster_bad/scan_block.v \
	  --top scan_pair --chains 3 --clock clk --clock pclk --chain-clock 2=pclk $(CHECK_GATE_MODELS) \
	  --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/bad_scan_domain,FAIL chain 2 leaves pclk)
	@$(call must_fail,bad_scan_record,python3 scripts/scan_shift.py \
	  --netlist tests/cases/scan_shift_lockup_bad/scan_lockup.v \
	  --netlist tests/cases/scan_shift_lockup_bad/scan_lockup_block.v --top scan_lockup --chains 2 \
	  --chain-list tests/cases/scan_shift_lockup_bad/chains.txt $(CHECK_GATE_MODELS) \
	  --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/bad_scan_record,FAIL chain 0 differs from its record)
	@$(call must_fail,bad_scan_spare,python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_spare_bad/scan_spare.v \
	  --top scan_spare --chains 1 $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' \
	  --out $(CHECKS_BUILD)/bad_scan_spare,FAIL spare flop spare_c0_clk_flop_0 is used but in no chain)
	@$(call must_fail,bad_x_after_reset,python3 scripts/x_after_reset.py --bench tests/x_after_reset_partition_tb.sv \
	  --top x_after_reset_partition_tb --netlist tests/cases/x_after_reset_bad/svot_partition.v \
	  $(CHECK_GATE_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --out $(CHECKS_BUILD)/bad_x_after_reset,ivl_valid is x)
	@$(call must_fail,bad_slvt_share,python3 scripts/slvt_share.py tests/cases/slvt_share_bad.def \
	  --limit-pct $(SLVT_MAX_PCT),FAIL 40.0%)
	@$(call must_fail,bad_clock_tree,python3 scripts/clock_tree_report.py --out $(CHECKS_BUILD)/bad_clock_tree \
	  --sinks SS=tests/cases/clock_tree_bad/SS.txt --sinks FF=tests/cases/clock_tree_bad/FF.txt \
	  --insertion-ps $(CLOCK_INSERTION_MAX_PS) --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) \
	  --block-skew-ps $(PARTITION_SKEW_MAX_PS) --block-pins-ps $(PARTITION_PINS_MAX_PS),block pins 25.5 ps)
	@$(call must_fail,bad_clock_wires,python3 scripts/clock_tree_report.py --out $(CHECKS_BUILD)/bad_clock_wires \
	  --sinks SS=tests/cases/clock_tree_bad/SS.txt --insertion-ps $(CLOCK_INSERTION_MAX_PS) \
	  --cluster-skew-ps $(CLOCK_SKEW_MAX_PS) --block-skew-ps $(PARTITION_SKEW_MAX_PS) \
	  --block-pins-ps $(PARTITION_PINS_MAX_PS) --wires tests/cases/clock_wires_bad/tree.def \
	  tests/cases/clock_wires_bad/final.def --wire-growth-pct $(CLOCK_WIRE_GROWTH_MAX_PCT),clock_trunk_0_out grew by 15.0%)
	@$(call must_fail,bad_flat_timing,python3 scripts/flat_timing.py --top small_top \
	  --netlist tests/cases/flat_timing_bad/top.v --netlist tests/cases/flat_timing_bad/block.v \
	  --mode func=tests/cases/flat_timing_bad/top.sdc --corner SS --corner FF --timer '$(CHECK_TIMER)' \
	  --threads $(CHECK_THREADS) --out $(CHECKS_BUILD)/bad_flat_timing,parasitics missing for 3 of 3)
	@$(call must_fail,bad_release_targets,python3 scripts/release_targets.py \
	  --def tests/cases/release_targets_bad/final.def --scan-lengths tests/cases/release_targets_bad/lengths.txt \
	  --flat-timing tests/cases/release_targets_bad/flat_timing --signoff tests/cases/release_targets_bad/signoff \
	  --hold-cells-max 2 --chain-max 12 --hold-min-ps 3.9 --flat-hold-min-ps 4.6 --area-before-um2 12.0 \
	  --power-before-mw 0.001,FAIL hold cells$(comma) longest chain$(comma) hold shift FF$(comma) flat hold)
	@$(call must_fail,bad_spare_check,python3 scripts/spare_check.py --def tests/cases/spare_check_bad/small.def \
	  $(addprefix --lef ,$(CLUSTER_LEFS)) --logic "INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R" \
	  --flop DFFHQNx1_ASAP7_75t_R --flops 1 --tie TIELOx1_ASAP7_75t_R --clock clk \
	  --csv $(CHECKS_BUILD)/bad_spare_check.csv,FAIL (spare share 158.54%$(comma) incomplete group b1$(comma) tie net spare_a0_tie_1 across a gcell edge))
	@$(call must_fail,bad_ir_map,$(IR_MAP) -rd partition=tests/cases/ir_map_bad/partition \
	  -rd top=tests/cases/ir_map_bad/top -rd top_def=tests/cases/ir_map_bad/small_top.def \
	  -rd partition_lef=tests/cases/ir_map_bad/small_block.lef -rd out=$(CHECKS_BUILD)/bad_ir_map,combined VDD 2.571%)
