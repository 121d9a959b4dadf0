R08: first clock tree and global route
======================================

Run on the placement of R04 (the RTL of 0838687, reproduced exactly: WNS
-0.947 ns, 8 failing endpoints), with flow/cts.tcl and flow/route.tcl as
committed with this record: ``make cts global_route THREADS=4``. The run
failed at global route and wrote no routing checkpoint.

Clock tree
----------

The six SRAM clock pins are taken off ``clk_core`` before the tree is built,
then each is fed by its own ``sg13g2_buf_4`` tapped from an ungated register
tree buffer that puts it about 0.35 ns ahead of the register mean. Trees use
the buffers of the clock-cell list with a ``sg13g2_buf_16`` root, clusters of
at most 8 sinks within 60 um, and a buffer every 100 um. The SDC is read again
with ``::clock_tree_built 1`` before setup and hold repair.

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - value
   * - WNS, TNS, failing endpoints (slow)
     - -0.756 ns, -2.158 ns, 9
   * - worst hold, slow and fast
     - +0.044 and +0.043 ns
   * - ``clk_core`` register arrival, mean and spread (slow)
     - 2.641 and 0.438 ns
   * - ``clk_reg``, ``clk_key`` mean (slow)
     - 0.478 and 0.808 ns
   * - SRAM clock lead, slow and fast
     - 0.310 to 0.353 ns and 0.136 to 0.152 ns
   * - cells, utilization
     - 96,368, 52.6%

::

   [INFO RSZ-0040] Inserted 64 buffers.
   [INFO RSZ-0051] Resized 105 instances
   [INFO RSZ-0032] Inserted 407 hold buffers.
   [INFO CTS-0011] Clock net "clk_core" for macros has 23 sinks

The 23 "macro" sinks are the clock gates, which the tree builder puts on its
macro tree, so their enables lose about 1.4 ns. None fails yet.

Global route
------------

::

   Metal2  ... 0 /  1 / 153
   Metal3  ... 2 /  0 / 89
   Metal4  ... 0 /  1 / 540
   Metal5  ... 2 /  0 / 89
   Total   2790640  951234  34.09%   4 /  2 / 871
   [WARNING GRT-0115] Global routing finished with congestion.

All 871 overflow units lie in the buffer column, in the transmit channel
between ``u_tx1`` and ``u_tx0`` and in the gap above ``u_rx0``, where the
placer has filled the channels with logic. ``repair_antennas`` on this route
had not finished its first iteration after 17 minutes and was stopped.

A timing probe on the same global route (without the macro diodes) gave WNS
-4.147 ns with 288 failing endpoints and hold -0.764 ns slow. The
``clk_core`` spread grew from 0.44 to 1.27 ns and the clock of ``u_tx0``
arrived 0.345 ns after the register mean. The clock nets route on Metal2 to
Metal5 with no rule, so in the congested channels they appear to be detoured
onto Metal2 and Metal3. This was not checked further.

Next
----

* Soft placement blockages over the buffer channels.
* Clock nets on Metal4 and Metal5.
* The ``scan_enable`` net drives 12,640 pins unbuffered (GRT-0281), since it
  is constant under case analysis and repair leaves it alone. It needs its own
  buffer tree.
