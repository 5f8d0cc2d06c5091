# Metal5 capacitance for the top's estimates

# The platform gives Metal5 0.086 fF/um. A fit of the extracted wire capacitance of 10,539 routed
# top nets against their length on each layer (r2 0.95) gave 0.211 fF/um on Metal5, with Metal2 to
# Metal4 within 15% of the platform's figures. With the platform's figure, repair on the global
# routes left partition outputs at 0.66 ns that the extracted top read at 1.46 ns.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.11E-04
