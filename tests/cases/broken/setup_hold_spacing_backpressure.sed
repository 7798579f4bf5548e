# file: rtl/step_scheduler.sv
# run: +test=setup_hold_backpressure
# says: has not stepped again
# Sign-off's surviving control mutant of release 1.6: the backpressure term loses its
# ready count, so the setup hold spacing advances in backpressure cycles as before the
# repair. Only the partitions' step-gap monitor of the bench's own file list sees it.
s/assign backpressure  = (ready_count != '0) \&\& !space_available;/assign backpressure  = 1'b0 \&\& !space_available;/
