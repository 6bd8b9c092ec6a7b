# Rows stop 40 um short of each SRAM
cut_rows -halo_width_x 40 -halo_width_y 40
