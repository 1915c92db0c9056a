=========================
Taurage-LDS specification
=========================

Taurage-LDS is the local data share and workgroup barrier of one GPU compute
unit. It holds 64 KB in 32 dword-interleaved banks, each bank built from two
``fakeram7_256x32`` macros (64 in all), and serves one 32-lane pass per cycle
on ASAP7 at 1.01 GHz (0.990 ns). The final revision reaches 1.05 GHz (0.952
ns) by timing ECO on the routed databases. What the block does at its ports is
specified in the LDS interface specification, and the floorplan, clocking and
power structure below are derived from the data flow. Figures marked
*estimate* rest on assumed cell areas, on the macro's typical-only model or on
runs that have not happened yet, and runs/ records the measured values as they
come in.

Hierarchy
=========

The design is one top level and one partition master placed eight times.

.. list-table:: Levels
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Instances
     - Contents
   * - ``taurage_lds``
     - 1
     - Port registers, input buffer, slot table, request decode, conflict
       scan with its hazard state, barrier, credit counter, return merge.
       About 27,000 cells (estimate).
   * - ``lds_bank_group``
     - ``u_group0`` to ``u_group7``
     - Four banks (eight macros), the partition's slices of the lane-to-bank
       and bank-to-lane crossbars, the atomic ALUs and FP32 adders, the
       comparand register. About 38,000 cells each (estimate).

Partition g holds banks 4g to 4g + 3, and a unit-stride access therefore
spreads over all eight partitions. The top broadcasts every pass to all
partitions and sends each one its own four grants. Each partition returns a
32-lane slice that is zero outside its own banks, and the top ORs the eight
slices.

The SRAM sits behind the wrapper ``lds_sram``, which holds the macro's chip
enable off while ``scan_en`` is high, and every clock gate is an
``lds_clock_gate`` around an ICG cell.

Sizing parameter
----------------

``BANKS`` is planned at 32, and 16 is allowed. At 16 each bank is four macros
deep, partition g holds banks 2g and 2g + 1, the macro count stays at 64, and
the throughput target stays at 4 bytes per bank per cycle.

The first synthesis counts cells at both levels and sets ``BANKS``. The value
whose synthesized total, all eight partition copies counted, lies nearer
330,000 is kept. At 32 banks the estimate is 27,000 + 8 x 38,000 = 331,000. At
16 banks the size drops by about 37%, to about 0.63 of the 32-bank count. The
two totals are equally far from 330,000 when the 32-bank total N meets N -
330,000 = 330,000 - 0.63 N, that is at N = 405,000, so ``BANKS`` stays at 32
unless the first synthesis of the 32-bank design exceeds about 405,000 cells.
runs/ records the counts and the choice. Each level must also stay below the
110,000 synthesized cells that one level of sign-off handles on this machine.

Floorplan
=========

Partition
---------

The partition is a rectangle whose data flows from north to south. The
``pass_`` and ``grant_`` pins, ``clk``, reset and scan lie on the north edge,
and the ``slice_`` pins on the south edge. The east and west edges face the
channels between partitions and carry no pins.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - North
     - South
   * - ``pass_data``
     - 1,024
     -
   * - ``pass_row``, ``pass_byte``, ``pass_bank``, ``pass_served``
     - 544
     -
   * - ``pass_valid``, ``pass_op``
     - 7
     -
   * - ``grant_valid``, ``grant_lane``
     - 24
     -
   * - ``group_id``, ``clk``, ``rst_n``, ``scan_en``
     - 6
     -
   * - ``scan_in``, ``scan_out``
     - 32
     -
   * - ``slice_data``
     -
     - 1,024
   * - Total
     - 1,637
     - 1,024

Pins on a horizontal edge use the vertical layers M3 (pitch 36 nm) and M5
(pitch 48 nm). With a pin on every third track of each, a 150 um edge offers
150 / 0.108 + 150 / 0.144 = 1,388 + 1,041 = 2,429 sites. The north edge uses
67% of them and the south edge 42%. That sets the partition width at 150 um. A
narrower partition would need pins on every second track, which leaves the
router no room to step between them.

