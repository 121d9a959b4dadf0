R10: first detailed route, ECO and finish
=========================================

Run in a clean export of commit 4878c92 (``make global_route THREADS=8``),
continued in exports of 9d48b2c (detailed route) and 38b286e (ECO, finish,
views and ``make signoff``). The stages that ran at the earlier commits have
the same inputs at the later ones, so their content stamps held and they were
not run again.

Routing fixes from R08
----------------------

R08 overflowed in the buffer column's channels and its clock spread grew from
0.44 to 1.27 ns at global route. Three changes went in for this run.

* Partial placement blockages hold the two channels and the gap between the
  pairs to 40% during global placement. They are removed before detailed
  placement, which takes every blockage as a hard one (DPL-0036 in the first
  attempt at a3b0499).
* Clock nets route on Metal4 and Metal5 only, the layers of their estimate,
  and Metal3 keeps 65% of its tracks for global routing.
* The flow reads the functional SDC with ``scan_mode`` free, so that the scan
  enable (12,640 loads) and the reset bypass get buffer trees and shift paths
  get hold repair. Its first attempt started repair from -14 ns on paths from
  ``scan_mode`` and from ``scan_en`` budgets given against another domain's
  clock. ``scan_mode`` is false in the flow only, and each budget of
  ``scan_en`` is now timed to its own domain's registers.

.. list-table::
   :header-rows: 1

   * - placement density
     - R09
     - R10
   * - receive channel
     - 35.5%
     - 17.7%
   * - gap between the pairs
     - 31.6%
     - 13.5%
   * - transmit channel
     - 42.2%
     - 21.3%
   * - east of the column (reference)
     - 50.3%
     - 50.4%

Figures by stage
----------------

Slow corner, flow SDC. Placement, tree and global route use the flow's
estimates; finish uses OpenRCX at nominal RC.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - failing
     - hold slow / fast (ns)
     - note
   * - placement
     - -0.322
     - -1.831
     - 28
     - -0.458 / -0.187
     - 92,549 cells, 50.8%
   * - clock tree
     - -0.244
     - -2.955
     - 24
     - +0.067 / +0.043
     - ``clk_core`` mean 2.606, spread 0.484
   * - global route
     - -0.636
     - -65.5
     - 308
     - -0.165 / -0.128
     - overflow 0 (R08: 871), spread 0.576
   * - detailed route
     - -2.68
     - -70.4
     - 339
     - -0.19
     - 0 router violations, 20 antenna nets
   * - ECO
     - -0.683
     - -10.9
     - 34
     - +0.030
     - resizer's own figures after repair
   * - finish
     - -0.497
     - -8.514
     - 28
     - +0.136 / -0.037
     - 0 antenna nets

The detailed-route row is OpenRCX with the slow corner's capacitance scaled
by 1.12, as the ECO reads it. The global route had no overflow::

   Metal2          326440        192401           58.94%             0 /  0 /  0
   Metal3          791913        425375           53.71%             0 /  0 /  0
   Metal4          803994        183871           22.87%             0 /  0 /  0
   Metal5          966263        140691           14.56%             0 /  0 /  0

The detailed router started from 26,329 violations and reached none after
its sixth iteration, in 23 minutes on 8 threads.

Diagnosis
---------

After extraction the worst path ran from the hub's ``return_sel[1]`` through
a chain of ``buf_1`` fanout buffers to an ``o21ai_1`` that drove 0.298 pF at a
4.4 ns slew into ``read_data[0][13]``. Its launch clock arrived 3.525 ns after
the edge, against 2.790 at the capture register and a mean of 2.68 at global
route. The layer-RC correlation on this routed database gave the cause of
both::

   layer      nets    layer_rc   median     mean  placement     global         fit
   Metal2      199  1.6912e-04   0.8257   0.8254     0.8871     0.7728  1.3192e-04
   Metal3     3686  1.8283e-04   0.9740   0.9695     0.9875     0.9266  1.7577e-04
   Metal4     1154  1.6645e-04   0.9059   0.9044     0.9053     0.8717  1.4787e-04
   Metal5     1708  8.5743e-05   1.8476   1.8313     0.9353     1.7589  1.6808e-04

The platform's Metal5 capacitance is about half of what OpenRCX extracts, and
Metal5 carries half of the clock tree and the long horizontal nets, so the
flow built and repaired against loads that were too light.

Fixes
-----

* The ECO stage first failed with RSZ-0074, since a routed database keeps no
  global routes for the resizer. It now routes globally again before it
  repairs, and runs ``repair_design`` ahead of setup repair (64 slew, 33
  fanout and 56 capacitance violations, 65 buffers). It then inserted 280 hold
  buffers and rerouted 1,617 nets. The antenna round added diodes on 30 nets
  and left none.
* For R11 the layer capacitances take the fitted values, and the tree is
  built without dummy loads: the cell-use check found 809, 206 of them
  ``sg13g2_inv_1``, which is not a listed clock cell.

Not checked
-----------

* The stage reports from detailed route on count fill cells as cells, so
  their cell count and utilization (291,493 and 97.5%) are not comparable;
  the sign-off run's placement figures are.
* The ECO stage's own report times the global-route estimate, not the
  extraction.
