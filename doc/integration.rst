Integration notes
=================

``sse_top`` is a hardened block on IHP SG13G2 with an L-shaped outline. Its
bounding box is 2,725.44 x 1,946.70 um with the origin at the lower left, and
a north-east notch from (1,817.28, 1,168.02) to the top-right corner is left
to the chip for its TRNG noise source. The block uses Metal1 to TopMetal1 and
has no shape on TopMetal2, which is the chip's. These notes give what the chip
must provide around it. Figures marked R19 were measured on run R19's finished
database, the signed-off one of release 1.1. Release 2.0 has no run yet.

Outline and notch
-----------------

The abstract keeps ``SIZE`` as the bounding box and gives the L on the
``OVERLAP`` layer, so that the chip's placer can use the notch. Metal1 to
TopMetal1 are obstructed over the L only, and the notch is free on every layer.
No pin and no supply strap lies on the notch edges. Inside the block, cells
are kept 10.08 um west and 11.34 um south of the notch, and routing stops at
its edge, so the chip keeps only its own design-rule spacing to the notch
edges.

Pins
----

Every signal pin is a 0.2 um wide rectangle, 0.8 um deep, placed on the die edge
on its layer's track grid (Metal2 at 0.48 um, Metal3 at 0.42 um). Positions are
pin centres along the edge, taken from the abstract. The north edge carries no
pin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - position (um)
     - pitch (um)
   * - west
     - Metal3
     - ``rx_*``
     - 75
     - y 183.96 to 342.72
     - 2.10 to 2.52
   * - west
     - Metal3
     - ``clk_core``, ``rst_core_n``
     - 2
     - y 526.26, 548.94
     -
   * - west
     - Metal3
     - ``tx_*``
     - 75
     - y 732.90 to 891.66
     - 2.10 to 2.52
   * - west
     - Metal3
     - ``clk_reg``, ``rst_reg_n``, ``scan_in[6]``, ``scan_out[6]``, ``reg_*``
     - 84
     - y 1,108.80 to 1,910.58
     - 9.66
   * - south
     - Metal2
     - ``scan_mode``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 14
     - x 1,553.28 to 1,627.68
     - 5.28 to 5.76
   * - south
     - Metal2
     - ``clk_key``, ``rst_key_n``, ``scan_in[7]``, ``scan_out[7]``, ``key_*``
     - 51
     - x 1,653.12 to 1,908.00
     - 4.80 to 5.28
   * - east
     - Metal3
     - ``pka_req_*``
     - 67
     - y 153.72 to 639.66
     - 7.14 to 7.56
   * - east
     - Metal3
     - ``pka_rsp_*``
     - 67
     - y 647.22 to 1,133.16
     - 7.14 to 7.56

Within a group the pins are in port order, bit 0 first, from south to north or
from west to east.

Power
-----

``VDD`` and ``VSS`` are pins on the block's vertical TopMetal1 straps, 36 of
each net, 3.2 um wide. Each net repeats every 75.6 um, ``VSS`` first at
x = 23.48 um and ``VDD`` 37.8 um after it. West of the notch the straps run
from y = 11.12 to 1,935.58 um. Below the notch they stop at 1,166.38 um.

The chip's TopMetal2 grid must cross them with horizontal straps of 2.2 um at a
pitch of 75.6 um per net. Our drop analysis assumes ``VDD`` straps with their
lower edge at y = 13.6 + 75.6k um in block coordinates and ``VSS`` straps
37.8 um above them, each connected by a via stack at every crossing with a
TopMetal1 strap of its own net. That gives 816 ``VDD`` and 780 ``VSS`` feed
points, which the analysis holds at the ideal supply. The block must therefore
be placed on the chip's grid phase in y. A chip grid of another pitch, phase or
width moves the feed points, and the analysis must then be run again with the
chip's own points.

The block's limit is a static drop of 3% of 1.2 V (36 mV) per rail from the
feed points. R19 measured 0.081% (0.97 mV) on ``VDD`` and 0.068% (0.81 mV) on
``VSS`` at 74.6 mW, so 2.919% (35.0 mV) and 2.932% (35.2 mV) of the 3% are left
for the chip's grid and package up to the feed points. These are estimates,
because the analysis is static, takes its power at the typical corner from a
zero-delay activity run, and sees the SRAMs only through their abstracts.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - domain
   * - ``clk_core``
     - 8.5 ns (117.6 MHz)
     - 40 ns
     - message streams, accelerator link, scan chains 0 to 5
   * - ``clk_reg``
     - 20 ns (50 MHz)
     - 40 ns
     - register port, scan chain 6
   * - ``clk_key``
     - 16 ns (62.5 MHz)
     - 40 ns
     - IDE key port, scan chain 7