The height follows from the area at the 56% starting utilization, taken as
standard cells and macros over the core.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Eight macros, 8.36 x 42.0 um each (kit LEF)
     - 2,809 um\ :sup:`2`
   * - About 4,100 scan flops (capture, slice, comparand, bank registers) at
       0.365 um\ :sup:`2` (``SDFHx1``)
     - 1,494 um\ :sup:`2` (estimate)
   * - About 33,900 other cells at an average of 0.108 um\ :sup:`2`, mostly
       AO22 and AOI22 crossbar muxes (0.131 and 0.146 um\ :sup:`2`)
     - 3,661 um\ :sup:`2` (estimate)
   * - Total
     - 7,964 um\ :sup:`2`
   * - Core at 56%
     - 14,222 um\ :sup:`2`
   * - Height at 150 um width
     - 94.8 um

The partition core is therefore 150 x 95 um, and a 1.08 um margin on every
side (four rows) makes the outline 152.2 x 97.2 um. The cell area is an
estimate. When the first synthesis figure replaces it, recompute the height at
56% and keep the width, which the pins set.

The eight macros form one band across the middle of the partition, as four
bank pairs on a pitch of 37.5 um. The macro's pins lie on its west edge on M4.
The left macro of a pair is placed in ``MY`` and the right one in ``R0``, and
both pin edges face a shared channel about 18.6 um wide (37.5 um less two
macros of 8.36 um and two 1.08 um halos). That channel holds the bank's read
and write muxes, its integer ALU, FP32 adder and forwarding register. The
lane-to-bank slice and the capture registers lie north of the band, and the
bank-to-lane slice and slice registers south of it. Macros stay in ``R0`` or
``MY``. Because the macro blocks M1 to M4 over its whole area, wires cross the
band on M5 and M6.

Top
---

The top is a 2:1 rectangle of 720 x 360 um with every port and ``clk`` on the
west edge. A strip 82.1 um wide along that edge holds the port registers, the
front end, the conflict scan, the barrier, the credit counter and the final
return merge. East of it the eight partitions stand in two rows of four, with
9.0 um channels between neighbours in a row, inside the 12 um allowed. The
south row is placed in ``R0`` and the north row in ``MX``, so that both rows
turn their ``pass_`` edge to a spine between them and their ``slice_`` edge to
a return channel along the die edge.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Strip
     - 82.1 um
   * - Four partitions and three channels of 9.0 um
     - 4 x 152.2 + 3 x 9.0 = 635.6 um
   * - Width
     - 720 um
   * - Two partition rows
     - 2 x 79.1 = 158.2 um
   * - Spine
     - 76.4 um
   * - Two return channels
     - 62.6 and 62.7 um
   * - Height
     - 360 um

The first estimate was 700 x 350 um with a 60 um strip and partitions 97.2
um high. The partitions came out 79.1 um high at 56% of their synthesized
area (6,406 um\ :sup:`2`), and the top's own logic came out at 69,000
synthesized cells, about 2.5 times the estimate. In the 60 um strip the front
end spread into the spine and the return channels, and the routing stage's
global route stopped with 591 tracks over at the corner where the strip meets
``u_group0`` and the spine (run ``top-route-05``). The 80 um strip of the
720 x 360 um outline took that to 8 tracks and met setup and hold after the
clock tree (``top-route-06``). At 56% the top's synthesized area and the
eight partitions would fill about 219,000 um\ :sup:`2`, or 662 x 331 um at
2:1, so the outline is set by the strip and the partition rows, not by the
total area.

