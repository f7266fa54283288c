Top to GDS
==========

The top with the routed partition's views, through the clock tree, routing,
fill and a GDS that merges the partition's.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold at FF
     - other
   * - placement
     - +64.8 ps
     - not run
     - ideal clock
   * - clock tree
     - +14.6 ps
     - +15.0 ps
     - top registers 467 to 472 ps at SS; partition pins 249 to 253 ps; about
       1,170 hold buffers
   * - global route, after repair
     - -5.5 ps (TNS -7.3 ps)
     - +7.9 ps
     - no edge over capacity
   * - detailed route, extracted
     - +26.7 ps
     - +9.3 ps
     - 0 router violations
   * - sign-off layout and timing checks
     - +37.6 ps
     - +4.2 ps
     - port skew 5.5 ps (limit 30), clock slew 31.5 ps at TT (limit 60)

The clock tree is a BUFx12 trunk along the middle of the spine with one leaf
buffer for each pair of partitions. The tree builder took the partitions'
insertion delay from their routed views and clocks the top's registers 218 ps
(SS) after the partition pins, so that flat, the partitions' registers land
within 3 ps of the top's mean (``make clock-report``).

The first detailed route stopped with no access to 19 north-edge register
pins on M7, which lay under the M7 power straps. The floorplan now spreads
the M7 pins around the strap spans.

The thinnest hold is at the occupancy inputs: the pins are on the south
edge with no rows near them, so their input buffers sit in the spine at the
end of about 85 um of M7. A hold margin of 18 to 20 ps broke setup on the
same paths at global route (-12.7 ps), so it stays at 15.

Flat timing of the routed top with eight copies of the routed partition and
their parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +26.7 ps
     - +24.1 ps
   * - shift
     - SS
     - +645.4 ps
     - +24.1 ps
   * - func
     - FF
     - +214.5 ps
     - +1.0 ps
   * - shift
     - FF
     - +814.8 ps
     - +1.0 ps

The flat hold at FF, +1.0 ps at an occupancy input, is 3 ps thinner than
the top timed alone, because flat the reference pin of the port budget is
chosen among all registers, the partitions' too.
