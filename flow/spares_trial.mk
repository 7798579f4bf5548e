# METAL-ONLY TRIAL OF THE SPARES
# A scratch trial on release 1.3's routed layouts, never released: the cells of one spare
# group at each level are wired into a nearby net of the function by a metal-only edit
# and an incremental route. The partition's group stands in the central channel, the
# top's inside a full stretch of the spine.
SPARES_TRIAL_BUILD := $(BUILD)/spares_trial
SPARES_TRIAL_THREADS := 4
SPARES_TRIAL_GROUP_partition := m2
SPARES_TRIAL_GROUP_cluster := s06
SPARES_TRIAL_ENV_partition := THREADS=$(SPARES_TRIAL_THREADS)
SPARES_TRIAL_ENV_cluster := CLUSTER_THREADS=$(SPARES_TRIAL_THREADS) $(SPARES_VIEW_ENV)

# The resized variant swaps one spare for a weaker inverter of the same footprint, a
# change under the metal that the frozen check must see.
SPARES_TRIAL_RESIZE := spare_m2_inv_1 INVxp67_ASAP7_75t_R

.PHONY: spares-trial-partition spares-trial-cluster spares-trial spares-trial-resized

# CONTENT STAMPS
# The release's databases are stamped without being named as prerequisites, so that make
# never rebuilds release 1.3 from here.
SPARES_TRIAL_HASH := $(SPARES_TRIAL_BUILD)/hash
spares_trial_hashed = $(patsubst %,$(SPARES_TRIAL_HASH)/%.sha1,$(1))

$(SPARES_TRIAL_HASH)/%.sha1: cluster-force
	@test -e $* || { echo "spares trial: $* is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ || sha1sum $* > $@

.PRECIOUS: $(SPARES_TRIAL_HASH)/%.sha1

SPARES_TRIAL_INPUTS := $(SPARES_FLOW)/trial.tcl $(SPARES_FLOW)/settings.tcl flow/spares_trial.mk
spares_trial_inputs = $(call spares_trial_hashed,$(SPARES_BUILD_ROOT)/$(1)/final.odb \
  $(wildcard $(SPARES_BUILD_ROOT)/$(1)/reports/spares_congestion.rpt) $(SPARES_TRIAL_INPUTS) $(2))

# $(call spares_trial,LEVEL,FOLDER,MORE ENVIRONMENT)
spares_trial = mkdir -p $(2) && SPARES_LEVEL=$(1) SPARES_TRIAL_GROUP=$(SPARES_TRIAL_GROUP_$(1)) \
  SPARES_START=$(SPARES_BUILD_ROOT)/$(1)/final.odb SPARES_TRIAL_BUILD=$(2) $(SPARES_TRIAL_ENV_$(1)) $(3) \
  $(call layout,$(SPARES_FLOW)/trial.tcl,$(2)/trial.log)

# TRIALS
$(addprefix $(SPARES_TRIAL_BUILD)/partition/final.,odb def v) &: $(call spares_trial_inputs,partition,$(PART_SETTINGS))
	$(call spares_trial,partition,$(SPARES_TRIAL_BUILD)/partition)

$(addprefix $(SPARES_TRIAL_BUILD)/cluster/final.,odb def v) &: $(call spares_trial_inputs,cluster,$(CLUSTER_SETTINGS))
	$(call spares_trial,cluster,$(SPARES_TRIAL_BUILD)/cluster)

$(addprefix $(SPARES_TRIAL_BUILD)/partition_resized/final.,odb def v) &: \
  $(call spares_trial_inputs,partition,$(PART_SETTINGS))
	$(call spares_trial,partition,$(SPARES_TRIAL_BUILD)/partition_resized,SPARES_TRIAL_RESIZE='$(SPARES_TRIAL_RESIZE)')

spares-trial-partition: $(SPARES_TRIAL_BUILD)/partition/final.def
spares-trial-cluster: $(SPARES_TRIAL_BUILD)/cluster/final.def
spares-trial-resized: $(SPARES_TRIAL_BUILD)/partition_resized/final.def
spares-trial: spares-trial-partition spares-trial-cluster
