# =============================================================================
# vac_lane_hash_off.tsv : lane hash-off change on spare cells
# =============================================================================
# instance                              pin   net

# hash-off register, loaded while a configuration entry is in the lookup
# stage. fetch_valid D carries lookup_valid and the lane reset, and _14565_
# drives lookup_cfg, both on M1 to M4 only.
spare_10_nand_0                         A     @fetch_valid$_DFF_P_/D
spare_10_nand_0                         B     @_14565_/Y
spare_10_nand_0                         Y     eco_hash_off_load_n
spare_10_inv_0                          A     eco_hash_off_load_n
spare_10_inv_0                          Y     eco_hash_off_load

# inverted next state: the entry's bit 9 on a load, the register otherwise
spare_10_ao                             A1    eco_hash_off_load
spare_10_ao                             A2    @lookup_record[9]$_DFF_P_/QN
spare_10_ao                             B1    eco_hash_off_load_n
spare_10_ao                             B2    @spare_12_flop/QN
spare_10_ao                             Y     eco_hash_off_next_n

# synchronous reset: _10567_ drives the lane reset, active low
spare_10_inv_1                          A     @_10567_/Y
spare_10_inv_1                          Y     eco_hash_off_reset
spare_10_nor_0                          A     eco_hash_off_next_n
spare_10_nor_0                          B     eco_hash_off_reset
spare_10_nor_0                          Y     eco_hash_off_d

# the register itself: group 12's flop, whose scan link stays on M1 to M3
spare_12_flop                           D     eco_hash_off_d

# rules 1 and 3 off: the candidate is not valid while hash off is set
# (compare_candidate_ok D carries fetch_candidate_ok in the base)
spare_12_nand_0                         A     @compare_candidate_ok$_DFF_P_/D
spare_12_nand_0                         B     @spare_12_flop/QN
spare_12_nand_0                         Y     eco_candidate_ok_n
spare_12_inv_0                          A     eco_candidate_ok_n
spare_12_inv_0                          Y     eco_candidate_ok
compare_candidate_ok$_DFF_P_            D     eco_candidate_ok

# header bit 7 of a configuration token: is_config and the entry's bit 9
# (_12576_ drives the inverted is_config of the flush bit)
spare_00_nor_0                          A     @_12576_/Y
spare_00_nor_0                          B     @result_record[9]$_DFF_P_/QN
spare_00_nor_0                          Y     eco_header_hash_off
spare_00_buf                            A     eco_header_hash_off
spare_00_buf                            Y     eco_header_hash_off_fifo
u_fifo.g_entry[0].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[1].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[2].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[3].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[4].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[5].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[6].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[7].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[8].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[9].value[7]$_DFF_P_      D     eco_header_hash_off_fifo
u_fifo.g_entry[10].value[7]$_DFF_P_     D     eco_header_hash_off_fifo
u_fifo.g_entry[11].value[7]$_DFF_P_     D     eco_header_hash_off_fifo

# token bypass with an empty FIFO: the new header bit joins the FIFO's bit
# (rebuffer119 drives fifo_empty; tok_data[7] D reads the FIFO in the base)
spare_00_ao                             A1    @rebuffer119/Y
spare_00_ao                             A2    eco_header_hash_off
spare_00_ao                             B1    @tok_data[7]$_DFF_P_/D
spare_00_ao                             B2    @tok_data[7]$_DFF_P_/D
spare_00_ao                             Y     eco_token_header_7
tok_data[7]$_DFF_P_                     D     eco_token_header_7
