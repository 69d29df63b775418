Integration notes
=================

The SoC carries one instance of the interleave buffer (``ilb``) for each read
channel, between that channel's soft detector and its LDPC decoder. Every
instance is the same hardened block with the same views. Each one has its own
clocks, resets, APB slave and interrupt, and shares nothing with the others.
The ports and registers are specified in :doc:`interface`, and the sizes,
budgets and derivations quoted here are in :doc:`spec`.

Two revisions of the block are built from one floorplan. The base revision
runs the core clock at 1.06 GHz and the raised revision at 1.10 GHz. Outline,
pins, power grid and clock tree are the same in both, so you can swap one
instance's views for the other's without changing the chip's floorplan.

Clocks
------

Supply ``clk`` from the channel's core clock and ``pclk`` from the APB clock.
The two are asynchronous, and the block synchronizes everything that crosses
between them. ``pclk`` must run whenever the core is to start work, because
the end of every core reset waits for a control transfer from the APB side.
In scan shift mode both clocks run at the shift period given in :doc:`spec`.

The Liberty views give the insertion delay of each clock pin at each corner.
Balance the chip's clock tree to it. The port budgets in :doc:`spec` count from
the mean clock arrival at the block's registers, and the detector and decoder
must meet them outside the block.

Resets and reset sequencing
---------------------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted
asynchronously and released inside the block, two edges of their own clock
after they rise, so each clock must run for the release to take effect. Either
reset can be asserted alone, with the outcome given in :doc:`interface`.

At power-up, use this sequence.

1. Assert both resets and start both clocks.
2. Release ``presetn``. The block sends the default control values to the
   core.
3. Write ``CTRL`` if the defaults do not suit the channel.
4. Release ``rst_n``. The core asks for the current control values, and it
   starts no pass until they have arrived.

Other orders work too, because the core waits for its transfer in every case,
but this one lets you check ``STATUS.CTRL_PENDING`` before traffic starts.

Reset the channel's detector and decoder together with ``rst_n``. The block
drops every pass and stream in flight at a core reset. A decoder write stream
that continues across it is counted as an error, and the detector must start
again from the first beat that the block offers afterwards.

Hold ``scan_en`` and ``scan_mode`` at 0 in functional mode. The block has
eight scan chains, and chain 7 is clocked by ``pclk``.

Detector rule for new sectors
-----------------------------

Raise ``det_new_avail`` only when the detector can deliver a new sector's
LLRs, and keep it high until it has taken the first extrinsic beat with
``det_ext_new`` set. Lower it when no new sector waits. The block starts a new
sector only while ``det_new_avail`` is high, and a beat that it has offered
stays on the port until it is taken, so a detector that raises the signal
without a sector to send stalls the channel.

Protocol errors and status
--------------------------

The block never hangs on a malformed stream. A detector framing or tag error
is counted in ``ERROR_COUNT.DET`` and the stream is taken as if it were right.
A write-back stream for the wrong slot, of the wrong length or across a core
reset is counted in ``ERROR_COUNT.WR``, and the outcomes of each case are in
:doc:`interface`. Codewords that reach the iteration cap are counted in
``FAIL_COUNT`` and retired sectors in ``SECTOR_COUNT``.

``sts_irq`` is a level interrupt in the ``pclk`` domain. Enable the events you
need in ``IRQ_ENABLE`` and clear them in ``IRQ_STATUS``. The counters that APB
returns are copies refreshed from the core, so read them again after an event
if you need the latest value.

Write-queue depth
-----------------

The block is built with ``WQ_DEPTH`` 3, the depth of each of its 18 bank
write queues, and the hardened views carry that depth. Another depth needs a
build of its own (``make place WQ_DEPTH=N``). The depth changes nothing at the
ports. It matters only when the decoder writes back two codewords back to
back in an order other than the next slot up, which brings two writes to one
bank within three cycles. A second stream whose slot lies one below the
first's brings them in consecutive cycles. At depth 1 each such pair of
streams holds the write stream back for about four cycles with
``dec_wr_ready`` low, and at depth 2 or 3 it does not. The detector's streams
did not stall at any depth under that traffic, and the workload, which writes
back in slot order, used one entry at every depth (see :doc:`spec`, Bank
arbitration and write queues). Depth 3 was chosen for the block's size, and
it buys no throughput over depth 2.

Pins and the notch
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - left, where the arms meet
     - ``det_*``
     - the detector, which abuts
   * - bottom, under the centre of the bank field
     - ``dec_*``, ``clk``, ``rst_n``
     - the LDPC decoder
   * - top of the left arm
     - ``apb_*``, ``sts_irq``, ``pclk``, ``presetn``, ``scan_*``
     - the APB fabric and the test controller

No signal pin lies on the right edge or on the edges of the notch. The block
is an L, and the notch at its top right is left for the analog front end's
calibration block. The block puts no cell, row, pin, wire or strap in the
notch on any layer, so the chip can use all of it. Signals of the block use
M1 to M7.

Power
-----

``VDD`` and ``VSS`` are the straps of the block's top mesh on M8 and M9, which
are its supply pins. The block's own drop is measured with the M9 straps fed
along their whole length, so feed them from the chip's grid at as many points
as it allows. The chip must not route its own signals on M8 or M9 over the
block.

The block is held to a static IR drop of 3% per rail, measured from its own
M9 pins at TT with 3 mW in each SRAM macro. In a hierarchy the limit is shared
out between the levels, because their drops add. The block's grid was
designed for half of the limit. Sign-off on the routed base measures 114.2 mW
and a drop of 1.85% (12.9 mV) inside the block, so the chip's drop down to the
block's pins must stay under 1.15% (8.1 mV). Both figures are estimates,
because the SRAM's Liberty has a typical view only and its power is taken at
3 mW a macro.

Views
-----

``make handoff`` writes these views of the routed base database into
``build/handoff``. The raised revision's database is the same layout (see
:doc:`spec`, Raised revision), so the views serve both revisions, and only
the SDC's core period differs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - LEF
     - ``ilb.lef``
     - bounding box, pins, the supply pins on M8 and M9, and obstructions on
       every layer that the block uses, clipped to the L so that the notch
       stays free
   * - Liberty
     - ``ilb_SS.lib``, ``ilb_TT.lib``, ``ilb_FF.lib``
     - one timing model for each corner, each written in a session of its
       own, with the clock insertion delay of each clock pin
   * - Netlist
     - ``ilb.v``
     - Verilog of the routed block, with scan
   * - SPEF
     - ``ilb.spef``
     - parasitics of the routed block
   * - SDC
     - ``ilb_func.sdc``, ``ilb_shift.sdc``
     - the constraints of modes ``func`` and ``shift``, with the port
       delays worked out
   * - GDS and DEF
     - ``ilb.gds``, ``ilb.def``
     - the layout

The timing models are written from the constraints without the port driving
cell, because a model would count that cell's delay into every input arc
and the chip's own drivers take its place. They are also written with
the router timing each input of a gate on its own, as sign-off's timer does,
so that a hold arc into the block reads what sign-off reads of the flat block.
The LEF's size is the bounding box. Its obstructions cover the L only, and
the block has no shape in the notch, so the calibration block can be placed
there without a blockage of its own.
