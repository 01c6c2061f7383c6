# M8 and M9 carry power only and have no resistance in the platform, which stops the
# final report's drop analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
