# Renames the scan lockup latch to a name that no step of the flow gives.
s/\bscan_lockup\b/spare_latch/g
