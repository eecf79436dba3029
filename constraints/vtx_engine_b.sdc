# Vertex engine, revision B limits

# Tighten hold and transition
# Revision B reads this after each mode's own file: 10 ps of hold uncertainty
# and a 110 ps transition limit at every corner.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
