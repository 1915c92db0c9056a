========================
LDS interface
========================

The local data share (``taurage_lds``) holds 64 KB of workgroup memory in 32
dword-interleaved banks and the barrier counters of 16 workgroup slots. It
takes one 32-lane request per cycle on a valid/ready port, answers on a
credited return port and releases barriers on a 16-bit vector. Inside, the
top level decodes requests and runs the conflict scan, and eight copies of
the partition ``lds_bank_group`` hold four banks each. The figures in this
document are for ``BANKS`` = 32. Where ``BANKS`` = 16 differs, the difference
is stated in place.

Ports
=====

All ports lie on the west edge of the block. The core clock runs at 1.01 GHz
(0.990 ns period) in the base revision and 1.05 GHz (0.952 ns) in the final
one.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock. Every register samples on the rising edge.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low. See `Reset`_.
   * - ``req_valid``
     - in
     - 1
     - A request or configuration transfer is offered.
   * - ``req_ready``
     - out
     - 1
     - The LDS takes the offered transfer at this edge. Low from the cycle
       after the first edge at which ``rst_n`` is sampled low until the
       reset ends (see `Reset`_).
   * - ``req_op``
     - in
     - 6
     - Operation code, see `Operations`_.
   * - ``req_slot``
     - in
     - 4
     - Workgroup slot whose base and limit apply, or which a configuration
       writes.
   * - ``req_tag``
     - in
     - 8
     - Copied to every return transfer of the request.
   * - ``req_mask``
     - in
     - 32
     - Active lanes. Bit i belongs to lane i.
   * - ``req_addr``
     - in
     - 32 x 16
     - Byte offset of each lane, added to the slot's base.
   * - ``req_data``
     - in
     - 32 x 32
     - Store, atomic, permute, comparand or configuration data of each lane.
   * - ``ret_valid``
     - out
     - 1
     - One return transfer is present in this cycle.
   * - ``ret_mask``
     - out
     - 32
     - Lanes that this transfer answers.
   * - ``ret_tag``
     - out
     - 8
     - The request's ``req_tag``.
   * - ``ret_last``
     - out
     - 1
     - This is the last transfer of the request.
   * - ``ret_data``
     - out
     - 32 x 32
     - Returned data of each lane, zero where a lane returns nothing.
   * - ``ret_credit``
     - in
     - 1
     - The receiver returns one credit in this cycle.
   * - ``bar_arrive_valid``
     - in
     - 1
     - One wave arrives at the barrier of ``bar_arrive_slot``.
   * - ``bar_arrive_slot``
     - in
     - 4
     - Slot of the arriving wave.
   * - ``bar_release``
     - out
     - 16
     - One-cycle pulse on bit s when the barrier of slot s completes.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 168
     - Scan chain inputs. Bits 39 to 0 feed the top's own chains, and bits
       40 + 16g to 55 + 16g feed partition ``u_group<g>``.
   * - ``scan_out``
     - out
     - 168
     - Scan chain outputs, numbered as ``scan_in``.

Lane i of a bus that carries W bits per lane occupies bits ``[W*i +: W]``.
For example, lane i of ``req_addr`` is ``req_addr[16*i +: 16]`` and lane i of
``req_data`` and ``ret_data`` is ``[32*i +: 32]``. Memory is little-endian
inside a dword. Byte k of a dword is bits ``[8*k +: 8]`` and halfword h is
bits ``[16*h +: 16]``.

Every functional input is captured in a register next to its pin, and every
output comes from a register next to its pin.

Request handshake
=================

A transfer is accepted at an edge where ``req_valid``, ``req_ready`` and
``rst_n`` are all high. That edge is called edge 0 of the request. While
``req_ready`` is low you may change or withdraw the offered transfer, because
only the accepting edge counts. ``req_ready`` depends combinationally on no
input. A sender may therefore wait for it before raising ``req_valid``.

Operations
==========

Every request applies one operation to all of its active lanes. The codes
are those of ``lds_pkg``.

