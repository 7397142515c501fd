# Taps
# Rows are cut back by the keep-out around every macro first. A tap left inside a hard
# keep-out fails the legality check of detailed placement (DPL-0004).
source $::env(AISRX_FLOORPLAN)

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::aisrx_keepout -halo_width_y $::aisrx_keepout
