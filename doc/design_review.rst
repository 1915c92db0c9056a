=============
Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across the
levels and corners, the clock and power plans, and the design's own hazards.
Each finding below is a case that failed, and the specification has been
fixed for every one. A second review covered the rules that the first left
to the designers, and its cases are numbered 2.1 to 2.4. Cases found later
by layout runs are numbered from 3.1. Any later change to the architecture
is reviewed the same way and added here.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1
     - An FP32 add to 0x0000 is granted at cycle t and an integer atomic or
       byte store to 0x0080 (bank 0, same macro, other row) at t + 1. Both
       results write macro 0 at the same edge, and one is lost.
     - high
     - After an FP32 add, no read-modify-write of the same macro goes at
       t + 1. Loads and dword stores of other dwords of that macro still go.
     - testbench run fp_add
   * - 1.2
     - The upper half of a 64-lane wavefront is inactive, so its second
       request has ``req_mask`` = 0. A request on a slot cleared by reset
       drops every lane. Neither takes a pass, so no transfer with its tag
       and ``ret_last`` ever returns, and the dropped lanes never show their
       zero.
     - high
     - Every request other than a configuration or comparand transfer
       returns at least one transfer. Dropped lanes are set in the first
       transfer's ``ret_mask``, and a request with nothing to serve takes
       one pass with no grants.
     - testbench runs config and conflicts
   * - 1.3
     - A permute reverses the lanes (source 31 - i). Bank 31 grants its
       lowest pending lane, lane 0, and every lane gets its own data back.
     - high
     - Permute and swizzle take one pass in which bank b is granted lane b,
       ``pass_bank`` carries each lane's source and every active lane is
       served, outside the hazard rules.
     - testbench run permute
   * - 1.4
     - 32 lanes compare-swap one lock dword, with comparand and new value in
       two beats. The read-modify-writes land every other cycle, 32 atomics
       in 64 cycles, against consecutive-cycle integer atomics.
     - high
     - A comparand transfer loads a lane-indexed comparand register in every
       partition. Compare-swap is then a single-beat integer
       read-modify-write at full rate.
     - testbench run atomics
   * - 1.5
     - The second beat of a compare-swap arrives two cycles after the first,
       which waits in the scan with ``req_ready`` low. The second beat is
       never taken and the port hangs. The second beat also missed the
       hazard check against an FP32 write and a load.
     - high
     - Removed by fix 1.4. No transfer waits for another, and compare-swap
       passes the same hazard check as every atomic.
     - testbench runs atomics and random
   * - 1.6
     - First synthesis comes in high and ``BANKS`` goes to 16. Partitions 4
       to 7 would hold no banks, the row and grant ports are sized for 32
       banks, and 128 B per cycle can't be met at 64 B per cycle.
     - medium
     - At 16 banks partition g holds banks 2g and 2g + 1, four macros deep,
       with the port widths of the interface specification. The throughput
       goal is 4 bytes per bank per cycle, and ``BANKS`` is set from the
       synthesized counts.
     - first synthesis run of both levels, runs/, and testbench run workload
   * - 1.7
     - The scan loop selects each lane's hazard state and compares rows inside
       the loop, about 29 cell levels. That misses by about 220 ps at
       0.990 ns in LVT and by about 30 ps at 0.952 ns even in SLVT, and the
       loop can't be pipelined.
     - high
     - Every comparison moves to edge 1 as lane-pair matrices, within the
       request and against the request ahead. The loop only ANDs and ORs the
       grants with them and with registered blocked bits, about 19 levels.
     - synthesis and placement runs of the top, runs/
   * - 1.8
     - With 350 ps to every top sink and 250 ps more inside a partition, the
       merge registers clock about 250 ps before the partition registers
       that launch the return. The return from the far partitions misses by
       about 133 ps, and broadcast hold to the near partitions fails at FF.
     - medium
     - 350 ps is the budget to the partition clock pins. The top's own
       registers are balanced to the partition registers, on a budget of
       600 ps, and cross-level budgets carry 55 ps for unshared-branch
       derate.
     - clock tree run of the top and flat timing across the levels, runs/
   * - 1.9
     - The two return channels lie along opposite die edges. The worst return
       bit runs about 840 um, not 650 um, and 1,024 wires cross the strip
       vertically through the front end.
     - low
     - The return is budgeted at 840 um. The final OR and merge registers
       stand at mid-height of the strip, with a vertical routing band kept
       free there.
     - placement run of the top, runs/
   * - 1.10
     - The spine carries the pass, private grants, scan and reset, about
       2,000 wires rather than 1,600, and its height and the return channels'
       were not set.
     - low
     - The spine is 70 um and each return channel 40 um high, derived from
       the wire counts and track pitches, with M2 allowed between repeaters.
     - placement run of the top, runs/
   * - 1.11
     - The macro has one typical Liberty view, which sign-off derates by
       10%. Constraints with 5% OCV alone fail the constraint check, and the
       read-modify-write budget used 218 ps.
     - low
     - The macro takes a 10% derate in the constraints, budgets use 240 ps,
       and figures that rest on the macro model are marked as estimates.
     - early sign-off check of the partition, runs/
   * - 2.1
     - The LDS is reset in mid-traffic while the receiver keeps its buffer.
       The receiver then returns credits for transfers sent before the
       reset, the LDS counts past 16 and overruns the receiver. A credit
       pulse during the reset could also be counted.
     - high
     - The receiver is reset by the same reset and returns no credit for a
       transfer taken before it. ``ret_credit`` is ignored while the reset
       lasts.
     - testbench runs credits and reset
   * - 2.2
     - A load waits in the scan for credits, and a configuration that
       raises slot 3's wave count from 2 to 4 is accepted behind it. If the
       count took effect only when the configuration left the request
       pipeline, two early arrivals of the new waves would be compared with
       the old count and release the barrier with two waves missing. An
       arrival at the same edge as the write is a second form of the case.
     - medium
     - The wave count is written at edge 1 after acceptance, whatever the
       scan is doing, and clears the slot's arrivals. An arrival counted at
       the same edge is applied after the configuration.
     - testbench run barrier
   * - 2.3
     - It was open whether a comparand transfer returns a transfer. If it
       does, it waits for a credit ahead of the compare-swap that needs it,
       and the receiver must match a transfer to a request that returns no
       data.
     - medium
     - A comparand pass sends no transfer and neither waits for nor spends a
       credit.
     - testbench runs config and credits
   * - 2.4
     - Permute, swizzle, comparand and configuration offsets go through the
       base addition and the limit check. After reset every limit is 0, so a
       permute loses every lane, and a swizzle pattern or source lane shifts
       with the slot's base.
     - medium
     - These four operations skip the base addition and the limit check,
       and none of their lanes is dropped.
     - testbench runs permute and config
   * - 3.1
     - ``req_ready`` is its register ANDed with the ``rst_n`` pin. Both
       ports are budgeted from the mean clock arrival over the top's
       registers, with zero minimum delays. With 5% OCV on each side the
       path must be slower than hold and faster than setup allows, and on
       the tree of top-congestion-02 the two limits lie about 8 ps apart
       at SS. At FF, hold needs more delay than SS setup allows
       (top-route-01 to 03: setup -11.9 ps and hold -13.6 ps with the
       buffer that hold repair added).
     - high
     - ``req_ready`` comes from its register alone. The ``rst_n`` pin
       blocks acceptance at the request registers' clock gate and clears the
       ready register's input, so no transfer is taken at an edge where it
       is low. A transfer offered at the first such edge, where
       ``req_ready`` can still be high, is discarded.
     - testbench run reset, unit testbench of the input stage

The first review also left rules to the designers without a failing case.
The interface specification now states each of them: credits and work in
flight around a reset of the LDS alone, the barrier at a wave count of 0,
the order between barrier arrivals and configuration, permute sources that
are inactive or out of range, and the stall from the scan back to
``req_ready``.
