# Scan cells on IHP SG13G2

# Scan twin of each flop that synthesis maps to
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_pins {data SCD enable SCE output Q clock CLK}

# Lockup latch, transparent while its gate is low. Its reset is held off by
# a tie cell of its own.
set lockup_cell sg13g2_dllrq_1
set lockup_pins {data D clock GATE_N output Q}
set lockup_tie_high {cell sg13g2_tiehi output L_HI input RESET_B}

# Buffers between the scan ports and the chains
set port_buffer_cell sg13g2_buf_4
set port_buffer_pins {input A output X}
