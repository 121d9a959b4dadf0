# SETUP MARGINS
# Each stage repairs setup to the period less its margin (ns). A margin covers the gap measured
# on the final run between that stage's worst slack and the extracted sign-off slack, and
# checks/stage_margins.py fails where it does not. The plan derives the figures.
set setup_margin(synthesis) 2.4
set setup_margin(place) 0.3
set setup_margin(cts) 0.3
set setup_margin(global_route) 0.1

# The ECO repairs the routed database on its extracted parasitics, with changed nets estimated
# from placement. In R15 the second round repaired the worst path to +0.017 ns on that estimate,
# and it came out at -0.035 ns once those nets were routed and extracted: a 52 ps loss, which
# this margin covers. checks/stage_margins.py does not time it, since the ECO's own estimate is
# written only to its log.
set setup_margin(eco) 0.1
