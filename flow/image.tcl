# Layout picture for the run records

read_db $::env(DAU_DB)

# Hide the supply straps so that the cells and signal wires show
save_image -width 900 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(DAU_IMAGE)
puts "image: $::env(DAU_IMAGE) from $::env(DAU_DB)"
