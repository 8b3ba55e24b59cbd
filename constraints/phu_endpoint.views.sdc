# phu_endpoint as its timing views are written (ps, fF): mode func with scan_en free

source [file join [file dirname [info script]] phu_endpoint.func.sdc]

# One view serves the top in both modes, so scan_en is freed here to keep the
# scan paths in it: clk to scan_out through each chain's last flop and its
# gate, and the checks on scan_en and scan_in. The top holds scan_en at 0 in
# mode func by its own case analysis.
unset_case_analysis [get_ports scan_en]