.. list-table:: Operation codes
   :header-rows: 1
   :widths: 8 24 8 60

   * - Code
     - Name
     - Size
     - Effect and returned data
   * - 0x01
     - ``OP_LOAD_U8``
     - 1
     - Returns byte A[1:0], zero-extended.
   * - 0x02
     - ``OP_LOAD_I8``
     - 1
     - Returns byte A[1:0], sign-extended.
   * - 0x03
     - ``OP_LOAD_U16``
     - 2
     - Returns halfword A[1], zero-extended.
   * - 0x04
     - ``OP_LOAD_I16``
     - 2
     - Returns halfword A[1], sign-extended.
   * - 0x05
     - ``OP_LOAD_B32``
     - 4
     - Returns the dword.
   * - 0x08
     - ``OP_STORE_B8``
     - 1
     - Writes data[7:0] into byte A[1:0]. Returns zero.
   * - 0x09
     - ``OP_STORE_B16``
     - 2
     - Writes data[15:0] into halfword A[1]. Returns zero.
   * - 0x0A
     - ``OP_STORE_B32``
     - 4
     - Writes the dword. Returns zero.
   * - 0x0C
     - ``OP_PERMUTE``
     - none
     - Moves lane data between lanes, see `Permute and swizzle`_.
   * - 0x0D
     - ``OP_SWIZZLE``
     - none
     - Moves lane data by a pattern, see `Permute and swizzle`_.
   * - 0x0E
     - ``OP_CONFIG``
     - none
     - Writes the slot table, see `Configuration`_. No return transfer.
   * - 0x0F
     - ``OP_COMPARAND``
     - none
     - Loads the comparand register, see `Comparand`_. No return transfer.
   * - 0x10
     - ``OP_ATOMIC_ADD``
     - 4
     - mem + data, modulo 2\ :sup:`32`.
   * - 0x11
     - ``OP_ATOMIC_SUB``
     - 4
     - mem - data, modulo 2\ :sup:`32`.
   * - 0x12
     - ``OP_ATOMIC_SMIN``
     - 4
     - Smaller of mem and data as two's complement values.
   * - 0x13
     - ``OP_ATOMIC_UMIN``
     - 4
     - Smaller of mem and data as unsigned values.
   * - 0x14
     - ``OP_ATOMIC_SMAX``
     - 4
     - Larger of mem and data as two's complement values.
   * - 0x15
     - ``OP_ATOMIC_UMAX``
     - 4
     - Larger of mem and data as unsigned values.
   * - 0x16
     - ``OP_ATOMIC_AND``
     - 4
     - mem AND data.
   * - 0x17
     - ``OP_ATOMIC_OR``
     - 4
     - mem OR data.
   * - 0x18
     - ``OP_ATOMIC_XOR``
     - 4
     - mem XOR data.
   * - 0x19
     - ``OP_ATOMIC_SWAP``
     - 4
     - data.
   * - 0x1A
     - ``OP_ATOMIC_CMPSWAP``
     - 4
     - data if mem equals the lane's comparand, otherwise mem unchanged.
   * - 0x1B
     - ``OP_ATOMIC_FADD``
     - 4
     - mem + data in FP32, see `FP32 add`_.

An atomic writes its result into the dword and returns zero to the lane.
With bit 5 set (``OP_RETURN_BIT``, codes 0x30 to 0x3B) it returns the pre-op
value of the dword instead. Every other code is reserved. A reserved request
is accepted, touches nothing and returns one transfer with ``ret_mask`` = 0
and ``ret_last`` = 1.

Sign extension copies bit 7 of a byte or bit 15 of a halfword into the upper
bits. For example, byte 0x80 loads as 0xFFFFFF80 with ``OP_LOAD_I8`` and as
0x00000080 with ``OP_LOAD_U8``, and halfword 0x8000 loads as 0xFFFF8000 with
``OP_LOAD_I16``.

FP32 add
--------

``OP_ATOMIC_FADD`` adds the lane data to the memory dword as IEEE 754
binary32 values and rounds to nearest, ties to even. Subnormal operands and
results are kept, never flushed to zero. Every NaN result is the canonical
quiet NaN 0x7FC00000, whatever the sign and payload of a NaN operand. No
exception flags are kept.

