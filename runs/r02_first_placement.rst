R02: first placement of the whole design
========================================

Run on the working tree after commit 3cb073b (the register file and top level
were still being written, and were committed later in 52e7bdc), with
``NSBOX`` 8: ``make place THREADS=4``. Synthesis, floorplan, power grid and
placement took 5 min 47 s together. Placement had no setup repair yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed
     - 80,438
   * - cell area
     - 1,216,163 um2
   * - utilization over the L-shaped core
     - 49.2%
   * - WNS, slow corner
     - -11.418 ns
   * - TNS
     - -20,468 ns
   * - failing endpoints
     - 4,120
   * - worst hold (ideal clocks)
     - -0.427 ns

Diagnosis
---------

The failing paths were sorted by the units of their start and end flops:

::

   count   worst  from                 to
     985  -11.42  u_hkdf               u_hub (write aligners, channel registers)
      32  -10.30  u_hkdf               register-port read data (through the hub window)
     257   -9.79  SHA lane store lock  u_hkdf (through the store arbiter's grant)
     128   -9.30  SHA lane store lock  u_store macro inputs
     822   -8.36  u_aes                u_aes (busy and phase flops into the round keys)
     905   -7.61  u_hkdf               u_hkdf (message ready into the next-round sums)
     144   -6.39  u_hub                u_aes (channel source into the text block)
     392   -4.93  u_hub                u_hub (read aligner shift into its queue)

Most of the failure is not inside a unit but across two or three of them. A
lane's stream and store requests were combinational, so a path ran from a
lane's counter through the hub's aligner or the store arbiter and back into
another lane's next-state logic. Inside the units, wide selects were decoded
from counters in the same cycle and drove hundreds of loads.

Fix
---

* Every output that leaves a unit comes from a flop, incoming grants and
  readies are used shallowly, and the SRAM inputs sit one small mux from
  flops.
* Wide selects are decoded a cycle early, with a copy of the flop for each
  group of loads.
* Placement gets setup repair, and synthesis a delay target that leaves room
  for wires.
