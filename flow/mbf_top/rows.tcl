# rows stop 12.6 um beside each macro, which also empties the 24.96 um
# channels between the tiles, and two rows above and below, so the
# registers at the SRAMs' pins sit close to them
cut_rows -halo_width_x 12.6 -halo_width_y 7.56
