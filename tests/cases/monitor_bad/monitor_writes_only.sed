# file: tb/svot_cluster_tb.sv
# run: +test=access_error
# says: transfers and
# The monitor takes the setup phase of writes alone, as the condition of release 1.4's
# monitor did, so it counts no read; only the end-of-run check sees it.
s/^    end else if (bus_psel === 1'b1 && bus_penable === 1'b0) begin$/    end else if (bus_psel === 1'b1 \&\& bus_penable === 1'b0 \&\& bus_pwrite === 1'b1) begin/
