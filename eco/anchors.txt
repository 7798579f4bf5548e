# Existing nets that the ECO's blocks join: block, port, action, kind, reference.
# join: the port joins the net on the pin (pin CELL/PIN), or the net of a top port seen
# through its input buffer (in PORT) or ahead of its output buffer (out PORT).
# take: the pin leaves its net for the port's net.
# The scan flops drive only QN, so a register's value arrives inverted.

# EAST PORT CONDITION
east east_reset join pin u_core_reset_tree.leaf_rst_n\[13\]$_DFF_P_/QN
east ivl_valid join out ivl_valid
east ivl_ready join in ivl_ready

# COUNTERS
west west_reset join pin u_core_reset_tree.leaf_rst_n\[8\]$_DFF_P_/QN
west ray_valid join in ray_valid
west ray_ready join out ray_ready
west scan_mode join pin u_registers.u_snapshot.u_gate.u_icg/SE
west snapshot_enable join pin u_registers.u_snapshot.u_gate.u_icg/ENA

# COUNT REGISTERS AND READS
west apb_reset join pin u_apb_reset_tree.leaf_rst_n$_DFF_P_/QN
west sync_n_inverted join pin u_apb_reset.sync_n$_DFF_P_/QN
west held_n_inverted join pin u_apb_reset.held_n$_DFF_P_/QN
west held_d1_n_inverted join pin u_apb_reset.held_d1_n$_DFF_P_/QN
west pready_inverted join pin u_registers.apb_pready$_DFFE_PP_/QN
west waiting_inverted join pin u_registers.waiting$_DFFE_PP_/QN
west acknowledge_inverted join pin u_registers.u_acknowledge_sync.q$_DFF_P_/QN
west answer_error_inverted join pin u_registers.answer_error$_DFFE_PP_/QN
west hold_snapshot_inverted join pin u_registers.hold_snapshot$_DFFE_PP_/QN
west psel join in apb_psel
west pwrite join in apb_pwrite
west paddr[11:2] join in apb_paddr[{i}]
west prdata_old[31:0] join pin u_registers.apb_prdata\[{i}\]$_DFFE_PP_/D
west prdata_new[31:0] take pin u_registers.apb_prdata\[{i}\]$_DFFE_PP_/D
west pslverr_old join pin u_registers.apb_pslverr$_DFFE_PP_/D
west pslverr_new take pin u_registers.apb_pslverr$_DFFE_PP_/D
