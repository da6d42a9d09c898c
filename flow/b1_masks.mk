# ----------------------------------------------------------------------
# b1_masks.mk
# Masks that revision B1 may change, by level
# ----------------------------------------------------------------------

# The router lays B1's branches on the metals among them, and the XOR
# fails on a difference in any other mask. The top's wiring is A0's, so
# its list is its partitions'.
B1_MASKS_ids_tile   := V1 M2 V2 M3
B1_MASKS_ids_update := V1 M2 V2 M3
B1_MASKS_ids_slice  := V1 M2 V2 M3
