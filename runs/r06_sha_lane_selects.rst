R06: SHA lane selects split
===========================

Run on commit eb5d784, ``make place THREADS=4``, 6 min 42 s.

Changes since R05
-----------------

The SHA lane's store and bank write data take one select flop for each
half-word of each source, the verify compare registers every byte before the
OR, the bank read buffer gives ``rd_ready`` from flops, and the packer builds
its next contents with and without a pop. The round engine gets eight copies
of its prime select and four of its word select.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06
   * - WNS, slow corner
     - -1.135 ns
     - -1.404 ns
   * - TNS
     - -3.031 ns
     - -1.404 ns
   * - failing endpoints
     - 10
     - 1
   * - worst hold, slow and fast (ideal clocks)
     - -0.492 and -0.205 ns
     - -0.458 and -0.191 ns
   * - cells placed
     - 86,012
     - 86,310

Diagnosis
---------

One endpoint fails, and the next is at +0.03 ns. The path runs from the
lane's state-word index to bit 20 of its store write-data register, which
sits by the key store::

   u_hkdf.state_index[2]/Q                       0.54
   ...
   _251885_/Y (sg13g2_o21ai_1)   cap 0.15 pF   1.08   4.05
   _251887_/Y (sg13g2_nor4_2)    cap 0.10 pF   1.72   5.77
   _253789_/Y (sg13g2_nand4_1)   cap 0.11 pF   1.67   8.52
   sha_ks_wdata[20]/D                                  9.27
   slack (VIOLATED)                                   -1.40

Three weak gates each drive a long net at a slew of 1.4 to 2 ns. Setup repair
did not break them up, and electrical repair had no length limit.

Fix
---

``repair_design`` buffers nets every 400 um, with a 20% slew margin (R07).