.. list-table:: FP32 add cases
   :header-rows: 1
   :widths: 25 25 25 25

   * - mem
     - data
     - Result
     - Case
   * - 0x3F800000
     - 0xBF800000
     - 0x00000000
     - x + (-x) is +0
   * - 0x80000000
     - 0x80000000
     - 0x80000000
     - -0 + -0 is -0
   * - 0x00000000
     - 0x80000000
     - 0x00000000
     - +0 + -0 is +0
   * - 0x7F800000
     - 0xFF800000
     - 0x7FC00000
     - inf + -inf
   * - 0x7F800000
     - 0x3F800000
     - 0x7F800000
     - inf + finite
   * - 0xFFC00001
     - 0x3F800000
     - 0x7FC00000
     - NaN operand
   * - 0x7F800001
     - 0x00000000
     - 0x7FC00000
     - signalling NaN operand
   * - 0x7F7FFFFF
     - 0x7F7FFFFF
     - 0x7F800000
     - overflow
   * - 0x00000001
     - 0x00000001
     - 0x00000002
     - subnormals kept
   * - 0x00800000
     - 0x80000001
     - 0x007FFFFF
     - subnormal result
   * - 0x3F800000
     - 0x33800000
     - 0x3F800000
     - tie, rounds to even (down)
   * - 0x3F800001
     - 0x33800000
     - 0x3F800002
     - tie, rounds to even (up)

Addresses
=========

The front end forms each lane's byte address as A = (base + offset) mod
65536, with base from the slot table and offset from the lane's ``req_addr``.
A base of 0xFFF0 and an offset of 0x0020 therefore give A = 0x0010.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 40 30 30

   * - Field
     - ``BANKS`` = 32
     - ``BANKS`` = 16
   * - Byte in dword
     - A[1:0]
     - A[1:0]
   * - Bank
     - A[6:2]
     - A[5:2]
   * - Row in bank (``pass_row``)
     - A[15:7]
     - A[15:6]
   * - Macro in bank
     - A[7]
     - A[7:6]
   * - Address inside the macro
     - A[15:8]
     - A[15:8]
   * - Partition holding the bank
     - bank[4:2]
     - bank[3:1]
   * - Local bank in the partition
     - bank[1:0]
     - bank[0]

Halfword operations use A[1] and ignore A[0]. Dword operations and every
atomic ignore A[1:0]. No alignment is required of the base.

A lane is out of range, and is dropped, when offset + size > limit, where
size is the access size in the operation table and limit is the slot's
17-bit limit. The sum uses the offset as given, before its low bits are
ignored, and the compare is unsigned on 17 bits. A limit of 0 therefore drops
every lane, a limit of 65536 admits every dword up to offset 65532, and a
dword access at offset 6 under a limit of 8 is dropped. A limit above 65539
drops nothing. A dropped load returns zero, and a dropped store or atomic
changes nothing.

``OP_PERMUTE``, ``OP_SWIZZLE``, ``OP_CONFIG``, ``OP_COMPARAND`` and the
reserved codes skip both the base addition and the limit check, and none of
their lanes is ever dropped.

Pipeline and latency
====================

.. list-table:: Pipeline edges of a request
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - Request input registers. A two-entry buffer holds a second transfer
       while the first waits.
   * - 1
     - top
     - Slot lookup, base addition, limit check, bank and row decode and the
       lane-pair matrices.
   * - 2
     - top
     - Conflict scan and pass launch registers.
   * - 3
     - partition
     - Pass capture registers.
   * - 4
     - partition
     - Lane-to-bank crossbar into the macros, which capture address, write
       enable and data. A dword store writes here.
   * - 5
     - partition
     - Read data through the ALU and the bank-to-lane crossbar into the
       slice output registers. An integer read-modify-write writes here.
   * - 6
     - top
     - Return merge registers after the eight-way OR of the slices. An FP32
       add writes its result here.
   * - 7
     - top
     - Return output registers, driving ``ret_``.

A load that finds the scan idle, no hazard pending and a credit available
returns in 8 cycles. Accepted at edge 0, it is launched at edge 2, and its
transfer is driven in the cycle after edge 7 and sampled by the receiver at
edge 8. Every transfer is sampled six edges after its pass is launched, so
the k-th pass of such a request (counting from 0) is sampled at edge 8 + k
when the scan does not wait.

