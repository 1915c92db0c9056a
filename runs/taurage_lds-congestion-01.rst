Top, return channel congestion
==============================

Runs ``top-congestion-01`` to ``top-congestion-03`` look for the cause of
the trial global route's overflow in run ``top-place-13`` and fix it. All three place
the netlist of run 13 (RTL of commit ``2ca9622``, 66,633 cells) against the
routed partition's views, with the same settings as run 13 apart from the
change named. Overflow is the total of the router's final congestion report
after up to 50 rounds, and every run is judged at global route.

Cause
-----

The congestion report of run 13 was binned by region. Of its 27,294 tracks,
71% lie in the two return channels and 24% over the partition rows, and
nearly all of both lie between x = 350 and 400 um, where the two rows' merge
registers stand. The picture of run 13 shows every cell of a return channel
in a band about 10 um high along the partitions' slice edges, and the rest
of the 60 um channel empty.

Each bit of a row's merge is one OR4 of the four slices, in front of one
register. For bit i the OR4 costs the same wire length anywhere between the
second and third partition's pin of that bit, and these ranges overlap only
between x = 374 and 384 um, at the channel between ``u_group1`` and
``u_group2`` (``u_group5`` and ``u_group6``). The placer therefore stacked
all 1,024 OR4 cells of each row and their registers there, so that about
3,000 wires of each row enter a few thousand square microns, and their
vertical drops overflow M3, M5 and M7 at the slice edge::

    south_return   Vertical 6,838   Horizontal 2,236   (x 350 to 400 um: 8,852)
    north_return   Vertical 7,985   Horizontal 3,652   (x 350 to 400 um: 10,471)
    partition_rows Horizontal 6,365, at x 350 to 400 um beside the same edges

Tries
-----

* Run 01 fixes each merge register during global placement below the
  first partition's pin of its bit, staggered over 12 rows, which leaves the
  OR4 a single best place, below the second partition's pin. The cluster is
  gone, but the OR4 cells and registers now line the slice edges of the
  first two partitions over their whole width, and the vertical overflow
  moves there, with more at the west end of the channels.
* Run 02 leaves the registers free and instead caps the return channels at
  30% density during global placement (as the spine is capped at 10%), and
  widens the tap halo above and below each partition from 2.16 to 5.4 um,
  which removes the rows along the pass and slice edges. The cells spread
  over the height of the channels, and the slice pins get free room for
  their drops.
* Run 03 is run 02 with the registers fixed as in run 01. It stood at
  218,533 tracks after four rounds against 123,270 for run 02, with -104 ps
  at placement, and was stopped there.

Results
-------

=================  =================  ===========  ==========  ===========
Run                Change             Overflow     Placed WNS  WNS on the
                                      (tracks)     (ps)        global
                                                               routes (ps)
=================  =================  ===========  ==========  ===========
top-place-13       none               27,294 (10   -1.4        -810
                                      rounds),
                                      48,094 (22)
top-congestion-01  registers fixed    34,084 (26)  -68.8
top-congestion-02  density cap,       234 (28)     +27.1       -510.5
                   5.4 um halo
top-congestion-03  both               stopped      -104.1
=================  =================  ===========  ==========  ===========

Run 02's final report::

    Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Congestion
    M3     6952166   2580158  37.11%     0 / 2 / 53
    M6     3456058   1497142  43.32%     2 / 0 / 95
    Total  30938169  11551945 37.34%     6 / 6 / 234
    Tightest area (60.4, 136.8) (62.7, 139.1) um: 216% of what detailed routing can fill

The remaining overflow is small and scattered: 119 tracks at the partition
edges, 87 in the strip and 28 in the north return channel. The total wire
length fell from 7.84 to 7.45 m, and the design area from 117,012 to
114,182 um2. The flow keeps run 02's settings, and the fixing of the merge
registers was dropped.

The worst path on the global routes (-510.5 ps, ``pass_data[533]`` into
``u_group3``) is the broadcast to the far column, timed with the ideal
clock before the tree and before any repair on global-route parasitics.

Not checked
-----------

Runs 01 and 03 were not taken to the clock tree. The early sign-off was not
run on these placements. The overflow still varies from run to run, since
the placer is not deterministic across thread counts (run 02 used three
threads, +27.1 ps; the same settings on six gave +21.4 ps).
