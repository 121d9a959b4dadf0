R12: wider channels, port buffers and bounded scan paths
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean export of commit
6f41578, with an empty build folder. Against R11 the buffer column's channels
are 32 rows high instead of 21, every switching port has a buffer, and the
crossing bounds of the SDC start at registers. The run reached GDS, the views
and a whole sign-off report in both modes in 2 h 10 min (sign-off alone 58 min, most of it in DRC).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - R11 WNS (ns)
     - R12 WNS (ns)
     - R12 TNS (ns)
     - R12 hold slow / fast (ns)
     - note
   * - placement
     - -0.218
     - -0.139
     - -0.511
     - -0.475 / -0.195
     - 194 input and 222 output buffers
   * - clock tree
     - -0.170
     - -0.141
     - -1.344
     - +0.084 / +0.043
     - ``clk_core`` spread 0.461
   * - global route
     - -3.303
     - -0.675
     - -35.3
     - -0.042 / -0.054
     - overflow 0
   * - detailed route, extracted
     - -5.69
     - -1.65
     - -127.2
     - -0.10
     - 0 router violations, 17 antenna nets
   * - ECO, resizer's figure
     - -5.04
     - -0.332
     - -0.8
     - +0.030
     - 780 cells changed, 1,447 nets rerouted
   * - finish, nominal RC
     - -4.117
     - -0.397
     - -7.59
     - +0.155 / +0.004
     - 0 antenna nets

Sign-off
--------

The run ended SIGNOFF FAIL only because rows of the old open list had nothing
left under them. With the list brought to this run, a second sign-off run on
the same database at commit 0800133 read::

   SIGNOFF OPEN sse (not signed off): 26 passed; open: mutants, rtl, slack, electrical; not applicable: lock, frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - setup, func, slow (ns)
     - -5.001
     - -0.374, 31 endpoints, TNS -8.03
   * - setup, shift, slow (ns)
     - +1.452
     - +0.336
   * - hold, worst corner and mode (ns)
     - +0.046
     - +0.034
   * - ``clk_core`` port registers over the skew window
     - 88 of 715
     - none (0.397 ns against 0.5)
   * - clock-pin slew, typical (ps)
     - 286
     - 91
   * - slew and capacitance misses, slow corner
     - 112 and 34 pins
     - 71 and 1 pins
   * - ports without a buffer
     - 157
     - 8 (the scan outputs)
   * - router violations, DRC markers, LVS faults, antenna nets
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static IR drop
     - 0.15%
     - 0.13%
   * - power (workload, typical)
     - 98.2 mW
     - 97.8 mW, 48.8 mW of it in the clock trees
   * - placed cells, cell area
     - 97,563, 1.652 mm2
     - 97,636, 1.647 mm2

The worst setup paths run from ``rx_keep[1]``, a port with a 3.4 ns budget,
into the receive frame lengths. Checks ``constrained``, ``crossings`` and
``clocks`` pass, as do the scan shift simulation, the four-state, TopMetal2
and cell-use checks.

The own checks of ``make signoff`` ran at 6f41578. Two of them were mended
after the run and run again on its database at 89b0419: the floorplan check
had counted fill cells into utilization (97.5%), and the stage margins looked
for a figure name that the report does not use. Run again, the floorplan
check reads 54.1% of the L against 52% and fails, and the stage margins are:

::

   stage             wns_ns  signoff_ns    gap_ns
   place             -0.139      -0.374     0.235
   cts               -0.141      -0.374     0.233
   global_route      -0.675      -0.374    -0.301
   finish            -0.397      -0.374    -0.023

Placement and the tree read 0.23 ns better than sign-off, global routing
0.30 ns worse. The layer-RC correlation with R11's fitted values now holds
within 5% on every layer, and path arrivals within 2% of the placement
estimate at the median::

   layer      nets    layer_rc   median     mean  placement     global         fit
   Metal2      226  1.3190e-04   1.0461   1.0538     1.1208     0.9814  1.4090e-04
   Metal3     3686  1.7580e-04   1.0251   1.0141     1.0381     0.9804  1.7564e-04
   Metal4     1057  1.4790e-04   1.0029   1.0137     1.1408     0.9728  1.4966e-04
   Metal5     1535  1.6810e-04   0.9649   0.9595     0.9301     0.9425  1.6033e-04

   arrival extracted/placement over 100 endpoints: median 0.991, p90 1.011

Still open
----------

* Setup at the slow corner, -0.374 ns on 31 endpoints.
* 71 slew misses on long nets after wire buffers, one SRAM output over its
  64 fF limit, and the eight scan outputs, which are driven by their AND
  gates without a port buffer.
* The ``rtl`` check does not show 2,035 registers and 282 macro inputs equal
  to the RTL (see signoff/pending). The final netlist is proved equal to the
  synthesized one, and both pass the bench.
* Utilization at the finish is 54.1% of the L against 52%. Of the 3,051
  clock tree drivers 3,022 are ``sg13g2_buf_16``, and the trees take half of
  the power.
* The abstract LEF blocks the notch.