With credits available, the scan launches one pass in every cycle and starts
the next request's first pass in the cycle after the previous request's last
pass. Conflict-free requests offered back to back are therefore accepted at
every edge, and conflict-free dword loads return 128 bytes per cycle (4 bytes
per bank per cycle at either ``BANKS`` value). A 64-lane wavefront is sent as
two requests and takes two cycles. A credit returned at edge r can launch a
pass at edge r + 2, whose transfer is sampled at edge r + 8. A receiver that
returns each credit in the cycle after it samples the transfer keeps the LDS
at full rate.

Conflict scan
=============

The scan holds one request at a time. Its pending mask starts as the active
lanes that are in range. In every cycle each bank grants its lowest pending
lane that no hazard holds back (see `Bank hazards`_). A granted load also
serves every pending lane that loads the same dword, whatever the load size.
A granted store or atomic serves only its own lane. Served lanes leave the
pending mask, and the request leaves the scan when the mask is empty.

Each cycle in which at least one lane is served launches one pass, and every
pass sends one return transfer. A cycle in which every pending lane is held
back launches nothing and spends no credit. A request with nothing to serve
(``req_mask`` = 0, every lane dropped, or a reserved code) takes exactly one
pass with no grants.

When no hazard applies, the number of passes of a memory request is the
largest, over all banks, of the number of distinct dwords that its loads
address in that bank, or of the number of its active in-range lanes in that
bank for stores and atomics, and at least one.

.. list-table:: Pass counts (32 active lanes, lane i, no hazard pending)
   :header-rows: 1
   :widths: 20 30 10 40

   * - Operation
     - Offset of lane i
     - Passes
     - Reason
   * - ``OP_LOAD_B32``
     - 4i
     - 1
     - One lane per bank.
   * - ``OP_LOAD_B32``
     - 0x40 for every lane
     - 1
     - One dword, broadcast to all lanes.
   * - ``OP_LOAD_B32``
     - 4 (i mod 16)
     - 1
     - Lanes i and i + 16 read one dword.
   * - ``OP_LOAD_B32``
     - 8i
     - 2
     - Lanes i and i + 16 read two dwords of bank 2i mod 32.
   * - ``OP_LOAD_B32``
     - 128i
     - 32
     - Every lane reads a different row of bank 0.
   * - ``OP_LOAD_U8``
     - i
     - 1
     - Four lanes share each dword of banks 0 to 7.
   * - ``OP_STORE_B8``
     - i
     - 4
     - Four lanes in each of banks 0 to 7, one per pass.
   * - ``OP_STORE_B32``
     - 0 for every lane
     - 32
     - One lane per pass. Lane 31's data stays.
   * - ``OP_ATOMIC_ADD``
     - 0 for every lane
     - 32
     - One lane per pass, on consecutive cycles.
   * - ``OP_ATOMIC_FADD``
     - 0 for every lane
     - 32
     - One lane per pass, one pass every three cycles.
   * - ``OP_LOAD_B32``
     - any, ``req_mask`` = 0
     - 1
     - Empty pass, ``ret_mask`` = 0.

At ``BANKS`` = 16 the same rule applies with the 16-bank mapping, and a
unit-stride dword load takes two passes.

Hazards can hold a bank back for a cycle or two while other banks go on. A
lane held back by a hazard becomes eligible in the first cycle that the
tables allow, and the rule above then fixes every pass and transfer.

Bank hazards
============

The scan keeps hazard state from its own grants, across request boundaries,
and holds back any lane whose access would meet an earlier one in a macro.
For these rules an integer read-modify-write is any integer atomic (0x10 to
0x1A and 0x30 to 0x3A) or a sub-dword store (``OP_STORE_B8``,
``OP_STORE_B16``). An FP32 add is ``OP_ATOMIC_FADD`` with or without return.
Permute, swizzle and comparand passes access no macro, are never held back
and leave no hazard state, but hazards still count cycles across them.

