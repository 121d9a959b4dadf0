R01: first synthesis and the S-box count
========================================

Run on commit 52e7bdc, ``make synth`` (flow/synth.tcl, ABC classic mapper
at 8.5 ns, slow corner), once with the committed ``NSBOX`` of 4 and once with
``-G NSBOX=8`` added to ``read_slang`` in a copy of the script.

Cause
-----

The plan sized the block at about 31,000 placed cells, with the AES S-box
count as the sizing parameter (4 to 16). The first synthesis of the whole RTL
counts more than twice that at either setting. The buffer hub (six aligners
with their queues), the AES lane and the SHA lane are each about a third of
the logic, and the design holds about 9,600 flip-flops against the plan's
6,000.

.. list-table::
   :header-rows: 1

   * - NSBOX
     - cells
     - of which buffers
     - ties
     - cells without buffers and ties
     - cell area (um2)
     - AES block (cycles)
   * - 8
     - 151,016
     - 78,012
     - 3,752
     - 69,252
     - 1,698,289
     - 36
   * - 4
     - 145,227
     - 74,959
     - 3,755
     - 66,513
     - 1,630,175
     - 70

Most buffers are ABC's fanout buffers, which the floorplan stage removes
before placement.

Fix
---

``NSBOX`` is set to 4, the setting nearest 31,000 cells. The GCM block then
takes 70 cycles (27 MB/s at 117.6 MHz) instead of the planned 36. Nothing was
cut from the function and nothing was added to reach a count. The cell count
stays an open difference from the plan. The locked planned size for the size
check is 62,000 cells, so synthesis may hold 93,000 cells without buffers and
ties.

Not checked
-----------

Timing was not looked at in this run. The earlier working-tree count with
Yosys's default ABC script (55,858 cells at NSBOX 8 and 53,710 at 4) is not
comparable, because that script maps to fewer, slower cells.
