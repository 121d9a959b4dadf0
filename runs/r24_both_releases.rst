R24: both releases from an empty build folder
=============================================

``make views THREADS=4`` of commit 4f7afd6 in a clean export with an empty
build folder, from 07:46 to 09:43 UTC, built release 1.1. ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` of commit a21bb52 in the same folder, from
09:53 UTC, then found release 1.1's stages up to date (their inputs are the
same in both commits) and built the ECO on them, with both sign-offs and every
own check. The machine's 15 cores were shared with R23's trials until 10:45.

Release 1.1
-----------

Release 1.1's finished database, GDS, netlist and abstract are byte for byte
R21's, and so R19's::

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

Every figure equals R21's: setup +0.084 ns (func, slow corner) and +0.986 ns
(shift), hold +0.048 ns, clock-pin slew 76.9 ps, IR drop 0.081%, 74.56 mW,
95,871 placed cells. Every own check passed, the stage margins among them.
The four-state simulation printed two assertion messages of the buffer hub at
the first clock edge (4.25 ns), where the synchronized core reset is still
unknown because the bench starts with the reset low and gives its flops no
falling edge. The check itself reads only the control outputs after reset,
and it passed.

Release 1.2
-----------

The ECO's databases are byte for byte those of R23's last build (the patched,
first-round, second-round and finished databases, the netlist and the GDS).

::

    ECO patch: 123 register and macro pins change (u_pka 67, u_ide 51, key_last 1, key_valid 1, pka_rd_ready 1, pka_req_last 1, pka_req_valid 1), 112 registers are added, 0 removed, 0 output ports change
    ECO patch: new registers at clock depth [3, 21], their nearest old registers at [3, 21], 0 differ
    ECO patch: 39 new registers on existing leaves, 31 new clock buffers
    ECO patch: 14 scan enable buffers for the new registers
    ECO patch: 1029 cells added (112 registers), 516 removed, 123 register pins rewired
    ECO patch: 2027 fillers removed round the new cells
    ECO patch: 658 cells listed as removed from or added to release 1.1's placement and trees

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first round, on placement estimates
     - 121 buffers on 19 nets, 8 cells resized, 1 pin swap, no hold miss;
       one resize of a release 1.1 cell taken back
   * - first round's routing
     - 691 nets routed again, 0 violations; 9 antenna diodes in one round
   * - second round, extracted, before repair
     - WNS -0.26 ns, TNS -1.40 ns (flow timing), on the request ready paths
   * - second round's repair, 0.2 ns above the period
     - three passes: 19 and 15 resizes and 9 pin swaps, no buffer; 5 and 2
       of release 1.1's cells resized and set back, none in the third pass
   * - second round's routing
     - 21 cells resized, 421 fillers taken out round them, 52 nets routed
       again, 0 violations, no antenna
   * - finish, flow timing
     - WNS -0.103 ns on 2 endpoints of release 1.1's SHA path, as in
       release 1.1; utilization 53.1%

::

    SIGNOFF OPEN sse_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_pka_req_cycles_per_beat: 3.714 (at most 1) [open: ...]

Every sign-off check passed, and the one open item is the request port's
beat-rate goal on the pending list. Setup met at every corner and mode. The
worst path of the level is release 1.1's own SHA path at +0.084 ns, and the
request ready paths are not among the five worst of ``clk_core``. An OpenSTA
session of ours on the ECO's database, with the sign-off's slow-corner
parasitics and the functional SDC, read the worst of them at +0.207 ns, 3.37
ns from the pin through release 1.1's hold buffer (0.615 ns). The frozen
comparison passed with 658 listed cells and no other change.

.. list-table::
   :header-rows: 1

   * - figure
     - R24, release 1.2
     - R22, release 1.2
     - R24, release 1.1
   * - setup, func, slow corner
     - +0.084 ns
     - -0.066 ns, 4 endpoints
     - +0.084 ns
   * - setup, shift, slow corner
     - +0.986 ns
     - +0.986 ns
     - +0.986 ns
   * - hold
     - +0.048 ns
     - +0.048 ns
     - +0.048 ns
   * - clock-pin slew, typical corner
     - 95.6 ps, ``u_ide.key_skid_data[15]``
     - 92.5 ps
     - 76.9 ps
   * - port register skew, func, slow, ``clk_core`` and ``clk_key``
     - 0.339 and 0.139 ns of 0.5
     - 0.339 and 0.141 ns
     - 0.341 and 0.012 ns
   * - static IR drop, VDD
     - 0.081%
     - 0.081%
     - 0.081%
   * - power, workload, typical corner
     - 75.40 mW, 25.07 mW in the trees
     - 75.39 mW
     - 74.56 mW
   * - placed cells, cell area
     - 96,516, 1,600,353 um2
     - 96,512, 1,600,208 um2
     - 95,871, 1,588,455 um2
   * - frozen figures
     - 1,152 cells added (fillers and diodes included), 515 removed, 0
       resized, 0 moved, 2,882 nets rerouted
     - 1,138 added, 515 removed, 2,888 nets rerouted
     - not applicable
   * - ``equiv``, ``rtl``
     - 12,368 of 12,368 registers; 12,360 of 12,361, the last on 20,000
       random cycles
     - same
     - pass
   * - DRC, LVS
     - 862 rules, 0 markers; 0 opens, 0 shorts
     - same
     - same
   * - mutants
     - 27 of 30 and 18 of 20, survivors 21, 24, 28, 99, 107
     - same
     - 26 of 30 and 18 of 20
   * - coverage, lines and branches
     - 99.08% and 98.81%
     - same
     - 99.04% and 98.71%
   * - bench beat rate with ready held, key and request
     - 1.000 and 3.714
     - same
     - 1.900 and 3.714

Own checks
----------

Release 1.1's own checks all passed. On release 1.2 the scan shift
simulation passed on all eight chains (chain 5 at 2,084 flops, the
``clk_key`` chain at 109), with the 755 key flops unloading zero after the
test entry. The four-state, TopMetal2, cell-use, abstract and Liberty arc
checks passed. Two failed, both on the open list::

    FAIL utilization 53.1% is over 52%
    FAIL clk_core chains are unbalanced: [2017, 2018, 2017, 2018, 2017, 2084]
    FAIL Metal4: median estimated/extracted capacitance 0.916 (within 8%)

The ECO adds 11,898 um2 of cells to release 1.1's, 0.3 points of the L. The
Metal4 median was 0.918 in R22, and the 100 worst path delays stay within 5%
(-2.3% under the placement estimate, +2.7% under the global route's).

Release run
-----------

``signoff run signoff/sse_eco1.toml --release``, with an output folder of its own,
on the same database, after runs/signoff.csv was written, from 11:58 to
12:21 UTC::

    SIGNOFF FAIL sse_eco1 (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

A release run allows no open item, so the request beat-rate goal fails it,
and release 1.2 is not tagged. Every other check passed, ``record`` among
them.

A CI trial from a fresh clone of commit 6254b8d with an empty HOME, on 4
cores beside that run, passed in 26.7 min.

What was not run
----------------

* The stage margin check on release 1.2, since the ECO's rounds write no
  stage report that it reads.
* The scan shift simulation loads the key registers by shifting ones into
  every chain, not by a key frame sent before test entry, because the
  simulation does not drive the command flow that pushes a key.