.. list-table:: Accesses allowed after a grant at cycle t to bank b, macro m, dword D
   :header-rows: 1
   :widths: 22 46 32

   * - Granted at t
     - Cycle t + 1
     - Cycle t + 2
   * - Load or dword store
     - Any access.
     - Any access.
   * - Integer read-modify-write
     - Loads and integer read-modify-writes of D, which take the forwarded
       result, and any access to the other macro of b.
     - Any access.
   * - FP32 add
     - No access to D and no read-modify-write of macro m (integer or FP).
       Loads and dword stores of other dwords of m may go.
     - No access to macro m, because the FP result is written then.

Read as outcomes, the table gives the earliest cycle of a second access to
the same bank. A pass is never launched earlier, and can be later for
credits or for the scan order.

.. list-table:: Earliest second access after a first access at cycle t
   :header-rows: 1
   :widths: 24 26 16 34

   * - First access
     - Second access
     - Earliest
     - Value that the second access sees
   * - Load
     - Any, to D
     - t + 1
     - Memory unchanged by the load.
   * - Dword store
     - Any, to D
     - t + 1
     - The stored dword.
   * - Integer read-modify-write
     - Load or integer read-modify-write of D
     - t + 1
     - The first access's result, forwarded.
   * - Integer read-modify-write
     - Dword store or FP32 add of D
     - t + 2
     - The first access's result.
   * - Integer read-modify-write
     - Any access to another dword of m
     - t + 2
     - Not affected.
   * - FP32 add
     - Any access to D
     - t + 3
     - The FP32 sum.
   * - FP32 add
     - Load or dword store of another dword of m
     - t + 1, or else t + 3
     - Not affected.
   * - FP32 add
     - Read-modify-write of another dword of m
     - t + 3
     - Not affected.
   * - Any
     - Any access to the other macro of b, or to another bank
     - t + 1
     - Not affected.

Integer atomics to one dword therefore issue on consecutive cycles, and FP32
adds to one dword issue once every three cycles.

Ordering
========

Memory behaves as if every access were done one at a time in this order:
requests in acceptance order, and inside a request the lanes that address
one dword in ascending lane order. In that order every access of a request
comes before every access of the next request.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several lanes of one load request read one dword.
     - They are served in one pass and all see the same value.
   * - Several lanes of one store request write one dword.
     - The writes are done in ascending lane order, one per pass, so the
       highest lane's value stays.
   * - Several lanes of one atomic request address one dword.
     - They are done in ascending lane order. Lane k's pre-op value already
       includes every lower lane's update (for ``OP_ATOMIC_ADD`` with
       return, the initial value plus the data of the lower lanes).
   * - Byte or halfword stores of one request to different parts of one
       dword.
     - Each is a read-modify-write in lane order, and every written byte
       is kept.
   * - Loads, stores and atomics to one dword in different requests.
     - In acceptance order. A request carries one operation for all lanes,
       so different operations meet only across requests.
   * - A request and a later one on one bank, with a hazard between them.
     - The later access waits as the hazard tables give, and sees the
       earlier result.
   * - Permute or swizzle between memory requests.
     - No memory access. The memory requests keep their order.
   * - ``OP_COMPARAND`` then ``OP_ATOMIC_CMPSWAP``.
     - The compare-swap uses the new comparand of every lane that the
       comparand transfer set, and the old value of the others.
   * - ``OP_ATOMIC_CMPSWAP`` then ``OP_COMPARAND``.
     - The compare-swap uses the old comparands.
   * - ``OP_CONFIG`` then a request on that slot.
     - Every request accepted after the configuration uses the new base
       and limit, and none accepted before it does, even one still waiting
       in the input buffer or the scan.
   * - ``OP_CONFIG`` near barrier arrivals on the same slot.
     - See `Barrier`_.
   * - A dropped lane of a store or atomic.
     - No memory change, and no hazard state.
   * - Two permute lanes that name one source lane.
     - Both receive the source lane's data.
   * - A request accepted while credits are exhausted.
     - It waits in the scan (``req_ready`` falls once the buffer is full).
       Nothing is lost or reordered.
   * - Reset during traffic.
     - See `Reset`_.

