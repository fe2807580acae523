# Supplies of repair cells

# Timing repair after global placement adds buffers that the flow only
# joins to the supplies at its final report, so join them here.
global_connect
