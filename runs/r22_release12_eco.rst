R22: the functional ECO of release 1.2
======================================

``make THREADS=4 SIGNOFF_ARGS=--record signoff-eco1`` in a clean export of
commit 218bc77, in a copy of R21's build folder, from 05:43 UTC on 15 cores
shared with R21's own checks and a CI trial. Release 1.1's stages were up to
date by their content stamps, so the run built the patched copy and the ECO
and then ran the ECO's sign-off and own checks. Commit 8373ddc's four-state
script, which the own checks need (runs/r21_rebuild_and_first_eco.rst), was
put into the export before they ran, and so was the open list of the
landing commit.

The patch
---------

::

    ECO patch: 123 register and macro pins change (u_pka 67, u_ide 51, key_last 1, key_valid 1, pka_rd_ready 1, pka_req_last 1, pka_req_valid 1), 112 registers are added, 0 removed, 0 output ports change
    ECO patch: new registers at clock depth [3, 21], their nearest old registers at [3, 21], 0 differ
    ECO patch: 39 new registers on existing leaves, 31 new clock buffers
    ECO patch: 1015 cells added (112 registers), 516 removed, 123 register pins rewired
    ECO patch: 2013 fillers removed round the new cells
    ECO patch: every register, macro and clock-gate input of the patched database checked
    ECO patch: 658 cells listed as removed from or added to release 1.1's placement and trees

The changed pins were found by simulated values, over 4,096 patterns, and the
patched database was checked over a second set. The 1,015 new cells are the
copied cones (863 logic cells, 9 ties), the 112 scan flops and 31 clock
buffers (23 ``sg13g2_buf_4`` leaves beside the ``clk_core`` port registers
and 8 ``sg13g2_buf_8``, leaves of ``clk_key`` and copies of full parents).
Every new flop sits at the clock depth of its nearest old register: 21
buffers from ``clk_core``, 3 from ``clk_key``. The 516 removed cells are the
old cones' gates, 91 repair buffers and one antenna diode.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - timing on placement estimates, before repair
     - WNS -8.17 ns, TNS -775 ns (the new select and enable nets unbuffered)
   * - ``repair_design`` on the changed nets
     - 121 buffers on 19 nets (19 fanout and 6 slew misses)
   * - ``repair_timing``, setup then hold
     - 16 cells resized, 2 buffers, 1 pin swap; 8 resizes of release 1.1's
       cells taken back; no hold miss
   * - timing on placement estimates, after repair
     - WNS 0.00 ns, TNS 0.00 ns, hold +0.04 ns
   * - nets whose wires were destroyed and routed again
     - 737 (the frozen comparison later counted 2,888 nets whose wires
       differ from release 1.1's; the others were not listed one by one)
   * - detailed route
     - 0 violations after five iterations
   * - antenna round 1
     - 9 nets, 19 diodes, then none

Sign-off
--------

::

   SIGNOFF FAIL sse_eco1 (not signed off): 28 passed; failed: slack; open: goals; not applicable: lock, levels, faults, record

The open list in the export had only the goal's row when the run read it.
With the slack row of the landing commit, ``signoff run --only slack`` on the
same database reads the slack item as open.

The frozen comparison passed with release 1.1's finished database as the
start: no port, pin or outline changed, and the placement and clock-tree
changes are exactly the 658 listed cells. Setup misses by 0.066 ns on four
endpoints of the request port's ready path::

    fail setup/func/slow_1p08V_125C: -0.065755 ns (at least 0), pka_req_ready to u_pka.req_skid_data[33]$_DFFE_PP_/D; 4 of 25467 endpoints miss, by 0.1517 ns in all

The path runs through release 1.1's hold buffer on ``pka_req_ready``
(``hold67050``, 0.61 ns), which the ECO holds, the input buffer, the new load
enable (``nor2b``, then a repair ``buf_8`` and a ``nand2_1``), and a fanout
tree of five buffers from the repair, three of them ``sg13g2_buf_1``
(1.4 ns), into the second register's data select (an ``o21ai_1`` at 0.65 ns).
The repair had read it at 0.00 ns on placement estimates. The next step is a
second ECO round on the extracted database with only the ECO's cells free,
as release 1.1's flow runs after its first.

.. list-table::
   :header-rows: 1

   * - figure
     - R22, release 1.2
     - R21, release 1.1
   * - setup, func, slow corner
     - -0.066 ns, 4 endpoints
     - +0.084 ns
   * - setup, shift, slow corner
     - +0.986 ns
     - +0.986 ns
   * - hold, fast corner
     - +0.048 ns
     - +0.048 ns
   * - clock-pin slew, typical corner
     - 92.5 ps, ``u_ide.key_skid_data[15]``
     - 76.9 ps
   * - port register skew, func, slow, ``clk_core``
     - 0.339 ns of 0.5 (356 port registers)
     - 0.341 ns (290)
   * - port register skew, func, slow, ``clk_key``
     - 0.141 ns of 0.5, ``u_ide.key_skid_stream[4]`` (93)
     - 0.012 ns (47)
   * - static IR drop, VDD and VSS
     - 0.081% and 0.068%
     - 0.081% and 0.068%
   * - power, workload, typical corner
     - 75.39 mW, 25.07 mW in the trees
     - 74.56 mW, 24.69 mW
   * - placed cells, cell area
     - 96,512, 1,600,208 um2
     - 95,871, 1,588,455 um2
   * - registers
     - 12,368
     - 12,256
   * - ``equiv``, ``rtl``
     - 12,368 of 12,368 registers proved; 12,360 of 12,361 proved, the
       last on 64 random runs
     - pass
   * - frozen figures
     - 1,138 cells added (fillers and diodes included), 515 removed, 0
       resized, 0 moved, 2,888 nets rerouted
     - not applicable
   * - DRC, LVS
     - 862 rules, 0 markers; 0 opens, 0 shorts
     - same
   * - mutants
     - 27 of 30 and 18 of 20, survivors 21, 24, 28, 99, 107
     - 26 of 30 and 18 of 20
   * - bench beat rate with ready held
     - key 1.000, request 3.714
     - key 1.900, request 3.714

The key port's second registers, on new leaves at the depth of the port
registers' leaves, are clocked up to 0.14 ns after the mean of the key port
registers at the slow corner, within the 0.5 ns limit. Hold in both modes, including the
new chain links, meets the limit with the same +0.048 ns as release 1.1.

Own checks
----------

The scan shift simulation passed on the ECO's netlist, with the 755 key
flops (the FIFO storage and both key-port registers) unloading zero after the
test entry. The four-state simulation of the patched RTL, the TopMetal2,
cell-use, abstract and Liberty arc checks passed. The layer RC correlation failed on Metal4::

    FAIL Metal4: median estimated/extracted capacitance 0.918 (within 8%)

against 0.925 in release 1.1, with the path delays within 5% (-3.0% and
-4.0%). The floorplan check
failed twice::

    FAIL utilization 53.1% is over 52%
    FAIL clk_core chains are unbalanced: [2017, 2018, 2017, 2018, 2017, 2084]

The ECO adds 11,754 um2 of cells, 0.3 points of the L, and every new request
flop joins the chain that passes nearest, which is chain 5 for all 66. Both
stand in signoff/pending.

What was not run
----------------

* The ``--release`` run of ``sse_eco1``: with two listed misses it cannot
  pass.
* The scan shift simulation loads the key registers by shifting ones into
  every chain, not by a key frame sent before test entry, because the
  simulation does not drive the command flow that pushes a key.
