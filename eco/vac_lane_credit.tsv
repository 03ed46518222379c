# =============================================================================
# vac_lane_credit.tsv : lane packer credit change on spare cells
# =============================================================================
# instance                              pin   net

# In the base, _10492_ (AO32) gives !token_send as the product of the three
# credit flops' QN on A1 to A3, or a product of result_valid's QN and a FIFO
# term on B1 and B2. Its A1 takes !credit[2] & !tok_credit_q
# instead, a NOR of the two existing inverters _14540_ (credit[2]) and
# _14530_ (tok_credit_q), so a captured credit lets the lane send at once.
# The counter's next state already gives an unchanged count when a send
# and a return meet with no credit in hand. All three nets lie on M1 to M3.
spare_00_nor_1                          A     @_14540_/Y
spare_00_nor_1                          B     @_14530_/Y
spare_00_nor_1                          Y     eco_credit_empty
_10492_                                 A1    eco_credit_empty
