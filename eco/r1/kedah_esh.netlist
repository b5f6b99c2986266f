# Rehearsal ECO r1 on kedah_esh: netlist patch against the base netlist
# (build/layout/final.v). Names are those that the netlist prints, and each
# line is explained in eco/r1/README.rst.

# Revision 0x01 to 0x02
tie u_config.u_revision.g_bit[0] low
tie u_config.u_revision.g_bit[1] high

# Timer held since the end of the init sweep, on a spare flop:
# seen <= held | (seen & init_done)
flop seen D=eco_seen_next
gate seen_true INVx2 A=%seen:QN Y=eco_seen
gate seen_kept NAND2x1 A=eco_seen B=@_074138_:Y Y=eco_seen_kept_n
gate seen_next NAND2x1 A=eco_seen_kept_n B=@u_timer.held$_SDFF_PP0_:QN Y=eco_seen_next

# STATUS bit 2: the ID, TIME, RING_BUSY_DROPS and bank 0 counter 4 terms of
# read data bit 2, now also hit_status & seen
gate bit2_terms INVx2 A=@_102641_:Y Y=eco_bit2_terms
gate bit2_read AOI22x1 A1=@_107075_:Y A2=eco_seen B1=eco_bit2_terms B2=eco_bit2_terms Y=eco_bit2_read_n
move @_111386_:A eco_bit2_read_n
