# Rows stop a few microns short of every macro, so that its pins keep room for vias.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y)
