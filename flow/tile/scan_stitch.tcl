# ---------------------------------------------------------------------------
# scan_stitch.tcl  Tile chains by location, then port buffers
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
scan_stitch [scan_flops $block] scan_in scan_out 0 $::env(TILE_SCAN_CHAINS) $::env(SCAN_MAX_LENGTH)

# The flow leaves the ports unbuffered until now, so that the chains join
# the ports themselves and not buffers of constants.
buffer_ports -buffer_cell $::env(TILE_PORT_BUFFER)