Return transfers
================

.. list-table:: Return transfer fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``ret_valid``
     - High for exactly one cycle per transfer.
   * - ``ret_mask``
     - Lanes served by this pass. The first transfer of a request also
       carries its dropped lanes.
   * - ``ret_tag``
     - The request's ``req_tag``.
   * - ``ret_last``
     - High on the last transfer of the request and on no other.
   * - ``ret_data`` lane i
     - The value in the table below for a lane set in ``ret_mask``, and
       zero for every other lane.

.. list-table:: Returned data of a lane set in ret_mask
   :header-rows: 1
   :widths: 40 60

   * - Operation
     - ``ret_data`` of the lane
   * - Loads
     - The loaded byte, halfword or dword, extended to 32 bits.
   * - Stores
     - Zero.
   * - Atomics without ``OP_RETURN_BIT``
     - Zero.
   * - Atomics with ``OP_RETURN_BIT``
     - The dword before this lane's update.
   * - Permute and swizzle
     - The source lane's data, or zero for an inactive source.
   * - Dropped lane
     - Zero.

Transfers of one request come in pass order, and requests return in
acceptance order. Every active lane of a memory, permute or swizzle request
is set in the ``ret_mask`` of exactly one of its transfers. The union of
the masks equals ``req_mask``. A transfer has an empty ``ret_mask`` only when
it is the single transfer of a request with nothing to answer. Configuration
and comparand transfers return nothing.

Credits
-------

The LDS holds 16 credits after reset. It launches a transfer-bearing pass
only against a credit, and takes one credit back at every edge at which
``ret_credit`` is high. A burst of n cycles returns n credits. The
receiver must return exactly one credit for each transfer that it takes and
never more. It then holds at most 16 transfers. A credit returned with
all 16 held is a fault of the receiver and its effect is not defined. While
no credit is held, passes wait in the scan. Configuration and comparand
transfers neither wait for nor spend a credit.

Configuration
=============

An ``OP_CONFIG`` transfer writes the slot table entry of ``req_slot``. Each
field is written only when its lane is set in ``req_mask``. The other lanes,
the unused data bits, ``req_addr`` and ``req_tag`` are ignored, and no
transfer returns. A configuration takes no pass and no cycle of the scan.

.. list-table:: Slot table, per slot
   :header-rows: 1
   :widths: 20 10 30 12 28

   * - Field
     - Bits
     - Written from
     - After reset
     - Visible
   * - Base
     - 16
     - lane 0, data[15:0]
     - 0
     - To requests accepted after the configuration
   * - Limit
     - 17
     - lane 1, data[16:0]
     - 0
     - To requests accepted after the configuration
   * - Wave count
     - 5
     - lane 2, data[4:0]
     - 0
     - At edge 1 after acceptance
   * - Arrival count
     - 5
     - cleared when the wave count is written
     - 0
     - Internal

Because the limit clears to 0, every lane of a memory request is dropped
until its slot has been configured.

Comparand
---------

An ``OP_COMPARAND`` transfer loads comparand i with the data of lane i, for
every lane set in ``req_mask``. The other comparands keep their values.
``req_slot``, ``req_addr`` and ``req_tag`` are ignored. The transfer takes
one pass with no grants, returns nothing and uses no credit. An
``OP_ATOMIC_CMPSWAP`` lane L compares the dword with comparand L. The
comparands are not defined after reset. Load them before the first
compare-swap.

Permute and swizzle
===================

Both operations move data between lanes through the two crossbars without a
memory access. Destination lane i takes the data of source lane s.

``OP_PERMUTE`` takes s = offset_i[6:2] from the destination lane's own
offset. Offset bits 15:7 and 1:0 are ignored, so every source is in range.
``OP_SWIZZLE`` takes one pattern p from lane 0's offset (``req_addr[15:0]``),
whatever ``req_mask[0]`` is, and computes the source of every lane i as

::

   s = ((i & p[4:0]) | p[9:5]) ^ p[14:10]

Bit 15 of the pattern is ignored.

