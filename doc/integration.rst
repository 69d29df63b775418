Integration notes
=================

The SoC carries one instance of the interleave buffer (``ilb``) for each read
channel, between that channel's soft detector and its LDPC decoder. Every
instance is the same hardened block with the same views. Each one has its own
clocks, resets, APB slave and interrupt, and shares nothing with the others.
The ports and registers are specified in :doc:`interface`, and the sizes,
budgets and derivations quoted here are in :doc:`spec`.

Three revisions of the block are built from one floorplan. The base
revision runs the core clock at 1.06 GHz, the raised revision at 1.10 GHz and
the fast grade at 1.25 GHz. Outline, pins, power grid and clock tree are the
same in all three, so you can swap one instance's views for another's
without changing the chip's floorplan. Release 1.6 ships all three in
function revision B, described next, on base S, the base with spare cells.

Revision B
----------

In revision B the decoder read data clamps to -7 to +7, where releases 1.0 to
1.3 (revision A) clamp to -8 to +7 (:doc:`interface`, section "Decoder
interface"). In functional mode ``dec_rd_data`` never carries ``4'b1000``, so
a decoder that takes sign and magnitude with three magnitude bits can take
every nibble as it comes. Every other value reads as in revision A.

The chip sees nothing else change. The ports, their pins and order, the
outline, the power grid and the LEF are release 1.3's (the pins of base S's
DEF are release 1.3's byte for byte), and every port moves on the same cycle.
The detector port, the extrinsics that the decoder writes and that return to
the detector, and the APB registers behave as before. From release 1.6 it
also keeps the control transfer and the counter refresh in step across a
reset of one domain alone (see :doc:`interface`, Control transfer and
Resets). ``dec_rd_data`` still leaves the block straight from the decoder
port's output register, because the clamp sits ahead of it, so the port's
clock-to-output is unchanged. The
hand-off views are written again from revision B's databases on base S
(Views below). A decoder that relied on reading -8 must be changed. Scan
patterns need new expected values at the 397 points whose next state
changes (bit 0 of each lane nibble in the five FIFO entries and in the
output register, the repaired handshake registers, a bit of the APB read
data and the snapshot's clock gate), since their captured values change.

Spare cells
-----------

Base S carries 136 kits of spare gates, 2,312 cells and 236.0 um2, placed
with the logic in every 30 um tile that holds logic (:doc:`spec`, section
"Spare cells"). Their inputs are tied low and their outputs are open, so they
draw leakage only. They raise the utilization over the L from 48.0% to
48.3%, and the outline, pins, grid and macros stay release 1.3's. Base S was
placed, stitched and routed again, so its scan chains keep their count and
lengths (seven chains of 2,041 to 2,043 flops on ``clk``, one of 149 on
``pclk``) but not their order: generate the scan patterns again for base S.

Revision B is a metal-only change on base S. It connects 199 spares of 38
kits, in the decoder port's strip and beside the handshake registers, and
adds, removes, resizes and moves no cell. Its shapes differ from base S's on M1 to M7 and on the vias V1 to V6,
so on a chip that has taped out base S, revision B costs those 13 masks and
no base layer; M8, M9 and V8 are unchanged. The raised revision is the same
database. The fast grade swaps 61 cells to SLVT, so it needs new base layers
as well as the metal masks. A later fix that the spares can make costs the
metal masks that it touches, usually M1 to M7 with their vias, since the
spares' pins lie on M1; a fix that needs a register costs new base layers,
since the plan holds no spare flops.

Clocks
------

Supply ``clk`` from the channel's core clock and ``pclk`` from the APB clock.
The two are asynchronous, and the block synchronizes everything that crosses
between them. ``pclk`` must run whenever the core is to start work, because
the end of every core reset waits for a control transfer from the APB side.
At other times ``pclk`` may stop. The core runs on, and the counter copies
and control transfers resume when it runs again. In scan shift mode both
clocks run at the shift period given in :doc:`spec`.

The Liberty views give the insertion delay of each clock pin at each corner.
Balance the chip's clock tree to it. The port budgets in :doc:`spec` count from
the mean clock arrival at the block's registers, and the detector and decoder
must meet them outside the block. The arrivals at the registers of the
routed base of revision B in release 1.6 (``make clock-report`` on the
development build of commit abc8249, whose layouts the deciding run rebuilt
byte for byte, with the skew that the deciding run read) are these.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, earliest to latest
     - ``clk``, mean
     - ``pclk``, earliest to latest
     - ``pclk``, mean
   * - SS
     - 327.4 to 364.5 ps
     - 342.8 ps
     - 112.0 to 115.4 ps
     - 113.9 ps
   * - TT
     - 256.3 to 292.7 ps
     - 269.0 ps
     - 84.7 to 88.0 ps
     - 86.3 ps
   * - FF
     - 217.7 to 256.6 ps
     - 230.5 ps
     - 70.4 to 74.3 ps
     - 72.5 ps

The SRAM macros are clocked ahead of the registers of their pair, by at
least 85.8 ps at TT and 73.1 ps at FF. The chip's tree sees only the
``clk`` and ``pclk`` pins.

Resets and reset sequencing
---------------------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted
asynchronously and released inside the block, two edges of their own clock
after they rise, so each clock must run for the release to take effect.
Apart from the five handshake outputs (see :doc:`interface`, Resets), a reset
acts only on edges of its own clock. Until ``pclk`` has run with ``presetn``
low, ``sts_irq`` and the APB registers can hold any value, and a core released
before then can start on an undefined iteration cap. Until ``clk`` has run
with ``rst_n`` low, the counter copies can show any value. Step 1 of the
power-up sequence below avoids both. Either reset can be asserted alone, with
the outcome given in :doc:`interface`.

At power-up, use this sequence.

1. Assert both resets and start both clocks.
2. Release ``presetn``. The APB registers take their defaults.
3. Write ``CTRL`` if the defaults do not suit the channel.
4. Release ``rst_n``. The core asks for the current control values, and it
   starts no pass until they have arrived.

Other orders work too, because the core waits for its transfer in every case,
but in this one the first sector takes the cap written in step 3.

Reset the channel's detector and decoder together with ``rst_n``. The block
drops every pass and stream in flight at a core reset. A decoder write stream
that continues across it is counted as an error, and the detector must start
again from the first beat that the block offers afterwards.

A core reset alone frees every slot, drops every queue and stream in flight
and clears the core's counters. The APB registers keep their values, and no
pass starts until the core has them again. An APB reset alone returns the
APB registers to their defaults and lowers ``sts_irq``. The core runs on
with its current control values until the defaults arrive, and keeps its
counters. :doc:`interface` (Resets) gives every case.

Scan
----

Hold ``scan_en`` and ``scan_mode`` at 0 in functional mode. For test, set
``scan_mode`` to 1, which bypasses the synchronizers and reset
synchronizers, and shift with ``scan_en`` at 1 and both clocks at 100 MHz. In
capture, pulse ``clk`` and ``pclk`` in separate cycles, and change ``rst_n``
and ``presetn`` only between capture cycles, because mode ``shift`` times no
hold between the two clocks or from the reset pins.

The chip's test controller must change ``scan_mode`` only while it holds both
``rst_n`` and ``presetn`` low, on entering test mode and on leaving it. A
change while either reset is released can pulse that domain's internal reset,
which clears the block's handshake outputs at once and can lose a detector or
decoder beat (see :doc:`interface`, Resets). After test, release the resets as
in the power-up sequence.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0 to 6
     - ``clk``
     - 2,041 to 2,043
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``pclk``
     - 149
     - ``scan_in[7]``, ``scan_out[7]``

Each link inverts, because the kit's scan flop has only an inverted output,
so a chain of odd length returns the shifted data inverted. The chains take
40% of their clock's period at the scan ports, in both modes. Every chain is
flushed through in ``make scan-shift`` on the routed netlist.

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
build of its own (``make place WQ_DEPTH=N``). At depth 1 a write stream that
runs beside the decoder's read of a codeword in its second or later decode can
be held for one or two cycles with ``dec_wr_ready`` low, and two streams back
to back in an order other than the next slot up hold it for about four. At
depth 2 or 3 neither happens. The detector's streams do not stall at any
depth in either case, and the workload, which writes back in slot order, used
one entry at every depth (see :doc:`spec`, Bank arbitration and write
queues). Depth 3 was chosen for the block's size, and it buys no throughput
over depth 2.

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
are its supply pins. M9 runs vertically, 1.6 um wide, with a strap of each
net every 21.6 um. M8 runs horizontally, 0.544 um wide, with a strap of each
net every 10.8 um. The block's own drop is measured with the M9 straps fed
along their whole length, so drop the chip's grid onto every M9 strap, at as
many points along it as the chip's bumps allow. The chip must not route its
own signals on M8 or M9 over the block.

The block's power at TT on the workload, with each SRAM at its Liberty view,
is 61.8 mW: the clock tree (its buffers and clock gates, with the clock wires
that they drive) 5.1 mW, the other logic and the flops 3.0 mW, and the 18
SRAMs 53.7 mW (2.98 mW each). Plan the chip's supply with these figures.

The block is held to a static IR drop of 3% per rail, measured from its own
M9 pins at TT. For that case the specification's limits add 3 mW to each
SRAM macro, so sign-off takes 115.8 mW for the routed base, of which the
SRAMs 107.7 mW, and measures a drop of 1.05% (7.36 mV) inside the block. In
a hierarchy the limit is shared out between the levels, because their drops
add. The block's grid was designed for half of the limit, so the chip's drop
down to the block's pins must stay under 1.95% (13.6 mV). The figures are
revision B's base in release 1.6: sign-off's power and drop from its
deciding run (clean checkout of abc8249), and the split by part from ``make
clock-power`` on the power table of a sign-off power run on the development
build, which read the same 115.8 mW. They are estimates, because the SRAM's
Liberty has a typical view only.

Views
-----

``make handoff`` writes the views of one revision's routed database, and
``make views-compare`` times them against that database. Both take the
revision from ``HANDOFF_REVISION``, which is ``base`` unless you give
another (``make handoff HANDOFF_REVISION=raised``), and revision B unless
``REVISION=a`` is given. Each revision's views are written from its own
database at the core period that its sign-off gives the constraints.

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - Core clock
     - Views
     - Comparison
   * - ``base``
     - ``build/eco_b``
     - 943.3 ps
     - ``build/handoff_b``
     - ``build/views_b``
   * - ``raised``
     - ``build/eco_b_raised``
     - 909.0 ps
     - ``build/handoff_b_raised``
     - ``build/views_b_raised``
   * - ``fast``
     - ``build/eco_b_fast``
     - 800.0 ps
     - ``build/handoff_b_fast``
     - ``build/views_b_fast``

With ``REVISION=a`` the databases are release 1.3's (``build/final``,
``build/eco`` and ``build/eco_fast``), and the folders lose the ``_b``.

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
     - ``ilb_func_SS.sdc``, ``ilb_func_TT.sdc``, ``ilb_func_FF.sdc``,
       ``ilb_shift_SS.sdc``, ``ilb_shift_TT.sdc``, ``ilb_shift_FF.sdc``
     - the constraints of modes ``func`` and ``shift`` at each corner, with
       the port delays worked out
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

The port delays count from the clock pin of the register nearest the mean
clock arrival, which the sign-off command's procedure ``at_mean_arrival``
picks. Sign-off times each corner in a session of its own and picks a
register at each, so the hand-off writes each corner's constraints in an
open timer session of their own, which reads the layout and the
constraints as sign-off does, port driving cell included. The driving cells
are then left out of the file, as they are out of the timing models. Use
each corner's constraints with that corner's Liberty view. Each session stops
if its file counts from another register than ``at_mean_arrival`` gives at
that corner, and ``make views-compare`` fails if a corner's register lies
more than 0.25 ps from that corner's mean arrival. The router ranks the
registers by its own timer and takes another register for ``clk`` at every
corner, so it does not write the constraints.

Apply the chip's derates to the block's timing views too, and do not exempt
the block's cell from them. The views carry no derate of their own. Timed
with the hand-off SDC's 5% derates they agree with the routed block within
1.0 ps at every port and corner, and without them every output reads 20 to
34 ps better than the block (run record "Hand-off views against the routed
block").

``make handoff`` and ``make views-compare`` for the three revisions of
revision B on base S gave these references and port slacks for the base.
They are release 1.6's hand-off comparison, from the development build,
whose layouts the deciding run (clean checkout of abc8249) rebuilt byte for
byte. The registers are the ones nearest each corner's mean arrival, as
sign-off takes them. Each slack is the worst of any port, in the block and
in the view, in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference of ``clk``
     - Reference of ``pclk``
     - Setup, block and view
     - Hold, block and view
   * - SS
     - ``u_dec_port.u_output.q[137]$_DFF_P_/CLK``
     - ``u_apb_regs.u_read_data.q[8]$_SDFF_PP0_/CLK``
     - 120.1, 120.2 (``dec_rd_ready``)
     - 1.7, 1.7 (``dec_wr_data[241]``)
   * - TT
     - ``g_pair[1].u_pair.u_llr_queue.g_entry[1].u_entry.q[103]$_DFF_P_/CLK``
     - ``u_apb_regs.u_read_data.q[1]$_SDFF_PP0_/CLK``
     - 226.4, 226.4 (``dec_rd_ready``)
     - 6.1, 6.1 (``dec_wr_data[241]``)
   * - FF
     - ``g_pair[0].u_pair.u_extrinsic_queue.g_entry[2].u_entry.q[87]$_DFF_P_/CLK``
     - ``u_apb_regs.u_read_data.q[1]$_SDFF_PP0_/CLK``
     - 282.4, 282.4 (``dec_rd_ready``)
     - 5.3, 5.3 (``apb_pwdata[2]``)

No port has negative hold in the block or in the views of any revision at
any corner. The thinnest is ``dec_wr_data[241]`` at SS, 1.7 ps in the block
and in the view, where release 1.4 read 21.3 ps for the decoder inputs,
since base S was placed and repaired again; the cause at that input was not
read. The hold figures have no driver
ahead of the inputs and the data changing at the mean clock arrival, so the
chip needs no hold of its own at the block's inputs beyond what its driver
gives, and a driver with any clock-to-output covers the thin ones. The worst
hold of the base by group of ports, block and view, in ps:

=========================  =====  =============  =============  =============
Ports                      Count  SS             TT             FF
=========================  =====  =============  =============  =============
APB inputs                 17     16.4, 16.3     14.9, 14.9     5.3, 5.3
Decoder inputs             263    1.7, 1.7       6.1, 6.1       6.2, 6.2
Detector inputs            36     45.3, 45.1     29.4, 29.4     16.1, 16.1
Scan inputs                8      3.7, 3.6       10.0, 10.0     10.4, 10.4
Decoder outputs            281    100.4, 100.3   66.4, 66.1     45.7, 45.5
Detector outputs           36     101.3, 101.1   69.8, 69.6     50.2, 50.0
Scan outputs               8      114.1, 114.0   78.4, 78.3     58.3, 58.2
APB and status outputs     35     92.3, 92.3     63.8, 63.7     46.5, 46.5
=========================  =====  =============  =============  =============

The raised revision, which is revision B's database at 909.0 ps, gave the
same references and hold slacks, with the worst setup slack at 101.2, 207.6
and 263.6 ps (block). The fast grade's views, from its own database at
800.0 ps, read the worst port setup slack at 42.2, 147.5 and 203.5 ps at SS,
TT and FF (``dec_rd_ready``) and the worst hold at 2.7 ps at SS
(``dec_wr_data[241]``), 6.0 and 5.3 ps. Its references of ``clk`` at SS, TT
and FF are other registers than the base's, since its round swapped cells
to SLVT. Views and block agree within 1.0 ps at every port of every
revision, and ``runs/handoff_ports_1_6.tsv`` gives every port's setup and
hold at SS, TT and FF in the three revisions. Its sessions have no driver
ahead of ``clk`` either, so the mean arrival at the registers reads
332.7 ps at SS, 262.6 ps at TT and 225.9 ps at FF from the pin.

The hand-off SDC counts its port delays from clock pins of registers inside
the block (``-reference_pin``), which a chip-level SDC cannot name. At the
chip, count the block's port budgets from the mean register arrival given
under Clocks above. The two resets' only bound is one period that ignores
clock latency, and the timing view measures it from the clock pin. Take
their slack from the block's own figures, which are over 770 ps at every
corner in the base. ``apb_paddr[1:0]`` and ``apb_pwdata[31:4]`` have no load
in the block and no arc in the view.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Database
     - Sign-off
   * - base
     - 943.3 ps (1.06 GHz)
     - ``build/eco_b`` from ``make eco-b`` on base S (``build/final``)
     - ``signoff/ilb_b.toml``
   * - raised
     - 909.0 ps (1.10 GHz)
     - ``build/eco_b_raised`` from ``make eco``
     - ``signoff/ilb_b_raised.toml``
   * - fast
     - 800.0 ps (1.25 GHz)
     - ``build/eco_b_fast`` from ``make eco-grade``
     - ``signoff/ilb_b_fast.toml``

Revision B's base is the metal-only change on base S, and the raised
revision is the same layout, whose round touched no cell, constrained at
909.0 ps. The fast grade is a timing ECO on revision B's database that
swapped 61 cells to SLVT (0.12% of the placed cells), which needs new base
layers. Ports, pins, outline, clock tree and power grid are frozen, so every
revision fits the same place in the chip. Take each revision's views from
its own ``make handoff HANDOFF_REVISION=...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - raised
     - fast
   * - Setup WNS at SS, ``func``
     - +50.0 ps
     - +15.7 ps
     - +4.7 ps
   * - Hold WNS at SS, TT, FF, both modes
     - +18.9, +7.9, +4.9 ps
     - +18.9, +7.9, +4.9 ps
     - +18.9, +7.9, +4.9 ps
   * - Placed cells (spares), cell area
     - 50,173 (2,312), 9,008.3 um2
     - 50,173 (2,312), 9,008.3 um2
     - 50,173 (2,312), 9,008.3 um2
   * - SLVT share
     - 3.36%
     - 3.36%
     - 3.48%
   * - Hold buffers
     - 2,404
     - 2,404
     - 2,404
   * - Power at TT on the workload, SRAMs at their Liberty view
     - 61.8 mW (clock tree 5.1, other logic 3.0, SRAMs 53.7)
     - 64.0 mW (clock tree 5.2, other logic 3.1, SRAMs 55.6)
     - 72.5 mW (clock tree 5.9, other logic 3.7, SRAMs 62.9)
   * - Sign-off's power (3 mW a macro added for the drop)
     - 115.8 mW
     - 118.0 mW
     - 126.5 mW
   * - Static IR drop at TT
     - 1.05% (7.36 mV)
     - 1.07% (7.49 mV)
     - 1.14% (7.98 mV)

The figures come from the deciding run of release 1.6 (clean checkout of
abc8249), but for the SLVT share (``make slvt-share`` and its script on each
netlist), the power at the Liberty view and the raised revision's drop in
mV, which come from ``make clock-power`` and sign-off power and drop runs on
the development build, whose layouts the deciding run rebuilt byte for byte
and whose sign-off power and drop in percent read the same.
The power and drop figures are estimates, because the SRAM's Liberty has a
typical view only, and each is taken on the workload at the revision's own
clock.

Known limits
------------

- The SRAM macro has a typical Liberty view only, with a 10% derate at
  every corner. Every figure that rests on it is an estimate: the setup
  slack of paths into and out of the SRAMs, the hold at their inputs, and
  the SRAMs' share of the power and IR drop. The worst setup slack at SS of
  the SRAM read path (R2 to R3) is 308.4 ps and that of the SRAM inputs
  132.4 ps in the base revision (``make path-classes`` in release 1.6), so
  a compiled memory's slow view may be that much slower before the block
  misses its clock.
- DRC was read with the kit's deck on 198 of 990 of the die's windows, and
  judged only for the classes beyond a stock block's.
- The kit has no antenna rules, so no antenna check was made. Nets that
  cross into the SRAM abstract have no antenna values either.
- The clock tree misses the plan's register skew of 30 ps at every corner
  (37.0 ps at SS, 36.4 ps at TT, 38.9 ps at FF) and meets its insertion
  delay at TT (see Clocks above). Sign-off's own clock checks pass, with the
  registers on port paths within 26.1 ps of the mean arrival (sign-off's
  clock check of revision B's base in release 1.6).