In function the three clocks are asynchronous to each other, and every
crossing inside the block goes through a synchronizer. In shift they are timed
as one clock at 40 ns with aligned edges, because ``scan_en`` and the capture
paths reach all three domains. The tester must therefore drive them from one
source, and the chip's skew between the three ports adds to those paths.

Each interface is budgeted against its own clock. A budget is the delay outside
the block, counted from the mean clock arrival at the block's port registers,
which the Liberty models include. The minimum external delay is 0 ns on every
port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block (ns)
   * - ``rx_*``, ``tx_*``
     - ``clk_core``
     - 3.4
   * - ``pka_*``
     - ``clk_core``
     - 3.8
   * - ``reg_*``
     - ``clk_reg``
     - 10.0
   * - ``key_*``
     - ``clk_key``
     - 8.0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - each chain's clock
     - 40% of the period (16 ns in shift)

Resets
------

Each reset is active low, asynchronous on assertion, and released inside the
block through a synchronizer of its own clock. The resets can be asserted and
released in any order and at any time.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - minimum low time
     - note
   * - ``rst_core_n``
     - ``clk_core``
     - 100 ns, every clock running
     - commands are refused with ``NOT_READY`` for 256 core cycles while the
       stores are cleared. Poll ``STATUS[0]`` before issuing.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 100 ns, every clock running, or 14 ``clk_core`` periods less 40 ns if
       that is longer (a ``clk_core`` period above 10 ns)
     - core state is kept
   * - ``rst_key_n``
     - ``clk_key``
     - 100 ns, every clock running
     - key frames in flight and queued are dropped

The 100 ns are five periods of the slowest clock (``clk_reg``) and hold at the
rated clock periods. A slower ``clk_core`` lengthens the register reset,
because a register access that the core has taken must end before the register
side can start the next one. Each interface is ready again within four cycles
of its own clock after its reset rises. The effect of each reset on the other
interfaces is given in *Interface of sse_top*, section Resets.

The mailbox must be reset with ``rst_core_n``, because the remaining beats of a
receive frame that it started before the reset would otherwise arrive as a new
frame. The accelerator and the IDE key consumer need not share it, since a late
answer is discarded and a key frame already started is finished.

Test
----

Scan must be entered and left only through a reset of the whole block, because
the resets clear the stores and every register that holds a key:

#. Hold ``rst_core_n``, ``rst_reg_n`` and ``rst_key_n`` low for at least
   100 ns with the clocks running.
#. Raise ``scan_mode`` while the resets are low, then release them.
#. Shift with ``scan_en`` high and capture with it low. While ``scan_mode`` is
   low, ``scan_en`` has no effect and every ``scan_out`` is held low.
#. To leave test, hold the three resets low again for 100 ns, lower
   ``scan_mode``, and release them.

``scan_mode`` is static through a test. It bypasses the reset synchronizers and
holds the key and context stores disabled.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (R19)
     - pins
   * - 0 to 5
     - ``clk_core``
     - 2,017 or 2,018
     - south edge
   * - 6
     - ``clk_reg``
     - 88
     - west edge, by the register port
   * - 7
     - ``clk_key``
     - 63
     - south edge, by the key port

All 12,256 scan flops of R19 are on a chain, and no chain inverts. A load of
the longest chains takes 2,018 shifts, 80.7 us at 40 ns.

SRAM test
~~~~~~~~~

The six SRAM macros are not on the scan chains, and their BIST ports do not
reach the block's pins. Inside the block every ``A_BIST_*`` input (``CLK``,
``EN``, ``MEN``, ``WEN``, ``REN``, ``ADDR``, ``DIN``, ``BM``) is tied low and
``A_DLY`` is tied high. The receive banks can be filled from the receive
stream and read through the receive window, and the transmit banks written
and read through the transmit window, so firmware can test the four buffer
macros. The key and context stores have no register window.

Fill
----

The block's GDS holds filler cells in the rows and no metal or active fill.
Density was not checked by the block's sign-off (R19), so the chip's fill
step must cover the block's area, the notch aside, and the chip's density
check judges it.

Views
-----

