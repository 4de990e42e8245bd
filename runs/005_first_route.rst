005: first detailed route and the macro spacing
================================================

The first global route of ``main`` used 12.6% of the routing resources on
M2 to M7, with no overflow and 592,000 um of wire. The detailed route then
left 37 markers, all of them "Metal Spacing" at the memories:

* 32 markers, one on each of M1 to M4 at eight back-to-back pairs. The
  floorplan put each second macro of a pair on the next site, 0.010 um from
  its neighbour, and the two full-size obstructions then stood closer than
  the wide-metal spacing of the technology LEF (0.072 um on M4).
* 5 markers at stacked macros, the tail columns and the subcarrier pair,
  where the wire to the lowest pin of the upper macro (0.048 um above its
  edge) came too close to the obstruction of the macro below.

Back-to-back neighbours now abut exactly, so their obstructions join. With
stacked macros one M4 track (0.048 um) apart, the two obstructions broke the
wide-metal spacing instead (5 markers). Two tracks (0.096 um) cleared both
rules, and the floorplan check still takes the pairs as abutting (under
0.1 um).

=======================================  ==============  ===============
Floorplan                                Router markers  Floorplan check
=======================================  ==============  ===============
neighbours a site apart, stacks abut     37              PASS
neighbours abut, stacks 0.048 um apart   5               PASS
neighbours abut, stacks 0.096 um apart   0               PASS
=======================================  ==============  ===============

The detailed route takes about 20 seconds on four threads, and the whole
flow from synthesis to the GDS about four minutes. The route of the final
layout (record 006) is clean as well, with 436,072 um of wire and 796,213
vias.