The spine is 76.4 um high, so that the nearest M6 supply straps stand 2.3
um from the south row's pass edge and 3.3 um from the north row's. With a
72.1 um spine a strap pair stood 0.13 um above the south row's pass edge,
the M5 straps ended there, and detailed routing left a violation between a
strap end and a wire into a pass pin every 10.8 um along that edge. The
strip's east side beside the west column is held at 20% density during
global placement, so that the conflict scan's logic does not gather beside
``u_group0``, where all its nets into the spine climbed the strip and
turned at the column's corner. The partition's pass pins start 6 um inside
each corner of its pass edge, one every 84 nm, so that the wires turning
round the west column's corner do not cross the entries of the first pins.
Its slice pins take the same inset, one every 135 nm, so that each lane's
pass pins stay above the column where its slice pins leave.
With the pins from 1.15 um on, the top's detailed routing left 113
violations, 94 of them at that corner; with the inset it left 4
(``top-route-17``).

The partition corners sit on a 0.432 um step in x, which the sites and the M3
and M5 tracks of the partition pins share. The west column also starts on an
edge of the global router's 0.57 um gcells, at 82.08 um, the first point
past 80 um that is on both steps. With the column 18 nm inside a gcell, that
gcell's horizontal edges were closed just where the strip's wires turn into
the spine, and 7 tracks of overflow stayed there. The other three columns
share the rest of the core, which leaves channels of 8.96 um.

The spine and the return channels run east to west. Their buses use the
horizontal layers M2 (pitch 36 nm), M4 (48 nm) and M6 (64 nm). M4 and M6 are
the bus layers. They are taken at 70% of their tracks, which leaves room for
the M6 supply straps and for vias down to repeaters. M2 is used only for short
segments between repeaters, at 30% of its tracks, because the cells' rails and
pin access take the rest. The drops to the partition pins use M3 and M5.

.. list-table:: Spine and return channel heights
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Spine
     - Return channel
   * - Pass broadcast
     - 1,599
     -
   * - Private grants, 8 x 24
     - 192
     -
   * - Partition scan inputs and outputs, 8 x 32
     - 256
     -
   * - Reset and scan enable
     - 2
     -
   * - Merged return slices of one row
     -
     - 1,024
   * - Wires
     - 2,049
     - 1,024
   * - Tracks per um (M4 20.8 x 0.7 + M6 15.6 x 0.7, plus M2 27.8 x 0.3 in
       the spine only)
     - 33.8
     - 25.5
   * - Height of the wires
     - 61 um
     - 40 um
   * - Height kept
     - 76.4 um
     - 62.6 um

The spine keeps 9 um above its wires for the clock trunk on M6 and for the
branches that leave it at each partition. The return channel gives up M2
because its rows are filled by the OR cells of the merge and their repeaters.
Each row's OR runs as a chain from the row's east end to its west end, one
two-input gate per bit at each partition, so that only the running OR and
the slice of the partition beside it use the channel at any point. A single
four-input OR per bit was placed in the middle of the channel, where all
four slices and the merged bit crossed (about 3,000 wires), and global
routing then led wires into the spine and back. The row's merge registers
stand in the west half of the channel (half of them west of x = 230 um in
run ``top-route-07``). The two rows' returns meet at mid-height of the
strip, where the final OR and the output registers stand. They reach it through a vertical
band on M5 and M7 about 40 um wide (1,024 wires at 25.5 tracks per um on those
layers), which is kept free of other wires. Cells may stand under it. The
worst return path then runs about 840 um, and the broadcast about 650 um.

Placement adds repeaters and the merge's OR cells to the top. At about one
repeater per 120 um on each broadcast branch and the return, that is of the
order of 40,000 cells (estimate) beyond the synthesized count, and runs/
records the placed figure.

Outlines at RTL freeze
----------------------

RTL freeze is declared at commit d2cca69. The outlines that the 56% starting
utilization gives from that RTL's synthesis are below, with the outlines
that the layout uses.

