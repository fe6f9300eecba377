# The platform gives M8 and M9, which carry the top's power mesh, no
# resistance, and the grid analysis of the final report stops on that. These
# are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
