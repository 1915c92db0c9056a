Bank group, synthesis against the floorplan
===========================================

The worst paths of the first placements cross the partition: a bank's
crossbar slice reads all 32 lane columns, which the pin order spreads over
the full 150 um. Synthesis estimates wires by fanout alone unless it is given
a floorplan, so it was tried with one. A trial netlist sized the outline and
placed pins and macros, its floorplan was written as DEF, and the netlist
proper was synthesized against that DEF before the usual floorplan, grid and
placement. Runs ``bg-place-02`` to ``bg-place-04`` compare the two at commit
896c3c9, whose bank group RTL gives the same netlist as a54f7ec.

Because the first comparison showed a large spread, both netlists were also
placed with a second placement seed (``global_placement -random_seed 2``),
which is not a flow setting and was used only for this comparison.

Results
-------

==============  ==========  ===========  =========  ==========  =========
Run             Synthesis   Seed         WNS (ps)   TNS (ns)    Endpoints
==============  ==========  ===========  =========  ==========  =========
bg-place-01     plain       1            -113       -3.515      435
bg-place-02     floorplan   1            -107       -11.155     657
bg-place-03     plain       2            -42        -2.123
bg-place-04     floorplan   2            -58        -3.051
==============  ==========  ===========  =========  ==========  =========

Synthesis against the floorplan gave 25,322 cells against 25,141, and its own
estimate reported the clock missed by 8 ps where the plain run met it. After
placement its TNS was worse with both seeds, by a factor of three with the
first. The extra SRAM write-data misses (186 endpoints and -5.3 ns against 56
and -0.9 ns) lie on the read-modify-write path through the integer ALU.

An earlier pair of runs had favoured the floorplan (-61 to -43 ps), but the
FP32 adder was being edited in the working tree between those two runs, so
that pair compared two designs and was set aside.

Decision
--------

The flow synthesizes once, without a floorplan, and the trial step was
removed. The seed alone moved the worst slack by 70 ps, so a single placement
is not a good measure of a change below that size. Later comparisons of
settings are to be judged on the worst paths' logic, as in ``bg-place-01``,
or on more than one seed.

Not checked
-----------

The placed cell count and area of ``bg-place-02`` were not kept, as its
build folder was reused. No run went past placement.
