# UPPER METALS

# The platform's wire values end at M7, and the drop analysis stops on the M8
# and M9 straps without a resistance. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
