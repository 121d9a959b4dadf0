R17: rebuild of release 1.0
===========================

``make signoff THREADS=8`` in a clean export of the commit tagged ``v1.0``
(707fbdc), with an empty build folder, run once without a stop: 15:10 to
17:36 UTC. The build files equal those of b35fc16 (R16), and the run was made
to show that release 1.0 rebuilds from its own checkout to the same result.
It ran without ``--record``, so the sign-off's ``record`` check compared its
figures with R16's runs/signoff.csv.

Every stage gave R16's figures: placement -0.054 ns, tree -0.184 ns, global
route -0.320 ns, the two ECO rounds changed 88 and 12 instances and routed 169
and 34 nets again, and the finish read -0.091 ns.

::

   SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

Its 17 recorded figures matched R16's (``record`` passed), and the final
netlist, the abstract LEF and the GDS are byte for byte equal to R16's. So
the flow repeats exactly at a fixed thread count, and release 1.0's own
checkout gives the signed-off block.

The own checks gave R16's results: every one passes except the floorplan
check, which fails on utilization (53.6% against 52%), the listed miss.
