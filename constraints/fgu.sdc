# Layout constraints

# Lay out against functional mode. scan_en stays free there, so the scan
# paths get their hold repair together with the functional ones.
source constraints/fgu_func.sdc
