# phu_slice routing settings

# Repair on the global routes took 25 minutes here and moved setup from
# -173.8 to -163.8 ps and hold not at all (run r07), so the slice skips it
set repair_at_global_route 0
