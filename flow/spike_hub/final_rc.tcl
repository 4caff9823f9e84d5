# the platform leaves m8 and m9 without resistance, which stops the drop
# analysis of the final report; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
