R29: release 2.0 with the repairs F1 to F7
==========================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean clone of commit
3d8f793 with an empty build folder and a copy of the lock beside it, from
04:31 to 08:05 UTC (3 h 34 min), uninterrupted. The RTL holds the repairs of
*Design review*, F1 to F6, and the constraints and flow hold F7: the hold
cuts between the clocks apply in ``func`` only, and the flow times and
repairs hold across the domains. The global route stage also repairs slew
after a route from scratch, the cause of R28's one miss. It read::

    SIGNOFF FAIL sse (not signed off): 27 passed; failed: mutants, slack; open: electrical; not applicable: frozen, levels, faults, record

The clone's open list still held R28's electrical row. The list of commit
d9260ba names all three items, and ``signoff run signoff/sse.toml --only
lock,slack,electrical,mutants,goals`` on R29's database read ``OPEN`` for
each (``goals`` cannot be judged in an ``--only`` run).

Hold across the clocks
----------------------

With the cuts off in the flow, the tree stage found 737 hold endpoints,
worst at the request level's first synchronizer stage, and met them with
73 buffers::

    0 |  0 |  0 |  0 | +0.0% | -1.039 | -29.842 | u_reg_if.u_request_sync.first_stage$_DFF_PN0_/D
    final |  0 | 73 |  0 | +0.3% |  0.050 |   0.000 | u_hub.u_rx0.u_macro/A_BM[63]

Sign-off's hold is met in both modes at every corner, worst +0.003 ns at the
fast corner. Excepted endpoints fell from 41,413 in R28 to 16,691.

Global route
------------

The incremental routes after repair overflowed again, the stage routed from
scratch, and the new repair after that route inserted 6 buffers on 19 nets
with no overflow in its incremental route. The stage ended at -0.191 ns.
R28's slew miss on net ``_015678_`` is gone.

ECO
---

Both rounds routed with no violation. The first repaired 94 setup endpoints
from -0.653 ns by sizing and pin swaps and added 9 hold buffers, the second
74 endpoints from -0.28 ns and added 38 hold buffers. Each round's
``repair_design`` found 7 slew violations and inserted one buffer.

What missed
-----------

* Setup, func, slow corner: -0.074 ns at ``sha_cs_wdata[41]``, one endpoint
  of 25,526. A ``nand4_1`` drives 77 fF in 1.18 ns and an ``a221oi_1`` 88 fF
  in 1.51 ns, on nets that the second round routed again. Neither cell has
  a larger size, and the ECO's setup repair only sizes and swaps pins.
* Electrical: six SRAM address pins over the macro's 0.595 ns, worst
  ``u_hub.u_tx0.u_macro/A_ADDR[3]`` at 0.705 ns, each driven by an
  ``a21oi_1`` over about 50 um.
* Mutants: 25 of 30 (83.3%). Survivors 11 and 22 are new in the draw from
  the repaired RTL; 21, 24 and 28 are R28's. The control draw passes with 16
  of 20 (survivors 99, 103, 107, 109).
* Own check ``checks/clock_tree.tcl``: ``clk_core`` spread 0.529 ns against
  0.40. The tree stage estimated 0.375 ns, the global route 0.374. On the
  extracted layout the branch under ``clktree_clk_core_l5_1`` reaches
  2.193 ns and the SHA schedule gate's branch starts at 1.664 ns. The cause
  was not traced.
* Own check ``checks/layer_rc.py``: the 100 worst path delays differ from the
  extracted ones by up to +6.0% under the placement estimate and +6.8% under
  the global route estimate, against 5%. The layer medians pass (0.985 to
  1.078). The fit it prints was not taken in.

Every other own check passed: scan shift (chains of 2,033 and 2,034 flops,
755 key flops cleared), four-state, floorplan (52.2%), TopMetal2, cell use,
the abstract's notch, the shift models' arcs, stage margins (gaps 1.380,
0.049, 0.102 and -0.117 ns) and the power table.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R28
     - R29
   * - setup, func / shift, slow corner
     - +0.268 / +0.257 ns
     - -0.074 / +0.261 ns
   * - hold, worst of modes and corners
     - +0.051 ns
     - +0.003 ns
   * - ``clk_core`` levels, drivers
     - 10, 1,839
     - 12, 1,845
   * - ``clk_core`` mean insertion, spread
     - 1.954, 0.286 ns
     - 1.919, 0.529 ns
   * - clock-pin slew, typical corner
     - 111.3 ps
     - 139.0 ps
   * - port skew, ``clk_core``, slow corner
     - 0.110 ns
     - 0.151 ns
   * - power, of which trees
     - 66.80, 16.94 mW
     - 67.53, 17.00 mW
   * - utilization, placed cells
     - 52.3%, 95,139
     - 52.2%, 95,230
   * - logic cells in synthesis
     - 73,437
     - 73,680
   * - IR drop
     - 0.058%
     - 0.105%
   * - DRC, LVS, antenna
     - 0, pass, 0
     - 0, pass, 0
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 25 of 30, 16 of 20

Not run: an ECO round for the setup and slew misses, and the ``--release``
run, which would fail on the open items.
