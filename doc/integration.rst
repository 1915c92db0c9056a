=================
Integration notes
=================

``taurage_lds`` is a hard block of 720 x 360 um on ASAP7 that contains eight
placed copies of the partition ``lds_bank_group`` and 64 SRAM macros. Every
port and the clock pin lie on its west edge, it routes on M1 to M7, and it
runs from one clock. Its behaviour at the ports is given in the LDS interface
specification. These notes give what you must provide around the block when
you place it in the compute unit.

Clock
=====

.. list-table:: Clock requirements
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Requirement
   * - Clock pin
     - ``clk``, rising edge only
   * - Period, base revision
     - 0.990 ns (1.01 GHz)
   * - Period, final revision
     - 0.952 ns (1.05 GHz)
   * - Period in scan shift
     - 10 ns (100 MHz)
   * - Uncertainty assumed inside the block
     - setup 3% of the period, hold 8 ps
   * - Insertion delay from ``clk`` to any flop or macro
     - at most 650 ps at the slow corner
   * - Reference of the port budgets, the mean clock arrival over the top
       level's registers
     - 476.8 ps after ``clk`` at SS and 303.2 ps at FF, midway between
       the early and late arrival at the reference register (444.4 to
       509.2 ps at SS, 284.3 to 322.2 ps at FF), read in the flow on
       ``top-route-24``

The block has no other clock and generates none. Its clock gates are inside
it, and ``clk`` must run without interruption during reset.

The port budgets below count from the clock edge at that mean arrival, as
the functional constraints define it. Balance your tree so that the
registers that drive and capture the block's ports see the clock at that
latency at each corner.

Reset
=====

``rst_n`` is a synchronous reset, active low, sampled by a register at the
pin. The block has no reset synchronizer, so you must deliver ``rst_n``
synchronous to ``clk`` and within its input budget. Hold it low for at least
16 cycles, with ``clk`` running and ``scan_en`` at 0. The interface
specification gives what the reset clears and what it keeps. No transfer is
taken at an edge where ``rst_n`` is low, although ``req_ready`` can still be
high at the first such edge, and it stays low from then until the reset
ends.

The sender on the request port and the receiver on the return port must be
reset by the same reset as the block. Resetting the block alone while the
receiver holds transfers is not supported, because the receiver would then
return credits that the block no longer owes.

Receiver obligations
====================

The return port is credited, and ``ret_valid`` has no ready signal. The
receiver must accept every transfer and keep these rules.

* It has room for 16 transfers after reset, because the block holds 16
  credits then.
* It raises ``ret_credit`` for one cycle for each transfer that it frees,
  and never returns a credit it does not owe. It may return credits in
  bursts, one per cycle.
* It is reset with the block, ignores ``ret_valid`` and ``bar_release``
  while ``rst_n`` is low, and returns no credit for a transfer taken before
  the reset.

A receiver that frees each transfer in the cycle after it samples it keeps
the block at full rate. A slower receiver throttles the block through the
credits, and no transfer is lost.

Port timing
===========

The external delays below apply at the slow corner in both revisions, in
picoseconds. For an input, the delay is the latest time after the clock edge
at which the signal reaches the pin. For an output, it is the time that your
logic needs after the pin before its capturing edge. The minimum external
delay is 0 for hold. The block was timed with inputs driven by a
``BUFx4_ASAP7_75t_R`` and a load of 4 fF on every output.

.. list-table:: External delays
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``req_valid``, ``req_op``, ``req_slot``, ``req_tag``, ``req_mask``,
       ``req_addr``, ``req_data``
     - in
     - 430 ps
     - 3 ns
   * - ``req_ready``
     - out
     - 430 ps
     - 3 ns
   * - ``ret_valid``, ``ret_mask``, ``ret_tag``, ``ret_last``,
       ``ret_data``
     - out
     - 475 ps
     - 3 ns
   * - ``ret_credit``
     - in
     - 475 ps
     - 3 ns
   * - ``bar_arrive_valid``, ``bar_arrive_slot``, ``rst_n``
     - in
     - 380 ps
     - 3 ns
   * - ``bar_release``
     - out
     - 380 ps
     - 3 ns
   * - ``scan_en``
     - in
     - held at 0
     - held at 1
   * - ``scan_in``
     - in
     - not timed
     - 3 ns
   * - ``scan_out``
     - out
     - not timed
     - 3 ns