.. list-table:: Outlines from the frozen RTL
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Synthesized area
     - Outline at 56%
     - Outline used
   * - ``lds_bank_group``
     - 6,406 um\ :sup:`2` (macros and cells)
     - 150 x 76.3 um core at the pin-set width
     - 152.2 x 79.1 um
   * - ``taurage_lds``
     - 10,143 um\ :sup:`2` of cells and eight partitions of 12,038 um\ :sup:`2`
     - 617 x 308 um at 2:1
     - 720 x 360 um

The partition height is rounded up to whole row pairs and the macro band.
The top is larger than its area asks for, because its strip must hold the
front end at a density that routes, and the partition rows, the spine and
the return channels set the height.

Ports on the west edge
----------------------

The west edge carries 3,015 pins: ``req_`` 1,588, ``ret_`` 1,067, ``bar_`` 21,
``clk`` and ``rst_n`` 2, and ``scan_`` 337. A vertical edge uses the
horizontal layers M4 and M6. With a pin on every third track, the 360 um edge
offers 360 / 0.144 + 360 / 0.192 = 2,500 + 1,875 = 4,375 sites, of which the
pins use 69%.

Clocking
========

There is one clock, ``clk``. The insertion delay from the ``clk`` pin to any
flop or macro clock pin, across both levels, must stay within 650 ps at the
slow corner, so that it balances with the neighbouring SIMDs and the vector
register file.

.. list-table:: Insertion delay budget
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - Top pin to the eight partition clock pins
     - 350 ps
   * - Partition clock pin to its sinks
     - 250 ps
   * - Partition sinks from the top pin
     - 600 ps
   * - Top's own sinks, balanced to the partition sinks
     - 600 ps
   * - Reserve under the 650 ps limit
     - 50 ps

The top tree runs a trunk from the west edge along the spine, with taps to the
partition clock pins and to the strip. The top's own registers are balanced to
the partitions' registers, not to the partition clock pins, because every
cross-level path runs between a top register and a partition register and
could not absorb 250 ps of skew. Both trees use LVT buffers.

Only about the first 50 ps of the tree, from the pin to the first split, is
shared by a top register and a partition register. With 5% derate on the
remaining 550 ps of each branch, the launch clock can be late and the capture
clock early by 27.5 ps each. Every cross-level budget therefore carries 55 ps
for unshared-branch derate.

Registers with an enable take their clock through ``lds_clock_gate``, in the
module that owns them, with ``scan_en`` as the gate's test enable. Small
control registers may use a plain enable.

Timing budgets
==============

The slow corner is SS at 0.63 V and 100 C, and hold is also timed at FF. Setup
uncertainty is 3% of the period (29.7 ps, and 28.6 ps at 0.952 ns) and hold
uncertainty 8 ps, with 5% OCV. Because the macro has a typical view only, its
delays take a 10% derate, which makes its clock-to-output 240 ps (218 ps in
the view) and its setup 55 ps. Every budget below that includes the macro is
an estimate. The register figures (about 50 ps clock-to-output and 30 ps setup
at the slow corner) are estimates too.

Cross-level ports
-----------------

A pass is launched by a top register at edge 2 and captured by a partition
register at the spine edge at edge 3. The top gets 70% of the period from its
launch register to the ``pass_`` pin, for the broadcast across about 650 um of
spine. A slice leaves a partition register at edge 5 and is captured by a top
merge register at edge 6. The partition gets 25% of the period from its slice
register to the ``slice_`` pin, and the top 75% for the return channel of up
to 840 um.

.. list-table:: Cross-level budgets
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 0.990 ns
     - 0.952 ns
   * - Top share of the pass path (70%)
     - 693 ps
     - 666 ps
   * - Partition share of the pass path (30%)
     - 297 ps
     - 286 ps
   * - less uncertainty, derate 55 ps and setup 30 ps
     - 182 ps
     - 172 ps
   * - Partition share of the return path (25%)
     - 248 ps
     - 238 ps
   * - Top share of the return path (75%)
     - 743 ps
     - 714 ps
   * - less uncertainty, derate 55 ps and setup 30 ps
     - 628 ps
     - 600 ps

