# SETUP MARGINS
# Each stage repairs setup to the period less its margin (ns). A margin covers the gap measured
# on the final run between that stage's worst slack and the extracted sign-off slack, and
# checks/stage_margins.py fails where it does not. The plan derives the figures.
set setup_margin(synthesis) 2.4
set setup_margin(place) 0.3
set setup_margin(cts) 0.3
set setup_margin(global_route) 0.1
