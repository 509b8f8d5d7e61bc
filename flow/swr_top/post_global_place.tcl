# Scan chains and channels

# Stitch the top's own chains by location
source $::env(SCAN_STITCH_TCL)

# Clear the channels before timing repair and legalisation
source $::env(TOP_FLOW)/channels.tcl