The partition's constraints therefore set an input delay of 0.693 ns on
``pass_``, ``grant_``, ``group_id`` and ``rst_n`` (0.70 x 0.990) and an output
delay of 0.742 ns on ``slice_data`` (0.75 x 0.990). At 0.952 ns they become
0.666 ns and 0.714 ns. The flat timing across both levels checks the sum with
the real clock arrivals.

Conflict scan loop
------------------

The loop from the pending mask through the grants and back to the mask cannot
be pipelined and must close in one cycle. The period leaves 990 - 50 - 30 -
29.7 = 880 ps of logic, and 843 ps at 0.952 ns. At about 38 ps per LVT cell
level with local wiring at the slow corner (estimate), that is 23 levels, or
22 at 0.952 ns. The loop compares no addresses. Lane-pair matrices (same bank,
same macro, same dword, and the hazard pairs) are registered at edge 1 within
the request. Against the request ahead, decode registers one blocked bit per
lane instead of a matrix. A request enters the scan only in the last pass of
the one ahead, and a read-modify-write or FP32 add grants in that pass exactly
the lanes still pending, at most one per bank, so decode compares each lane
with the pending row of its own bank. The loop only ANDs and ORs this cycle's
grants with these bits and with registered blocked bits. That keeps it near
19 levels, leaving three or four levels for the fanout of the grants across 32
banks. A loop that compared rows inside the cycle would need about 29 levels,
which misses by about 220 ps.

Read-modify-write and FP32 add
------------------------------

An integer read-modify-write reads the macro at edge 4 and writes it at
edge 5. After the macro's 240 ps, a 40 ps forwarding mux, 120 ps for the write mux
and wire, 55 ps of macro setup and the uncertainty, the ALU keeps 990 - 240 -
40 - 120 - 55 - 29.7 = 505 ps (468 ps at 0.952 ns). The integer ALU uses a
parallel-prefix adder to fit.

The FP32 adder has two stages and accepts one operation per cycle. Stage 1
runs from the read data to the stage register at edge 5, and stage 2 from the
stage register to the macro's write data at edge 6.

.. list-table:: FP32 adder stages
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 0.990 ns
     - 0.952 ns
   * - Stage 1, after 280 ps (macro 240, forwarding 40) and before 30 ps
       setup and the uncertainty
     - 650 ps
     - 613 ps
   * - Stage 2, after 50 ps clock-to-output and before 120 ps write mux,
       55 ps macro setup and the uncertainty
     - 735 ps
     - 698 ps
   * - Both stages
     - 1,385 ps
     - 1,312 ps

A single-path adder, with alignment shift, 24-bit add, leading-zero count,
normalization shift and rounding in series, needs about 1.45 ns (estimate) and
does not fit. The adder is therefore dual-path. The far path (exponents more
than one apart) aligns and adds in stage 1 and needs at most a one-bit
normalization. The near path adds without alignment and normalizes in stage 2.
Each path then holds one full-width shift, not two. Rounding, special values
and the write mux end stage 2. The partition's synthesis run in runs/ records
the stage slacks.

Port budgets
------------

The external budgets are the same in picoseconds in both revisions: 430 ps for
``req_``, 475 ps for ``ret_`` and 380 ps for ``bar_``, ``rst_n`` and the other
functional ports. The constraints count them from the mean clock arrival over
the top's registers, and the chip integration notes give them as external
delays with the latency of that reference. At 1.05 GHz the internal share of
each port path shrinks by 38 ps.

Power
=====

The static IR-drop limit of 2.5% of 0.63 V (15.75 mV) per rail is shared
between the levels, because their drops add. The top takes 1.5% (9.45 mV),
from its feed points to the partition supply pins and to its own cells, and
each partition 1.0% (6.3 mV), from its M6 supply pins to its cells and macros.

