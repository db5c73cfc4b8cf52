# =============================================================================
# rc_fitted.tcl
# Wire values before extraction, fitted to extraction
# =============================================================================

# Written by flow/tech/fit_rc.tcl (make fit-rc) from the routed bank_group;
# edits are lost when it runs again. Units are kohm and fF per um.
# Fitted on 7129 data nets of the 2000 worst setup paths and 379 clock nets.
# Mean delay error on those paths: +0.00% global route, -0.00% placement.

# Routing layers
set_layer_rc -layer M1  -resistance 3.12870e-02 -capacitance 2.02976e-01  ;# not routed here, capacitance of M2
set_layer_rc -layer M2  -resistance 2.36841e-02 -capacitance 2.02976e-01
set_layer_rc -layer M3  -resistance 2.49392e-02 -capacitance 1.47806e-01
set_layer_rc -layer M4  -resistance 1.43771e-02 -capacitance 1.60220e-01
set_layer_rc -layer M5  -resistance 1.51398e-02 -capacitance 1.36986e-01
set_layer_rc -layer M6  -resistance 9.46927e-03 -capacitance 1.60828e-01
set_layer_rc -layer M7  -resistance 1.25095e-02 -capacitance 1.47030e-01  ;# not routed here, capacitance of the base table

# Vias
set_layer_rc -via V1  -resistance 1.72000e-02
set_layer_rc -via V2  -resistance 1.72000e-02
set_layer_rc -via V3  -resistance 1.72000e-02
set_layer_rc -via V4  -resistance 1.18000e-02
set_layer_rc -via V5  -resistance 1.18000e-02
set_layer_rc -via V6  -resistance 8.20000e-03
set_layer_rc -via V7  -resistance 8.20000e-03

# Placement estimate
set_wire_rc -signal -resistance 2.77841e-02 -capacitance 1.73855e-01
set_wire_rc -clock  -resistance 1.51398e-02 -capacitance 1.36986e-01
