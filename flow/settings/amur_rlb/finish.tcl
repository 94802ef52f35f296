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

# Congestion rounds of the ECO's incremental global route
# Run F2's ECO, with the router's default rounds, printed nothing for 60 minutes over 17,005 changed nets. The
# detailed route that follows clears a few overflowed edges.
set eco_congestion_iterations 5

# Repair on the extracted wires
# Run T2's ECO repaired setup to -237.7 ps and hold to +21.0 ps at SS (FF +10.0 ps) with 3,130 hold buffers, but the
# incremental global route of the 8,416 nets that it touched printed nothing for over 40 minutes. The top is taken
# to its final database without the repair until that route is bounded.
set eco_repair 0
