# Rehearsal ECO r1 on kedah_esh_b1: netlist patch against the base netlist
# (build/kedah_esh_b1/layout/final.v). Names are those that the netlist
# prints, and each line is explained in eco/r1/README.rst.

# Revision 0x01 to 0x02
tie u_core.u_config.u_revision.g_bit[0] low
tie u_core.u_config.u_revision.g_bit[1] high

# Timer held since the end of the init sweep, on a spare flop:
# seen <= held | (seen & init_done)
# init_done comes from the repair's copy of its QN (rebuffer7797). A pin on
# the register's own QN, far from the spare, failed setup by 23 ps.
flop seen D=eco_seen_next
gate seen_next OAI22x1 A1=%seen:QN A2=@rebuffer7797:Y B1=@u_core.u_timer.held$_SDFF_PP0_:QN B2=@u_core.u_timer.held$_SDFF_PP0_:QN Y=eco_seen_next

# STATUS bit 2: the ID, TIME, DROPPED_TICKS and RING_BUSY_DROPS terms of read
# data bit 2, now also hit_status & seen
gate seen_true INVx2 A=%seen:QN Y=eco_seen
gate bit2_terms INVx2 A=@_070726_:Y Y=eco_bit2_terms
gate bit2_read AOI22x1 A1=@_061373_:Y A2=eco_seen B1=eco_bit2_terms B2=eco_bit2_terms Y=eco_bit2_read_n
move @_070727_:C2 eco_bit2_read_n
