# phu_slice routing settings

# Repair on the global routes took 25 minutes and moved setup from -173.8
# to -163.8 ps in run r07, so the slice skipped it until run r16. Then
# nothing repaired the slice's setup between its clock stage and the
# routed ECO, which repaired hold alone (r14: -53.7 ps behind the tree,
# -98.6 ps routed, with a write-data net of 20.7 fF on an INVx1). The top's
# repair there, with the crosstalk cures off, took -91.2 to -40.2 ps (run
# r16c), so the slice repairs there again, at the top's price of area.
source $::env(LAYOUT_HOOKS)
repair_beyond_estimate
