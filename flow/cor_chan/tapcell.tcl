# ROWS
# The halo keeps the SRAM pins reachable and the placer clear of the macros' edges.
cut_rows -halo_width_x 9.12 -halo_width_y 7.56
