# upp_part after detailed placement: supplies of the cells added since the grid
# Repair buffers and the scan port buffers come after pdngen, so their VDD and VSS
# pins are joined here by the grid's global connection rules.
global_connect
