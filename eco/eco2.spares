# ============================================================================
# eco2.spares  ECO 2 feedback trip in spare-cell kinds
# ============================================================================

# nets of the routed database that the gates take
unknown wdata   net u_core.u_ring.req_wdata[4]
unknown marker  net u_core.u_frontend.stat_marker_err
unknown write   the CTRL write enable
unknown request value ~{u_core.u_regs.state[0]} & ~{u_core.u_regs.state[1]} & ({u_core.u_regs.ack_toggle} ^ {u_core.u_regs.u_req_sync.stage2})
unknown writing value ~{u_core.u_regs.state[0]} & ~{u_core.u_regs.state[1]} & ({u_core.u_regs.ack_toggle} ^ {u_core.u_regs.u_req_sync.stage2}) & {u_core.u_ring.req_write}
unknown ctrl    value ~{u_core.u_ring.req_addr[0]} & {u_core.u_ring.req_addr[1]} & ~{u_core.u_ring.req_addr[2]} & ~{u_core.u_ring.req_addr[3]} & ~{u_core.u_ring.req_addr[4]} & ~{u_core.u_ring.req_addr[5]} & ~{u_core.u_ring.req_addr[6]} & ~{u_core.u_ring.req_addr[7]} & ~{u_core.u_ring.req_addr[8]} & ~{u_core.u_ring.req_addr[9]} & ~{u_core.u_ring.req_addr[10]} & ~{u_core.u_ring.req_addr[11]}

# FB_TRIP register and its load multiplexer
register u_core.u_regs.cfg_fb_trip trip_next
gate mux2  trip_next   A0=%u_core.u_regs.cfg_fb_trip  A1=?wdata  S=?write

# FB_ON cleared while the trip holds
gate nand2 trip_clear  A=trip_next  B=?marker
gate and2  fb_on_next  A=@u_core.u_regs.cfg_fb_on/D  B=trip_clear
sink u_core.u_regs.cfg_fb_on/D fb_on_next

# CTRL bit 4 on the read path, where the old answer is 0
gate xor2  reading     A=?request  B=?writing
gate and2  ctrl_read   A=?ctrl  B=reading
gate mux2  answer_bit4 A0=@u_core.u_regs.ack_rdata[4]/D  A1=%u_core.u_regs.cfg_fb_trip  S=ctrl_read
sink u_core.u_regs.ack_rdata[4]/D answer_bit4

# REVISION 1.2: bit 0 to its tie-low cell, bit 1 to its tie-high cell
tie u_core.u_regs.u_revision.g_bit[0] 0
tie u_core.u_regs.u_revision.g_bit[1] 1
