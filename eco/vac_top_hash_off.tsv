# =============================================================================
# vac_top_hash_off.tsv : top hash-off change, bit 9 to the lanes
# =============================================================================
# instance                              pin   net

# In the base each lane port's bit 9 is an AO32, pending0 & beat_data[9] &
# ~beat_cfg | beat_data[137] & ~pending0 (A1 to A3, then B1 and B2). Tying
# its ~beat_cfg input (A1) to one of the other two inputs of its product
# keeps bit 9 of a configuration entry. The input chosen is the one whose
# net already lies on M1 to M4 only.
_14157_                                 A1    @_14157_/A2
_14538_                                 A1    @_14538_/A3
_14671_                                 A1    @_14671_/A3
_14804_                                 A1    @_14804_/A3
