# revision 0x23
move u_decode.u_config_tie_8.u_low/L to u_decode.u_config_tie_8.u_high/H

# status bit 0 from the decode's spare flop, which stores a one in reset, so that QN reads zero
move u_decode.u_config_tie_16.u_low/L to u_spares.u_register_decode.u_flop_0/QN
connect u_spares.u_register_decode.u_flop_0/D to u_spares.u_register_decode_tie.u_high/H

# the flop's gate opens in reset, through the nearest group's inverter on the buffered rst_n
connect u_spares.u_register_decode.u_gate.u_icg/ENA to u_spares.logic_group[1].u_logic.u_inv_0/Y
connect u_spares.logic_group[1].u_logic.u_inv_0/A to input138/Y
