# Partition settings with bank 0 unmirrored, its pins facing away from the lookup channel
export BANK_ORIENTATIONS = R0 R0