.. list-table:: Power estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Power
   * - 64 macros at 3 mW
     - 192 mW
   * - Partition logic, 8 x about 10 mW
     - 80 mW (estimate)
   * - Top logic, spine and return wires
     - 50 mW (estimate)
   * - Total at 0.63 V
     - 322 mW, 0.51 A

The partitions have the highest density. One partition draws 24 mW for its
macros and about 10 mW for its logic over 14,250 um\ :sup:`2`, that is J =
0.034 / 0.63 / 14,250 = 3.79 uA/um\ :sup:`2`. The power figure from the
workload activity replaces these estimates.

The partition grid uses M1 and M2 rails, M5 straps every 2.7 um and M6
straps every 5.4 um, and its supply pins on M6. At an M5 pitch of 5.4 um the
rows beside a macro edge were fed from one side only, and a whole sign-off
run read 1.0003% of drop on VSS there. The macros connect through their M4 supply stripes to the M5 straps.
The top adds vertical M7 straps over the whole die, joined to the partitions'
M6 pins at every crossing. Each rail's M7 straps cover 12.5% of the die width.
With the kit's 12.53 ohm/um for a 32 nm M7 wire (0.40 ohm per square), that
gives R = 0.40 / 0.125 = 3.2 ohm per square along the straps.

The chip's grid reaches M7 in rows of feed points, one point on every VDD and
VSS strap in each row. Between two rows a pitch p apart, a strap under uniform
load drops J R p\ :sup:`2` / 8 at its middle. Giving two thirds of the top's
9.45 mV to this run (6.3 mV) and the rest to the vias and the lower straps,
the estimate above gave

::

   p = sqrt(8 x 6.3 mV / (3.79 uA/um2 x 3.2 ohm)) = 64 um

and the first layout had rows 60 um apart. The partitions' sign-off power
(56.7 mW a copy over 12,040 um\ :sup:`2` at 0.7 V) puts J at
6.73 uA/um\ :sup:`2`, 1.78 times the estimate, so the same formula gives
48 um. With the partition current spread along its M6 pins, rows 60 um apart
read 1.64% of drop on VSS, and rows 50 um apart 1.19% in a scratch copy of
the grid (``runs/taurage_lds-ir-01.rst``). The feed rows are therefore placed
50 um apart, seven rows at y = 25, 75, 125, 175, 225, 275 and 325 um. The
top's supply pins are M7 shapes at these points. If the top grid script
changes the M7 coverage, the pitch scales with its square root.

Reset
=====

``rst_n`` is synchronous and active low. It is captured in a register at the
west edge, and reaches the partitions through two more register stages. The
minimum length covers those stages and the pipeline. The pin also blocks the
request handshake directly, at the clock gate of the request registers and
at the ready register's input, so that no transfer is taken at an edge where
it is low. ``req_ready`` itself is a register output. A combinational path
from ``rst_n`` to ``req_ready`` would have to fit between the hold and setup
limits that the port budgets leave it, which 5% OCV on the clock latency of
the budgets' reference, taken on each side, pushes close together (see the
design review, case 3.1).

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Edges
   * - Pin register of ``rst_n``
     - 1
   * - Two stages to the partitions
     - 2
   * - The partition's own reset register
     - 1
   * - Pipeline from the request registers to the return registers (edges 0
       to 7), each stage held until the one before it is held
     - 8
   * - Needed
     - 12
   * - Margin for one more reset stage at either level, should the reset
       fan-out need it at 1.05 GHz
     - 4
   * - Minimum reset length
     - 16

The interface specification gives what a reset clears and keeps. The design
has one clock and no reset covers a crossing between clocks.

Test
====

