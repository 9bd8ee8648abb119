# Layer RC for the estimate after global route, read after the platform's values

# With the platform's values, the estimate's worst setup slack on top run 10 was 46 ps above
# the extraction's. Each value below is the platform's, scaled by the median ratio of extracted
# to estimated R or C over the signal nets of that run that lie mostly on the layer. The ratio
# takes in the coupling in the dense center and the extra vias of the detailed route. M1 and
# the vias keep the platform's values.
set_layer_rc -layer M2 -resistance 4.14e-02 -capacitance 2.05e-01
set_layer_rc -layer M3 -resistance 3.35e-02 -capacitance 1.67e-01
set_layer_rc -layer M4 -resistance 2.20e-02 -capacitance 2.18e-01
set_layer_rc -layer M5 -resistance 1.87e-02 -capacitance 1.78e-01
set_layer_rc -layer M6 -resistance 1.51e-02 -capacitance 2.11e-01
set_layer_rc -layer M7 -resistance 1.21e-02 -capacitance 1.80e-01
