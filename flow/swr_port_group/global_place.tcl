# After global placement

# Stitch the scan chains by location
source $::env(SCAN_STITCH_TCL)

# Join the supplies of the port buffers added before placement
global_connect
