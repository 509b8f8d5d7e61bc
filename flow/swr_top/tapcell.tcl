# Rows of the top

# Cut the rows under the partitions
cut_rows -halo_width_x 0 -halo_width_y 0
