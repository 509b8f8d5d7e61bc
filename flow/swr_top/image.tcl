# Layout picture of the placed top

read_db $::env(IMAGE_ODB)

# Draw the die 1300 pixels across, where the cells still show, with the partitions, cells and pins but without the grid
save_image -width 1300 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