Every input goes straight into a register at its pin, and every output comes
from a register at its pin. No path runs through the block from an input to
an output.

Pins and layers
===============

Every port and ``clk`` is on the west edge, on M4 and M6. The block uses M1
to M7 over its whole area, so you may route over it on M8 and above only.
The block contains no pad, I/O cell or level shifter.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.
Its power is 550.5 mW at the typical corner, from the sign-off workload's
activity with 3 mW for each of the 64 macros (top-signoff-06, 0.7 V).

VDD and VSS run as vertical M7 straps over the whole block, and the supply
pins are M7 shapes on those straps. Feed them in rows 50 um apart, at
y = 25, 75, 125, 175, 225, 275 and 325 um from the south edge, with a connection
to every VDD and VSS strap in each row. The block's static IR drop stays
within 2.5% of the supply per rail, measured from those points (1.5% in the
top level and 1.0% in the partitions). The drop of your grid above M7 is
outside that share.

Scan
====

The block is full scan, with 168 chains of at most 400 flops. ``scan_in``
and ``scan_out`` bits 39 to 0 are the top level's own chains, and bits
40 + 16g to 55 + 16g are the chains of partition g. No chain crosses from one
level into another.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - Functional operation and scan capture, at the functional period.
       The scan ports carry no functional data.
   * - ``shift``
     - 1
     - Scan shift at 100 MHz. The SRAMs are disabled.

Each chain shifts in 400 cycles at most, 4 us at 100 MHz. Clock gates open
while ``scan_en`` is high.

Hand-off views
==============

Both revisions are handed over, the 1.01 GHz base and the 1.05 GHz ECO
revision, each with its own set of views and with the record of its ECO
rounds in runs/. ``make handoff`` builds each level of both revisions to its
final layout and abstract, and then copies the views into ``build/handoff``,
the base's into ``LEVEL/`` and the revision's into ``eco105/LEVEL/``. It
fails, and names every file that is missing, if any view of either revision
could not be built. ``make handoff-collect`` copies the views as they stand,
without building. ``make signoff`` builds the same views from a clean
checkout and runs the sign-off of both levels of both revisions, so run it
first when you need views that are signed off.

.. list-table:: Hand-off contents of each revision
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Final layout. The top's GDS contains the partitions of the same
       revision and the macros.
   * - ``LEVEL/LEVEL.lef``
     - Abstract with pins, supply pins and obstructions.
   * - ``LEVEL/LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing model at each corner, each written in a session of its own.
   * - ``LEVEL/LEVEL.v``
     - Verilog netlist of the final layout, scan chains included.
   * - ``LEVEL/LEVEL.spef``
     - Extracted parasitics of the final layout.
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes.
   * - ``LEVEL/LEVEL_pins.csv``
     - Every pin with its direction, use, layer, edge and location in um,
       read from the final DEF.
   * - ``LEVEL/MANIFEST``
     - Kind, size and SHA-256 of each file above.
   * - ``README.rst``
     - The design summary, status and targets table of the repository's
       README. In ``eco105/`` its title names the 1.05 GHz ECO revision, and
       it adds the README's closed and open items on that revision, which
       give each level's sign-off state.

LEVEL is ``taurage_lds`` for the block and ``lds_bank_group`` for the
partition. The partition's views are those that the top of the same
revision reads, and are handed over with the top's. The block's own LEF and
Liberty come from the top's abstract stage (``make abstract-taurage_lds``,
and ``make eco105-abstract-taurage_lds`` for the revision), which times the
routed top one corner a session with the partitions by their views of that
corner, from the functional constraints without ``set_driving_cell``. The
model leaves out path exceptions with ``-through`` or ``-to``, so it may be
tighter than the block.

The revision's functional constraints are the base's with the period at
952 ps and the partition's port budgets at the same share of it. The top's
port budgets stay in ps. The ECO leaves the shift mode alone, so both
revisions hand over the same shift constraints. Neither revision of the top
is signed off (see the README's status).
