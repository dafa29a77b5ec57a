# Repair buffers added during placement join the supply nets here, since the
# grid's global connection ran before they existed.
global_connect
