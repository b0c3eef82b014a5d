# Rows
# The kit has no tap or end cells. Rows are cut around each macro by its
# halo, so no standard cell is placed within the halo.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
