# Final report settings

# Give the power mesh layers a resistance, as the drop analysis needs one
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
