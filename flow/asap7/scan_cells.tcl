# Scan cells on ASAP7

# Scan twin of each flop that synthesis maps to, in every threshold flavour.
# SDFH has only QN, so a chain inverts its data at every stage.
set scan_twins {}
foreach flavour {L R SL} {
  foreach drive {1 2 3} {
    dict set scan_twins DFFHQNx${drive}_ASAP7_75t_$flavour SDFHx${drive}_ASAP7_75t_$flavour
  }
}
set scan_pins {data SI enable SE output QN clock CLK}

# Lockup latch, transparent while its clock is low
set lockup_cell DLLx1_ASAP7_75t_L
set lockup_pins {data D clock CLK output Q}
set lockup_tie_high {}

# Buffers between the scan ports and the chains
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_buffer_pins {input A output Y}
