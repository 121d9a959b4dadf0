R04: setup repair at placement
==============================

Run on the RTL of commit 0838687 with the flow of commit c3fbfbe,
``make place THREADS=4``, 9 min 33 s (synthesis 1 min 22 s, placement about
7 min 45 s).

Changes
-------

* Placement runs ``repair_timing -setup -setup_margin 0.2`` after
  ``repair_design`` and legalizes again. R03 showed that most of the lost
  time sat in fanout trees of ``sg13g2_buf_1``, which only a timing repair
  resizes.
* ABC maps at 6.1 ns: the 8.5 ns period less 0.25 ns uncertainty, 0.4 ns of
  derate, 0.7 ns of scan-flop clock-to-output and setup, and 1.0 ns for
  wires. The committed script had never passed its target to ABC's mapper.
* The grid gets its core Metal5 straps (see below), which changes nothing in
  timing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before setup repair
     - after
   * - WNS, slow corner
     - -6.19 ns
     - -0.947 ns
   * - TNS
     - -2,881 ns (with 0.2 ns margin)
     - -2.858 ns
   * - failing endpoints
     - 1,978 (with 0.2 ns margin)
     - 8
   * - worst hold, slow and fast (ideal clocks)
     -
     - -0.448 and -0.187 ns
   * - cells placed
     -
     - 91,961
   * - utilization over the L
     -
     - 49.1%

From the placement log::

   [INFO RSZ-0038] Inserted 9264 buffers in 1751 nets.
   [INFO RSZ-0040] Inserted 268 buffers.
   [INFO RSZ-0051] Resized 423 instances: 423 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The eight failing endpoints are in the SHA lane: ``word_count`` into the
verify compare (-0.95 ns) and into the store write data (-0.68 ns), the round
engine's ready copy into ``d+h+K+W`` (-0.49 ns), and one carry-save path of
the round (``a`` to ``a``, -0.19 ns). The accelerator link's read valid into
the hub's channel data is at -0.24 ns.

Power grid
----------

pdngen had refused core Metal5 straps (PDN-0179, unrepairable channels),
because it drops a rail's via stack to TopMetal1 wherever a Metal5 strap and
its spacing cover the crossing. The straps are now 1.2 um wide, centred
between two rails at a 75.6 um pitch. Rows narrower than 37.8 um are removed,
which takes out an 18 um strip between the context store and the notch that
could reach a strap of only one net. Both nets pass ``check_power_grid``.
No IR-drop analysis was run.

Not checked
-----------

Hold is not repaired before the clock tree. The placed target (WNS no worse
than -0.43 ns) is not yet met.
