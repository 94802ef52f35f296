# amur_rlb fill, ECO and views

# Filler cells of every Vt, widest first
# The placer fills each gap with the Vt of its neighbours, so that the implant layers stay continuous.
set filler_cells {}
foreach flavour {R L SL} { lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Via resistance in ohms for extraction, from the platform's wire model
# The technology LEF gives none, so extraction would count every via as a short.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}


# Most markers that the full detailed route may leave for the ECO stage to route again with its repair
# Run F2's 24 passes left 2 (a short and a spacing at bank 4's mouth), and the repair had waited for none.
set eco_marker_limit 20

# Repair on the extracted wires
# After the repair the stage routes the whole design again. In run E1 that took 2 h 20 min and left 2 shorts, which
# the stage does not yet route again, and the extracted slack was -290.7 ps setup and -13.5 ps hold, against
# -404.7 and -68.6 ps unrepaired (runs/top_eco_reroute.rst). The top is taken to its final database without the
# repair until the stage clears its own route's markers.
set eco_repair 0

# Detailed routing passes of the ECO, as many as the detailed route stage's
set eco_droute_passes 23
