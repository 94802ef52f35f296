# amur_rlb fill, ECO and views

# Filler cells of every Vt, widest first
# The placer fills each gap with the Vt of its neighbours, so that the implant layers stay continuous.
set filler_cells {}
foreach flavour {R L SL} { lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Via resistance in ohms for extraction, from the platform's wire model
# The technology LEF gives none, so extraction would count every via as a short.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

