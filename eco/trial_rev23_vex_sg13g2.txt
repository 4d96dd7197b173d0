# revision 0x23
move u_decode.u_config_tie_8.u_low/L_LO to u_decode.u_config_tie_8.u_high/L_HI

# status bit 0 from the decode's spare flop, which clears in reset
move u_decode.u_config_tie_16.u_low/L_LO to u_spares.u_register_decode.u_flop_0/Q

# the flop's gate opens in reset, through the nearest group's inverter on the buffered rst_n
connect u_spares.u_register_decode.u_gate.u_icg/GATE to u_spares.logic_group[6].u_logic.u_inv_0/Y
connect u_spares.logic_group[6].u_logic.u_inv_0/A to input4000/X
