# M8 AND M9 RESISTANCE
# The platform gives the power layers no resistance, which stops the flow's
# drop analysis (PSM-0021). The values are the extraction rules' sheet
# resistances per um of the straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