An active destination lane is set in ``ret_mask`` and receives lane s's
``req_data``, or zero when lane s is inactive. An inactive destination lane
is not set in ``ret_mask``. The request takes one pass and returns one
transfer, ignores ``req_slot``, never changes memory and is never held back
by a hazard. At ``BANKS`` = 16 a pass can carry only 16 source lanes. The
request takes up to two passes, and which destination lanes each transfer
answers is free.

.. list-table:: Swizzle patterns
   :header-rows: 1
   :widths: 40 20 40

   * - Pattern
     - p
     - Source of lane i
   * - Identity
     - 0x001F
     - i
   * - Reverse
     - 0x7C1F
     - 31 - i
   * - Swap neighbours
     - 0x041F
     - i XOR 1
   * - Broadcast lane 3
     - 0x0060
     - 3

A permute whose lane i offset is 4 x (31 - i) also reverses the lanes.

Barrier
=======

An arrival on ``bar_arrive_valid`` and ``bar_arrive_slot`` is captured at
edge 0 and counted at edge 1. When the slot's wave count is 0 the arrival is
ignored. Otherwise the slot's arrival count goes up by one, and when it
reaches the wave count the count returns to 0 and ``bar_release[slot]`` is
high for exactly one cycle, the cycle after edge 2. The receiver samples the
release at edge 3. A wave count of 1 releases on every arrival. Only one
arrival is taken per cycle, and at most one bit of ``bar_release`` is high
in a cycle.

A configuration that writes a wave count (lane 2 set) is applied at edge 1
after its acceptance, whatever the scan is doing. It also clears the slot's
arrival count. The table gives the outcome for an arrival on the same slot,
where edge c accepts the configuration.

.. list-table:: Configuration against arrivals on one slot
   :header-rows: 1
   :widths: 30 70

   * - Arrival captured at
     - Outcome
   * - edge c - 1 or earlier
     - Counted against the old wave count, and releases if it completes
       the old barrier. The configuration then clears the count. A
       counted arrival that did not release is discarded.
   * - edge c
     - The configuration is applied first, then the arrival is counted
       against the new wave count. It releases at once if the new count is
       1 and is ignored if the new count is 0.
   * - edge c + 1 or later
     - Counted against the new wave count.

A configuration that leaves lane 2 clear does not touch the wave count or
the arrivals.

Reset
=====

``rst_n`` is synchronous and active low. It is captured in a register at the
pin, and reaches the partitions through two further register stages. The
design has one clock and no crossing for the reset to cover.

Hold ``rst_n`` low for at least 16 consecutive edges. A shorter reset is
not supported. The reset ends at the first edge at which ``rst_n`` is
sampled high. ``scan_en`` must be 0 during a functional reset.

.. list-table:: State through a reset
   :header-rows: 1
   :widths: 35 65

   * - State
     - After reset
   * - Requests, passes and return transfers in flight
     - Dropped. No transfer of a request accepted before the reset appears
       after it.
   * - Input buffer, scan and hazard state
     - Empty.
   * - Credit count
     - 16.
   * - Slot table (base, limit, wave count) and arrival counts
     - 0.
   * - Memory
     - Kept, except that a dword addressed by a store or atomic whose last
       transfer the receiver had not sampled before the reset may or may
       not hold its result. Treat such a dword as unknown until it is
       written again.
   * - Comparand register
     - Not defined.

No request is accepted at an edge where ``rst_n`` is sampled low.
``req_ready`` may still be high at the first such edge, because it comes
from a register, and a transfer offered there is discarded. From the cycle
after that edge until the reset ends, ``req_ready`` is low. ``ret_credit`` and
``bar_arrive_valid`` are ignored. ``ret_valid`` and ``bar_release`` may still
be high in the cycle after the first edge at which ``rst_n`` is sampled low,
and are low from then until the reset ends.

The receiver must be reset by the same reset. Its buffer and credit state
clear, it ignores ``ret_valid`` and ``bar_release`` while ``rst_n`` is low,
and it returns no credit for a transfer that it received before the reset.