Every flop is a scan flop (``SDFH``), in chains of at most 400 flops that stay
within their own level. Each partition has 16 chains and the top 40, which
``lds_pkg`` sets, and all 168 reach top ports (``scan_in`` and ``scan_out``
bits 39 to 0 for the top, and 40 + 16g to 55 + 16g for partition g). A
partition holds about 4,100 flops (estimate) against 6,400 places in its
chains, and the top about 13,000 (estimate) against 16,000. The flow swaps the
flops after the floorplan and stitches each chain by location after a first
global placement. ``scan_en`` gets its own buffer tree.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``
     - Timing
   * - ``func``
     - 0
     - 0.990 ns (0.952 ns in the ECO). The scan ports carry no functional
       data and are cut by a false path with that reason.
   * - ``shift``
     - 1
     - 10 ns (100 MHz), with 3 ns external delays on every port. The macros'
       chip enables are held off.

Cells and layers
================

LVT is the base cell type and is not limited. SLVT is allowed on at most 32%
of the cells of each level. The base revision uses SLVT only where a path
cannot close in LVT and keeps well under the limit, to leave Vt swaps for the
ECO. runs/ records each level's share. The partition routes on M1 to M6, with
signal pins on M3 and M5 and supply pins on M6. The top routes on M1 to M7,
with port pins on M4 and M6 and supply pins on M7.

ECO for 1.05 GHz
================

After netlist freeze and base sign-off the target rises to 1.05 GHz (0.952
ns). The first stepping ships at 1.01 GHz, and you keep both revisions. The
ECO works in timing rounds on the routed databases.

* Function, floorplan, macros, pins and clock trees are frozen.
* Sizing, Vt swaps, data-net buffering and cell moves are allowed, on at most
  5% of each level's instances.
* A partition change goes into the master and reaches all eight copies.
* Each round is proved equivalent to the frozen RTL.
* The frozen RTL and scripts stay as they are. The ECO is a script on the
  routed database, with any RTL or test change as a patch in eco/, and has
  its own sign-off configuration with the same limits and a frozen table.

Insertion delay and the SLVT share must still hold after the ECO. runs/ keeps
each round's WNS, TNS and the count of changed instances per level.

Verification
============

The specification and the Python reference model come before the RTL. The
reference model gives every return transfer and memory effect from the pass
rules without hazard timing. The scan's replay, return and credit protocol and
the bank pipeline with its hazard state are model-checked (``make model``) at
the smallest size at which requests collide: two lanes, two credits and one
bank of two macros with two rows each. These models leave out the other lanes,
the full credit count, the slot table and the barrier.

The self-checking top-level testbench is written from the specification.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - Sustained conflict-free loads and stores with prompt credits. Prints
       ``FIGURE bytes_per_cycle``, ``FIGURE banks`` and
       ``FIGURE read_latency_cycles`` and gives the activity for power.
   * - ``conflicts``
     - Bank conflicts, same-dword broadcast, pass counts, 64-lane wavefronts
       as two requests.
   * - ``atomics``
     - Integer atomic and compare-swap streams to one dword on consecutive
       cycles, pre-op returns, the integer hazard rows.
   * - ``fp_add``
     - FP32 add streams to one dword, rounding and special values, the FP
       hazard rows.
   * - ``subdword``
     - Byte and halfword loads and stores, sign extension, sub-dword
       read-modify-write hazards.
   * - ``permute``
     - Permute and swizzle, inactive sources, no memory change.
   * - ``config``
     - Configuration, base and offset wrap, limit check, dropped lanes,
       empty requests, reserved codes, comparand transfers.
   * - ``barrier``
     - Barrier counts, wave count 0, configuration against arrivals at the
       same and neighbouring edges.
   * - ``credits``
     - Credit starvation, credits returned in bursts, ``ret_credit`` during
       reset.
   * - ``reset``
     - Reset alone, in mid-traffic and at the minimum length, and an access
       in the first cycle after reset ends.
   * - ``random``
     - Random mixed traffic against the reference model.
   * - ``reset_random``
     - Reset from a random start state, then traffic.

The locked goals hold the bytes per bank per cycle at 4 or more and the
idle-scan read latency at 8 cycles or fewer.
