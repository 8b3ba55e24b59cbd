# phu_endpoint routing settings

# The routed ECO times the ports from the register that the constraints
# picked as the reference on the clock stage's estimate, and the routed
# report from the one it picks on the extraction. On run r34 the ECO ended
# at +0.3 ps and the report found the record outputs at -19.4 ps (r33:
# +0.3 and -19.5 ps), captured at the new reference's early clock. The
# ECO therefore asks for 20 ps of setup.
set setup_margin 20
