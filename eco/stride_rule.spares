# ============================================================================
# stride_rule.spares: stride rule of eco/rtl.patch in spare cells
# ============================================================================
# One line per spare cell: a name, its master, its output net and its inputs
# as PIN=SOURCE. A source is a new net of this file, INSTANCE/PIN of the 1.3
# top for the net on that pin, or "tie" for the group's own tie net. A line
# "move INSTANCE/PIN NET" takes a load pin off its net and onto a new one.
#
# Names below: s = dst_stride_register (16-byte units), t = tile_column_register
# (OUT_SIZE width in tiles less one). Both flops store the true value. The
# register_faults[4] and [5] flops reset to 1 and therefore store the inverse
# (their Q is the fault bit low), as does every load of register_faults[4].
#
# The compare s <= t is split into bits 2:0, 4:3 and 6:5, which settle side
# by side, so that no path passes more than three multiplexers. The last one
# picks the lower result when bits 6:3 are equal. The result
# joins the decoder's three reads of register_faults[4] as one a21oi, which
# gives NOT (register_faults[4] OR stride_short), the polarity those loads take.

# ---- bit compares --------------------------------------------------------------
stride_eq1   sg13g2_xnor2_1  stride_eq1   A=u_decoder.dst_stride_register[1]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[1]$_DFFE_PN0P_/Q
stride_eq2   sg13g2_xnor2_1  stride_eq2   A=u_decoder.dst_stride_register[2]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[2]$_DFFE_PN0P_/Q
stride_eq3   sg13g2_xnor2_1  stride_eq3   A=u_decoder.dst_stride_register[3]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[3]$_DFFE_PN0P_/Q
stride_eq4   sg13g2_xnor2_1  stride_eq4   A=u_decoder.dst_stride_register[4]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[4]$_DFFE_PN0P_/Q
stride_eq5   sg13g2_xnor2_1  stride_eq5   A=u_decoder.dst_stride_register[5]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[5]$_DFFE_PN0P_/Q
stride_eq6   sg13g2_xnor2_1  stride_eq6   A=u_decoder.dst_stride_register[6]$_DFFE_PN0P_/Q  B=u_decoder.tile_column_register[6]$_DFFE_PN0P_/Q

# An xnor2 with one input tied low serves as an inverter
stride_t0_n  sg13g2_xnor2_1  stride_t0_n  A=u_decoder.tile_column_register[0]$_DFFE_PN0P_/Q  B=tie

# ---- bits 2:0, s <= t -----------------------------------------------------------
stride_le0   sg13g2_nand2_1  stride_le0   A=u_decoder.dst_stride_register[0]$_DFFE_PN0P_/Q  B=stride_t0_n
stride_le1   sg13g2_mux2_1   stride_le1   S=stride_eq1  A0=u_decoder.tile_column_register[1]$_DFFE_PN0P_/Q  A1=stride_le0
stride_le2   sg13g2_mux2_1   stride_le2   S=stride_eq2  A0=u_decoder.tile_column_register[2]$_DFFE_PN0P_/Q  A1=stride_le1

# ---- bits 6:3, s < t ------------------------------------------------------------
# Pairs 4:3 and 6:5 settle side by side, and bits 6:5 decide unless equal.
stride_t3_n  sg13g2_xnor2_1  stride_t3_n  A=u_decoder.tile_column_register[3]$_DFFE_PN0P_/Q  B=tie
stride_lt3   sg13g2_nor2_1   stride_lt3   A=u_decoder.dst_stride_register[3]$_DFFE_PN0P_/Q  B=stride_t3_n
stride_lt4   sg13g2_mux2_1   stride_lt4   S=stride_eq4  A0=u_decoder.tile_column_register[4]$_DFFE_PN0P_/Q  A1=stride_lt3
stride_t5_n  sg13g2_xnor2_1  stride_t5_n  A=u_decoder.tile_column_register[5]$_DFFE_PN0P_/Q  B=tie
stride_lt5   sg13g2_nor2_1   stride_lt5   A=u_decoder.dst_stride_register[5]$_DFFE_PN0P_/Q  B=stride_t5_n
stride_lt6   sg13g2_mux2_1   stride_lt6   S=stride_eq6  A0=u_decoder.tile_column_register[6]$_DFFE_PN0P_/Q  A1=stride_lt5
stride_eq56  sg13g2_nand2_1  stride_eq56  A=stride_eq5  B=stride_eq6
stride_lt_hi sg13g2_mux2_1   stride_lt_hi S=stride_eq56  A0=stride_lt4  A1=stride_lt6

# ---- bits 6:0, s <= t ----------------------------------------------------------
stride_eq34  sg13g2_nand2_1  stride_eq34  A=stride_eq3  B=stride_eq4
stride_eq63  sg13g2_nor2_1   stride_eq63  A=stride_eq34  B=stride_eq56
stride_le    sg13g2_mux2_1   stride_le    S=stride_eq63  A0=stride_lt_hi  A1=stride_le2

# ---- bits 11:7 zero, OUT_SIZE without fault -------------------------------------
stride_hi_a  sg13g2_nor2_1   stride_hi_a  A=u_decoder.dst_stride_register[11]$_DFFE_PN0P_/Q  B=u_decoder.dst_stride_register[10]$_DFFE_PN0P_/Q
stride_hi_b  sg13g2_nor2_1   stride_hi_b  A=u_decoder.dst_stride_register[9]$_DFFE_PN0P_/Q  B=u_decoder.dst_stride_register[8]$_DFFE_PN0P_/Q
# An o21ai with A2 tied low serves as a NAND of A1 and B1, since the groups
# in reach hold only three NANDs whose output is free of other nets' wires
stride_hi    sg13g2_o21ai_1  stride_hi    A1=stride_hi_a  A2=tie  B1=stride_hi_b
stride_low   sg13g2_nor2_1   stride_low   A=stride_hi  B=u_decoder.dst_stride_register[7]$_DFFE_PN0P_/Q
stride_gate_n sg13g2_o21ai_1 stride_gate_n A1=stride_low  A2=tie  B1=u_decoder.register_faults[5]$_DFFE_PN1P_/Q
stride_gate  sg13g2_inv_2    stride_gate  A=stride_gate_n

# ---- rule bit 4 -----------------------------------------------------------------
stride_fault sg13g2_inv_2    stride_fault A=u_decoder.register_faults[4]$_DFFE_PN1P_/Q
stride_ok    sg13g2_a21oi_1  stride_ok    A1=stride_le  A2=stride_gate  B1=stride_fault

# The frame-start check (_10655_, _15384_) and the error detail (_15474_) read
# the rule bit. The flop's own hold term (_18780_) and the scan chain (SCD of
# register_faults[3]) keep the stored bit.
move _10655_/D  stride_ok
move _15384_/C  stride_ok
move _15474_/A1 stride_ok