``req_ready`` is high no later than the cycle after the second edge at which
``rst_n`` is sampled high, and a request offered from the first cycle after
the reset is accepted at the first edge where ``req_ready`` is high and is
served normally. Because the slot table is cleared, a memory request sent
before any configuration returns every active lane as dropped, with zero
data. Permute and swizzle work at once. Barrier arrivals are ignored until a
configuration writes a wave count.

Partition interface
===================

This section is for you if you integrate or verify ``lds_bank_group`` on its
own. Partition g (instance ``u_group<g>``, ``group_id`` = g) holds banks 4g
to 4g + 3, and local bank k is bank 4g + k. All ``pass_`` and ``grant_``
inputs come from the top's launch registers and are captured by the
partition at the next edge, called edge P here (edge 3 of the request).
``slice_data`` comes from the slice output registers, loaded at edge P + 2,
and the top samples it at edge P + 3.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 18 6 14 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Reset, already staged by the top.
   * - ``group_id``
     - in
     - 3
     - Partition number, tied at the top.
   * - ``pass_valid``
     - in
     - 1
     - A pass is present, including permute, swizzle, comparand, reserved
       and empty passes.
   * - ``pass_op``
     - in
     - 6
     - The request's operation code.
   * - ``pass_data``
     - in
     - 32 x 32
     - Lane data.
   * - ``pass_row``
     - in
     - 32 x 9
     - Lane row, A[15:7] (32 x 10, A[15:6], at ``BANKS`` = 16).
   * - ``pass_byte``
     - in
     - 32 x 2
     - Lane byte offset, A[1:0].
   * - ``pass_bank``
     - in
     - 32 x 5
     - Bank that serves lane i in this pass, or its source lane for permute
       and swizzle (32 x 4 at ``BANKS`` = 16).
   * - ``pass_served``
     - in
     - 32
     - Lanes served in this pass.
   * - ``grant_valid``
     - in
     - 4
     - Local bank k is granted in this pass (2 at ``BANKS`` = 16).
   * - ``grant_lane``
     - in
     - 4 x 5
     - Lane granted to local bank k, at ``grant_lane[5*k +: 5]``.
   * - ``slice_data``
     - out
     - 32 x 32
     - Return data of lanes served by this partition, zero elsewhere.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - The partition's own scan chains.

Each granted local bank k takes op, data, row and byte offset from lane
``grant_lane[k]``. Fields of lanes that are neither granted nor served carry
no meaning. For memory operations the top sends only grants that keep
the hazard rules, and the partition does not check them. It finds the
forwarding case itself. When a bank granted an integer read-modify-write in
one pass and is granted the same row in the next, it takes the forwarding
register instead of the macro.

.. list-table:: Bank pipeline, for a pass captured at edge P
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Action
   * - P + 1
     - The macro captures address and data. A dword store writes, loads and
       read-modify-writes read.
   * - P + 2
     - An integer read-modify-write writes its result into the macro and the
       forwarding register. The FP32 adder loads its stage register. The
       slice output registers load.
   * - P + 3
     - An FP32 add writes its sum into the macro.

``slice_data`` lane i carries the value that lane i returns (the loaded
value extracted and extended by its byte offset and op, the pre-op value of
an atomic with return, or the source data of a permute or swizzle) when
``pass_served[i]`` is set, ``pass_bank[i]`` lies in this partition
(``pass_bank[i][4:2]`` = ``group_id``, or ``pass_bank[i][3:1]`` at
``BANKS`` = 16) and the op returns data. It is zero
in every other case and in every cycle without such a pass, so that the top
can OR the eight slices. A comparand pass loads comparand i with lane i's
``pass_data`` for every served lane, in every partition. An
``OP_ATOMIC_CMPSWAP`` granted lane L uses comparand L of its own partition.
Reserved and empty passes touch nothing.

The partition registers its ``rst_n`` pin before it resets anything, so its
logic is in reset from the edge after ``rst_n`` is sampled low until the edge
after it is sampled high. A slice loaded at the first edge with ``rst_n`` low
is still returned, and a pass captured at the first edge with ``rst_n`` high
is dropped. While its logic is in reset the partition drops the pass in every
stage, no macro is written, and ``slice_data`` is zero. The top's two reset
stages ahead of the partition, and its own cleared scan, keep every pass out
of that window.
