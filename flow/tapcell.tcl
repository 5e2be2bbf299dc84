# Rows and taps

# Rows stop 5 um short of every macro. A row segment under 14 um wide would hold cells out of reach of
# any tap, so such segments (the strips between the lane SRAMs) are removed and stay routing channels.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 14

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
