# Slice instances without parameters

# Drop the parameter values that the front end copies onto each slice, because the netlist readers refuse them.
setparam -unset CLASSES -unset QUEUES -unset QBITS t:ibuf_slice
