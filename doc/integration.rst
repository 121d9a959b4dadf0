Integration notes
=================

``sse_top`` is delivered as a hardened block with its GDS, LEF abstract,
Liberty views at the slow, typical and fast corners, the final netlist and the
constraints of both modes. These notes give what the chip must do around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - relation
   * - ``clk_core``
     - 8.5 ns (117.6 MHz)
     - asynchronous to the others
   * - ``clk_reg``
     - 20 ns (50 MHz)
     - asynchronous to the others
   * - ``clk_key``
     - 16 ns (62.5 MHz)
     - asynchronous to the others

In scan shift every clock runs at 40 ns. Interface budgets count from the
mean clock arrival at the block's port registers, which is given with the
Liberty views.

Resets
------

Each reset is active low, asynchronous on assertion, and released inside the
block by a synchronizer. Hold each one low for at least 100 ns with all three
clocks running. A reset of one domain alone is safe at any time, and its
effect on the other interfaces is given in the interface page. The first
commands after a core reset are refused with ``NOT_READY`` for 256 core cycles
while the stores are cleared. Poll ``STATUS[0]`` before issuing.

Test
----

Scan must enter and leave only through a reset of the whole block, because
the stores and the key registers are cleared by the resets:

#. Hold ``rst_core_n``, ``rst_reg_n`` and ``rst_key_n`` low for at least
   100 ns with the clocks running.
#. Raise ``scan_mode`` while the resets are low, then release them.
#. Shift and capture. ``scan_en`` has no effect while ``scan_mode`` is low,
   and ``scan_out`` is then held low.
#. To leave test, hold the three resets low again for 100 ns, lower
   ``scan_mode``, and release them.

Chains 0 to 5 are clocked by ``clk_core``, chain 6 by ``clk_reg`` and chain 7
by ``clk_key``. Chain 6's pins are on the west edge by the register port, the
others on the south edge.

Power and layers
----------------

The block's supplies are ``VDD`` and ``VSS`` on its vertical TopMetal1
straps, which the chip's TopMetal2 grid must cross. The block has no shape on
TopMetal2. Signal pins are on Metal2 and Metal3 on the block's edges, and the
north-east notch has none. The notch is reserved for the TRNG noise source.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the
finished database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sse_top.gds``
     - the layout, with the kit's cells and SRAMs merged in
   * - ``sse_top.lef``
     - abstract with pins on Metal2 and Metal3 and supply pins on TopMetal1
   * - ``sse_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written with only its own corner loaded and without
       the SDC's port drivers
   * - ``sse_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX at nominal RC, with capacitance scaled by 1.12 and 0.88 for the
       slow and fast corners
   * - ``sse_top.v``
     - the final netlist without fill cells
   * - ``sse_top_func.sdc``, ``sse_top_shift.sdc``
     - the constraints of each mode as the sign-off reads them

Two limits of the views are known. The abstract blocks every layer from
Metal1 to TopMetal1 over the whole bounding box, the notch included, so the
chip cannot yet place the noise source there from the LEF alone. The timing
models are written in the functional mode, so the scan ports carry no arcs.
