R07: long nets buffered, placed timing met
==========================================

Run on commit 526e2e0 (the RTL of eb5d784), ``make place THREADS=4``. The
content stamps kept the synthesis, floorplan and power grid of R06, so only
placement ran again (5 min 51 s).

Change since R06
----------------

``repair_design -max_wire_length 400 -slew_margin 20``: electrical repair now
buffers long nets, which setup repair had left on weak gates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - WNS, slow corner
     - -1.404 ns
     - +0.041 ns
   * - TNS
     - -1.404 ns
     - 0
   * - failing endpoints
     - 1
     - 0
   * - worst hold, slow and fast (ideal clocks)
     - -0.458 and -0.191 ns
     - -0.459 and -0.191 ns
   * - cells placed
     - 86,310
     - 89,703
   * - cell area
     - 1,419,579 um2
     - 1,472,536 um2
   * - utilization over the L
     - 49.1%
     - 50.2%

From the placement log::

   [INFO RSZ-0038] Inserted 12348 buffers in 3469 nets.
   [INFO RSZ-0040] Inserted 37 buffers.
   [INFO RSZ-0051] Resized 149 instances: 149 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The warning refers to the 0.2 ns repair margin. The path of R06 now closes
with +0.04 ns, and the next paths are at +0.21 ns (the SHA lane's phase into
the schedule clear copies).

Result
------

Placed timing at the slow corner, with scan flops, clock gates, 5% derates
and 0.25 ns uncertainty, meets the 8.5 ns period with ideal clocks. The
target was WNS no worse than -0.43 ns.

Not checked
-----------

Clocks are ideal, so skew, insertion delay and the SRAM clock lead are not in
these figures. Hold is not repaired before the clock tree. Only the ``func``
mode is timed in the flow; ``signoff run --early`` checks the ``shift`` SDC.
