# phu_endpoint routing settings

# The routed ECO timed the ports from the register that the constraints
# picked on the clock stage's estimate, and the routed report from the one
# they pick on the extraction: on runs r33 and r34a the ECO ended at +0.3
# ps and the report found the record outputs at -19.5 and -19.4 ps. A
# margin of 20 ps in the ECO (r34d) left -5.9 ps and a hold miss of 0.6 ps
# on the outputs, so the ECO reads the constraints on an extraction
# instead.
set eco_reference_on_extraction 1

# On that reference the ECO stopped at -4.6 ps on a record output, where
# further sizing gained less than its area's worth (run r34e), so the
# repair works on as the slice's and the top's do
source $::env(LAYOUT_HOOKS)
repair_beyond_estimate
