source $::env(FLOW_REPO)/flow/common/scan_stitch.tcl

# The enable tree is built once the loads have their places. Until then the port's net
# is kept from port buffering and repair, which would string buffers along it.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
