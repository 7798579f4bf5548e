# file: rtl/ray_setup.sv
# run: +test=registers
# Slot 28 is taken whenever setup points at it, with or without a new ray.
s/if (setup_load \&\& (setup_slot == SLOT_BITS'(slot))) begin/if ((setup_load || slot == 28) \&\& (setup_slot == SLOT_BITS'(slot))) begin/