``make views`` writes the hand-off views from the finished database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - checked with
   * - ``sse_top.gds``
     - layout with the kit's cells and SRAMs merged in
     - sign-off DRC and LVS (R19 pass, the SRAMs as black boxes), our
       TopMetal2 check (R19 no shape)
   * - ``sse_top.lef``
     - abstract: signal pins, supply straps as pins, obstructions and
       ``OVERLAP`` outline over the L
     - our LEF notch check (no obstruction or pin on the notch, outline equal
       to the L), read back by OpenROAD with the kit's technology LEF
   * - ``sse_top_func_<corner>.lib``, ``sse_top_shift_<corner>.lib``
     - timing models of each mode at ``slow``, ``typ`` and ``fast``, each
       written with only its corner and mode loaded and without the SDC's
       port drivers
     - our Liberty arc check for ``scan_in``, ``scan_out`` and ``scan_en``
       arcs in the shift models. The models are not compared with the
       block's own timing.
   * - ``sse_top_<corner>.spef``
     - OpenRCX at nominal RC, capacitance scaled by 1.12 and 0.88 for slow and
       fast
     - each file's total capacitance against the typical one when written
   * - ``sse_top.v``
     - final netlist without fill cells
     - sign-off equivalence with the synthesized netlist (at ``scan_en`` = 0)
       and gate-level simulation of the bench
   * - ``sse_top_func.sdc``, ``sse_top_shift.sdc``
     - the constraints of each mode as sign-off reads them
     - sign-off constraint checks

The timing models hide the block's internal paths, which R19 meets with
0.084 ns of setup slack at the slow corner and 0.048 ns of hold slack at the
fast corner. In the functional models ``scan_mode`` is held low, so
``scan_out`` and ``scan_en`` have no arcs. In the shift models it is held high and has no arc
either, so the chip must set it as a constant in each mode. The SRAMs' fast
model is characterized at -55 C and the cells' at -40 C, and the fast views
combine the two.

Changes since release 1.1
-------------------------

Releases 1.2 and 2.0 give the accelerator request port and the IDE key port a
second register beside the output register. Every output still leaves the
register at its pin, and the outline, pins and budgets are those above.
Release 1.2 built the change as a functional ECO on release 1.1's finished
layout, which kept the outline, pins, supply straps, feed points, macros,
clock trees and every cell of release 1.1 but the removed gates of the two
port stages (the ECO's sign-off check ``frozen``). Release 2.0 is a full new
implementation of release 1.2's function on the same outline and locked
limits, with clock trees built again from their sinks. ``make views`` writes
its views into ``build/views`` with the names and kinds of release 1.1's.
Release 1.2's were written by ``make eco1-views`` of its own commit into
``build/eco1/views``.

At the ports only the beat rate changes:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.1
     - releases 1.2 and 2.0
   * - ``key_valid``, ``key_data``, ``key_stream``, ``key_slot``, ``key_last``
     - ``key_valid`` falls after each beat taken, at most one beat in two
       ``clk_key`` cycles
     - ``key_valid`` stays high while beats are queued, one beat a cycle while
       ``key_ready`` is high
   * - ``pka_req_valid``, ``pka_req_data``, ``pka_req_last``
     - ``pka_req_valid`` falls after each beat taken
     - a beat in every cycle that one is queued while ``pka_req_ready`` is
       high, but the request's sources still give about one beat in three
       cycles

The port timing is unchanged in kind. ``pka_req_ready`` and ``key_ready``
now also reach the second register's enable and the output select, and both
keep their budgets (``pka_req_ready`` 3.8 ns after the clock, ``key_ready``
8 ns). The reset and test entry are as before. The key port's second
register takes ``rst_key_n``, so the test entry clears it, and the new flops
are on the chains of their clocks.

Release 2.0's new trees set a new clock arrival at the registers, from which
every budget is counted and which the Liberty models include. The mean
insertion delays of run R29, from the sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - typical corner
     - fast corner
     - release 1.1, slow corner (R24)
   * - ``clk_core``
     - 1.921 ns
     - 1.262 ns
     - 0.879 ns
     - 3.242 ns
   * - ``clk_reg``
     - 0.659 ns
     - 0.414 ns
     - 0.278 ns
     - 0.869 ns
   * - ``clk_key``
     - 0.694 ns
     - 0.436 ns
     - 0.292 ns
     - 0.446 ns

In R29 the scan chains hold 2,033 or 2,034 flops in ``clk_core``, 86 in
``clk_reg`` and 109 in ``clk_key``, and the static IR drop is 0.105%
(1.26 mV). Setup misses by 0.074 ns at one endpoint at the slow corner, and
six SRAM address pins are over their slew limit (see the README's open
list). Hold is met in both modes, across the clocks in ``shift`` too, with
0.003 ns at the fast corner.

In release 1.2 (R24) the worst ``pka_req_ready`` path meets setup with
0.21 ns to spare at the slow corner. All 66 new ``clk_core`` flops are on
chain 5, which then holds 2,084 flops against 2,017 or 2,018 in the other
five, so a full shift takes 2,084 cycles, and the ``clk_key`` chain grows by
46 to 109. Release 1.2 is not signed off, since its request beat-rate goal
is open (the request's sources, not the port, set the rate).
