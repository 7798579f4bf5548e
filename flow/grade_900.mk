# 900 MHZ GRADE
# Both grades are laid out from the same RTL and bench (make ghz-sources). The 900 MHz grade
# runs the 1 GHz grade's make rules and stage scripts in a build folder of its own, with the
# 900 MHz constraints, and grade files that keep release 1.1's partition core and release
# 1.4's top pins, so that it takes the place of the earlier 900 MHz layouts in the chip.
G900_BUILD := $(BUILD)/g900
G900_SIGNOFF_PART := $(SIGNOFF_BUILD)/$(PART)-900
G900_SIGNOFF_TOP := $(SIGNOFF_BUILD)/$(CLUSTER)-900
G900_ARGS = GHZ_BUILD=$(G900_BUILD) GHZ_SOURCES=$(GHZ_SOURCES) GHZ_DESIGN=900 GHZ_PERIOD_NS=1.111 \
  GHZ_PART_SDC=constraints/$(PART)/func.sdc GHZ_PART_SHIFT_SDC=constraints/$(PART)/shift.sdc \
  GHZ_CLUSTER_SDC=constraints/$(CLUSTER)/func.sdc GHZ_CLUSTER_SHIFT_SDC=constraints/$(CLUSTER)/shift.sdc \
  GHZ_PART_GRADE=$(PART_FLOW)/grade_900.tcl GHZ_CLUSTER_GRADE=$(CLUSTER_FLOW)/grade_900.tcl \
  GHZ_SIGNOFF_PART=$(G900_SIGNOFF_PART) GHZ_SIGNOFF_TOP=$(G900_SIGNOFF_TOP) GHZ_OTHER=$(GHZ_BUILD) \
  GHZ_POWER_CONFIGS="signoff/$(PART)_900.toml signoff/$(CLUSTER)_900.toml" GHZ_LIMITS_SUFFIX= \
  HANDOFF_GHZ=$(BUILD)/handoff

.PHONY: g900-layouts checks-g900 g900-ci

g900-layouts:
	$(MAKE) ghz-layouts $(G900_ARGS)

# OWN CHECKS
# The checks of the grade's layouts; those of the shared RTL and bench run with the 1 GHz
# grade's.
checks-g900:
	$(MAKE) -k $(GHZ_LAYOUT_CHECKS) $(G900_ARGS)

# CI
# The partition through placement with its floorplan rules, the early sign-off of the
# placed layout and the proof that its netlist equals the RTL, then the top through
# placement on the placed partition's abstract, with the early sign-off of the top.
G900_PART := $(G900_BUILD)/partition
G900_TOP := $(G900_BUILD)/cluster
g900-ci:
	$(MAKE) ghz-ci $(G900_ARGS)
	$(MAKE) ghz-part-equiv $(G900_ARGS)
	$(MAKE) ghz-cluster-ci $(G900_ARGS)
	signoff run signoff/$(CLUSTER)_900.toml --early $(G900_TOP)/place.def \
	  -D partition_lef=$(G900_TOP)/$(PART).lef --out $(G900_BUILD)/signoff_early_cluster
