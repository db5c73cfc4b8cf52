# =============================================================================
# rc_fitted.tcl
# Wire values before extraction, fitted to extraction
# =============================================================================

# Written by flow/tech/fit_table.tcl (make fit-rc) from sign-off's parasitics
# of the routed bank_group (layout of sign-off run S35) and data_share (layout
# run AY, sign-off run S37); edits are lost when it runs again. This copy
# carries the fit's values to the digits that the wire correlation record
# gives in its section 3 (Fitted Values), since the fit's own output file of
# that run was not kept. Units are kohm and fF per um. Fitted on the half of
# each level's 2000 worst setup endpoints whose name has an even CRC-32; the
# odd half is held out.

# Routing layers
set_layer_rc -layer M1  -resistance 3.13000e-02 -capacitance 1.62200e-01  ;# not routed here: the rules' resistance, capacitance of M2
set_layer_rc -layer M2  -resistance 2.30000e-02 -capacitance 1.62200e-01
set_layer_rc -layer M3  -resistance 2.42000e-02 -capacitance 1.33400e-01
set_layer_rc -layer M4  -resistance 1.39000e-02 -capacitance 1.64600e-01
set_layer_rc -layer M5  -resistance 1.47000e-02 -capacitance 1.40100e-01
set_layer_rc -layer M6  -resistance 9.20000e-03 -capacitance 1.67500e-01
set_layer_rc -layer M7  -resistance 9.70000e-03 -capacitance 1.58700e-01

# Vias
set_layer_rc -via V1  -resistance 1.72000e-02
set_layer_rc -via V2  -resistance 1.72000e-02
set_layer_rc -via V3  -resistance 1.72000e-02
set_layer_rc -via V4  -resistance 1.18000e-02
set_layer_rc -via V5  -resistance 1.18000e-02
set_layer_rc -via V6  -resistance 8.20000e-03
set_layer_rc -via V7  -resistance 8.20000e-03

# Placement estimate
set_wire_rc -signal -resistance 1.49000e-02 -capacitance 1.73900e-01
set_wire_rc -clock  -resistance 1.47000e-02 -capacitance 1.40100e-01
