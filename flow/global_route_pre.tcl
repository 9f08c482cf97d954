# Global-route stage, before routing: the buffers that the scan re-stitch left without a load go, then the
# layers' capacity is set
source $::env(BELAY_FLOW)/unloaded_buffers.tcl
source $::env(BELAY_FLOW)/grt_layers.tcl
