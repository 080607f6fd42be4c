# M8 and M9 resistance for the final report
# The platform leaves the two supply layers without resistance, which stops the
# grid analysis of the final report, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
