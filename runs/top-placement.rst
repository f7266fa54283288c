Top placement and the spine
===========================

Two placements of the top decided its floorplan.

The first used partitions of 116 x 96 um (``COUNTERS`` = 128) in a die of
509.8 x 218.4 um, with the occupancy pins at the west end of the south edge
and the slot and event pins near the spine. Global placement left -249.5 ps
(TNS -17.4 ns), all on the holder and classifier stage, and repair closed it
to +26.9 ps with 48 buffers on the worst path. An earlier try with the pins
spread along the edges had given -880 ps.

The second used the 96-counter partitions (100.9 x 83.7 um) in a die of
445.3 x 197.6 um. With pins in port order along the whole south edge it
gave -241 ps. The paths showed three causes:

- the occupancy registers and the holder search sat in the channels at the
  height of the south row, not in the spine;
- pins in port order are grouped by thread, so each structure's 8-way
  maximum gathered its inputs from the whole width of the die;
- routing the long nets on M4 to M7 gained only 20 to 45 ps, so the wire
  estimate was not the cause.

The fixes: channels narrower than 10 um hold no cells; occupancy pins are
ordered by structure; the occupancy registers are kept to the south eight
rows of the spine and the slot, event and enable registers to a strip along
the west edge. With the pins under the whole south row the stage still
missed by 63 ps (47 ps with a 24 um spine), because the classifier sits by
the slot inputs at the west end. With the occupancy pins under the two west
columns it has 62.7 ps to spare.

.. list-table:: Spine width, trial global route of the placed top
   :header-rows: 1

   * - spine
     - M4 tracks used
     - M6 tracks used
     - die area over capacity
     - WNS after global route
   * - 24 um
     - 75%
     - 73%
     - 3.5%
     - -0.4 ps
   * - 28 um
     - 69%
     - 62%
     - 2.5%
     - +53.5 ps

About 870 nets cross the middle of the spine, more than the plan's 540,
because the occupancy registers and the classifier outputs share it with the
fan-out. The spine is 28 um. After the reset synchronizers' bypass was drawn
with kit cells, placement gave +56.5 ps.
