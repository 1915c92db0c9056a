Top, first full-size placements
===============================

Runs ``top-place-01`` to ``top-place-04`` took the top from synthesis through
floorplan, power grid and placement, with the eight partitions as hard
blocks. They are timed at SS, 0.63 V, 100 C with the functional constraints,
their uncertainty and derates, and ideal clocks. The partitions are timed by
a placement-stage abstract (LEF and slow Liberty written from the placed bank
group), so every cross-level figure here is an estimate. Runs 01 and 02 used
a copy of that abstract made in a scratch folder before the partition's own
``make abstract`` existed. It was written the same way (``write_abstract_lef
-bloat_occupied_layers``, ``write_timing_model`` from the functional SDC
without ``set_driving_cell``, one corner a session) and was never committed.
Runs 03 and 04 read the partition's own abstract.

The synthesized top has about 78,700 cells of its own (12,321 flops) and 10,435
um\ :sup:`2`, against the 27,000 cells that the specification estimates. The
partition outline is 152.172 x 78.300 um, shorter than the 97.2 um of the
specification, so with the die kept at 700 x 350 um the spine is 72.9 um and
each return channel about 60 um.

Results
-------

=============  =========  ==========  ==========  ==========  =============  ========
Run            WNS (ps)   TNS (ns)    Broadcast   Return      Global route   Cells
                                      worst (ps)  worst (ps)  overflow
=============  =========  ==========  ==========  ==========  =============  ========
top-place-01   -367       -201.5      -367        -27         106,892        175,456
top-place-02   -442       -344.4      -220        -442        159,645        148,384
top-place-03   stopped, legalization moved the cells (see below)
top-place-04   -50        -2.919      +13         +18         181,750        178,249
=============  =========  ==========  ==========  ==========  =============  ========

Overflow is in tracks after the trial global route (50 rounds in run 01, 10
in the others). Cells are the top's own placed cells without taps.

Placer buffers (run 01)
-----------------------

With ``global_placement -timing_driven``, the placer keeps the buffers that
it inserts on the way. It strung about 94,000 of them (``rebuffer*``) along
the broadcast and return nets: 43,318 in the spine, 35,062 in the return
channels and 4,878 in the channels between partitions. The worst broadcast
path went through 22 BUFx2 and BUFx3 cells, 50 to 90 ps each, and reached
``u_group3`` at 1,278 ps::

    u_scan.u_scan.pass_data[831]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   81.4   81.4 v
    rebuffer78872/Y (BUFx2_ASAP7_75t_L)                             41.3  137.8 ^
    ...                                                  (20 more buffers)
    rebuffer78887/Y (BUFx4_ASAP7_75t_L)                             65.6 1268.4 ^
    u_group3/pass_data[831] (lds_bank_group)                        10.1 1278.5 ^
    slack (VIOLATED)                                                     -366.6

From run 02 on, the placer weights nets by timing but adds no cells
(``-keep_resize_below_overflow 0``), the channels between partitions lose
their rows (tap halo of half a channel), and a strip of 2.16 um along every
pin edge stays empty.

Return tree (run 02)
--------------------

Synthesis builds the eight-way OR of the slices as OR4 and OR5 trees that mix
partitions of both rows. The placer puts each tree at the middle of its
inputs, so the nearest partition became the worst one: the slice of
``u_group0`` ran east to an OR4 and back west to the merge register, through
15 buffers, and arrived at 1,342 ps (-442 ps). The mixed trees also send
slices across the die between the two return channels, which shows as
vertical overflow in the channels and over the partitions.

Spine density (runs 03 and 04)
------------------------------

In runs 01 and 02 the placer packed the scan unit into the west half of the
spine, about 89,000 cells and 9,900 um\ :sup:`2`, while the north and south
ends of the strip stayed nearly empty. A 30% density cap was put on the spine
beside the return band's 50%. In run 03 both caps were made soft after global
placement, and the legalizer then moved every cell out of them, repeaters
too: the legalized wire length grew from 5.13 to 8.70 m and the worst slack
before repair was -2,383 ps. The run was stopped. In run 04 the caps are
removed after global placement instead, and a setup repair on the placement
wires follows legalization (``repair_timing -setup -repair_tns 10``).

Run 04 in detail
----------------

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup WNS / TNS                 -49.6 ps / -2.919 ns
Hold WNS, ideal clocks          -6.6 ps
Placed cells                    178,249 and 12,395 taps
Placed cell area                21,272 um\ :sup:`2`
Utilization outside partitions  14.4% of 147,416 um\ :sup:`2`
Strip                           7,923 um\ :sup:`2`, 38% of the strip
Spine                           8,674 um\ :sup:`2` of logic and repeaters
SLVT share                      26.0% (limit 32%)
Trial global route              181,750 tracks over, 39.8% of the die over 100%
WNS / TNS on global routes      -761 ps / -1,593 ns
==============================  ====================================

The repair took WNS from -836 ps to -50 ps. It resized 449,812 cells (176,920
of them to another Vt), added 38,284 buffers, removed 13,002 and rebuilt
3,114 cones of logic. The endpoints still failing are the decode's
``ahead_hazard`` registers (130 of the worst 200), the scan loop's
``pending``, ``far_blocked``, ``grant_valid`` and ``fp_macro_last``, and five
``in_base`` registers. The worst path runs from ``u_input.in_base[1]`` to
``u_scan.u_decode.ahead_hazard[401]``. Every partition's broadcast and return
path meets at placement:

==========  ==============  ===========
Partition   Broadcast (ps)  Return (ps)
==========  ==============  ===========
u_group0    +51.9           +42.8
u_group1    +223.5          +175.5
u_group2    +131.0          +60.8
u_group3    +20.3           +18.1
u_group4    +120.4          +200.4
u_group5    +253.7          +322.9
u_group6    +139.3          +157.7
u_group7    +13.4           +72.6
==========  ==============  ===========

On the trial global route the picture changes. Of the overflow, 34% is
horizontal in the spine between x = 100 and 300 um, where the scan unit
stands, 29% is on wires pushed over the partitions, 20% at the pin edges and
16% vertical in the return channels. The detours put up to 59 fF on single
broadcast segments, and the broadcast to ``u_group3`` then arrives at
1,539 ps (-638 ps).

Not checked
-----------

Clock tree, routing, hold at the fast corner, scan shift timing and the early
sign-off run were not run on the top. The scan chains are stitched by the
partition's proc, in vertical strips, which is not yet the order that the
top's west-edge pins want.
