# SETUP REPAIR AT PLACEMENT
# Placement is judged by its slack, so setup is repaired here from placement
# parasitics, and detailed placement legalizes the new buffers. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
