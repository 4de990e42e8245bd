Spare cells
===========

The layout carries spare cells, so that a small logic change after
tape-out can be made in metal alone. The spares are added by the layout
flow and have no RTL. They were introduced in release 1.1, and release 1.2
used 32 of them for its change to the payload FIFO. That change is part of
the RTL from release 1.3, so every spare of the 1.3 and later layouts is
free. What a metal-only change may alter is in the integration notes
(Spare cells and metal-only changes).

Mix of a cluster
----------------

Spares stand in clusters, each with its own tie-low cell. Every cell is LVT,
the main threshold of the block, so that the spares add nothing to the SLVT
share.

===============  =======================  =====  ===========
Function         Cell                     Count  Area (um2)
===============  =======================  =====  ===========
scan flip-flop   ``SDFHx1_ASAP7_75t_L``   2      0.729
NAND2            ``NAND2x1_ASAP7_75t_L``  1      0.087
NOR2             ``NOR2x1_ASAP7_75t_L``   1      0.087
AND2             ``AND2x2_ASAP7_75t_L``   1      0.087
OR2              ``OR2x2_ASAP7_75t_L``    1      0.087
XOR2             ``XOR2x1_ASAP7_75t_L``   1      0.175
AOI22            ``AOI22x1_ASAP7_75t_L``  1      0.146
OAI22            ``OAI22x1_ASAP7_75t_L``  1      0.146
inverter         ``INVx1_ASAP7_75t_L``    2      0.087
buffer           ``BUFx2_ASAP7_75t_L``    1      0.073
tie low          ``TIELOx1_ASAP7_75t_L``  1      0.044
cluster                                   13     1.750
===============  =======================  =====  ===========

The flip-flops are the design's own scan flip-flop. The gates are the
smallest of each function that the design uses (the ``xp`` sizes are barred
from the design). The buffer has drive 2, the weakest of the permitted 2 to
4: a metal-only change is likelier to need delay for hold than drive, and the
two inverters give a second delay or a polarity.

Count
-----

The specification asks for about 1% of the standard-cell area. The 1.0
layout has 13,593 um2 of cells (buffers, clock tree and taps included, fill
excluded), so 1% is 136 um2, or 78 clusters of 1.750 um2. The grid below
sets the number that is placed, and the spare check holds it to 1% within a
quarter.

Grid
----

The grid is derived from the floorplan by the flow, not typed in: the core
from the rows, the macros from their places, and the dense areas from the
placement of the units that it names.

- Reach. The specification (Spare cells) puts every placed flip-flop within
  20 um of a cluster, measured from the flip-flop's centre to the mean of
  the centres of the cluster's cells. A point in a grid cell is at most half the cell's diagonal
  from the cell's centre, so a pitch of at most 20 x sqrt(2) = 28.28 um in
  each direction meets the reach.
- Base grid. The core of 213.03 x 152.28 um takes ceil(213.03 / 28.28) = 8
  columns and ceil(152.28 / 28.28) = 6 rows, a pitch of 26.629 x 25.380 um,
  with a cluster at the centre of each grid cell: 48 clusters, and at most
  18.39 um from any point of the core. The 1.6 um left of the reach covers
  clusters moved out of halos and the moves of legalization.
- Dense lattice. Control fixes are likeliest in the ingress, the register
  block and the frame controller (``u_ingress``, ``u_regs``,
  ``u_frame_ctrl``). Over the middle 90% of each unit's flip-flops in x and
  in y, grown by a quarter pitch, a cluster stands at each point of the
  half-pitch lattice (13.314 x 12.690 um) that is not a base point and that
  is the nearest lattice point of at least four of the unit's flip-flops
  (``SPARE_DENSE_FLOPS``), that is, four lie within a quarter pitch of it.
  On the first placement of release 1.5 the register block's core-side
  registers stood spread over the middle of the lane field (its flip-flops
  over x = 51 to 163 um), and without that count the lattice put 44 points
  there and 110 clusters in all, 1.48% of the cells and over the check's
  1.25%. On the placement of release 1.7's run main the lattice holds 13,
  12 and 5 points, 30 in all.
- Halos and edges. A point whose cluster would reach into a macro's halo or
  past the core's edge (half a cluster, 1.8 um in x and 0.6 um in y, beyond
  the 2 um halo) moves to the nearest legal point, searched on rings 0.25 um
  apart. Points on the macros thus move into the channels and the central
  band.
- Reach. A point moved out of a halo can leave a flip-flop beyond the
  reach. Every flip-flop that is then more than 18 um from each cluster
  (the reach less ``SPARE_REACH_MARGIN``, 2 um for the moves of
  legalization) gets a cluster of its own at the nearest legal point.

Run main of release 1.7 has 87 clusters (48 on the base grid, 30 on the
dense lattice and 9 for the reach), 1,131 cells and 152.2 um2. They are
1.17% of the 13,037 um2 of cells placed ahead of them and 1.13% of the
other 13,479 um2 of cells of the final layout. Release 1.6 had 79
clusters, 1,027 cells and 138.2 um2, release 1.5 had 83 clusters, 1,079
cells and 145.2 um2, releases 1.3 and 1.4 had 78 clusters,
1,014 cells and 136.5 um2, and the 1.1 and 1.2 layouts, on the larger core
of 1.0, 76 clusters and 988 cells. The settings are
``SPARE_REACH``, ``SPARE_DENSE``, ``SPARE_DENSE_FLOPS``,
``SPARE_REACH_MARGIN``, ``SPARE_CELLS`` and ``SPARE_TIE`` in the flow's make
file.

The spare check of run main reports the reach on the final layout of
release 1.7 (record 021)::

    reach: 17816 flip-flops, largest distance to a cluster 18.23 um (u_ifft.u_stage2.delay_q\[1\]\[6\]$_DFF_P_ to spare_c31), 99th percentile 15.21 um, limit 20.0 um

Placement and protection
------------------------

- Stage. ``7_spares`` inserts the clusters after scan stitching
  (``7_stitch``) and ahead of detailed placement (``8_detail``), so that the
  layout is legalized, timed and routed with the spares in place. Each
  cluster starts as three rows around its point: the flip-flops and the tie
  in the middle row, five gates above and four below.
- Names. A cluster is ``spare_cNN``; its cells are ``spare_cNN_dff0``,
  ``_dff1``, ``_nand2``, ``_nor2``, ``_and2``, ``_or2``, ``_xor2``,
  ``_aoi22``, ``_oai22``, ``_inv0``, ``_inv1``, ``_buf`` and ``_tie``, and
  the tie's net is ``spare_cNN_low``.
- Ties. Every spare input, the flip-flops' clock, scan enable and scan input
  included, is on the cluster's tie-low net; every output is open.
- Protection. The gates, the tie and the tie's net are ``dont_touch`` from
  their insertion, so that no repair removes, resizes or buffers them. The
  flip-flops stay free: their clock is tied, so the tree builder never sees
  them, and a ``dont_touch`` flip-flop would stop it.
- Place. Detailed placement legalizes the spares with the design and then
  fixes them (placement status firm), so that no later stage moves them, and
  writes the spare map (``8_detail_spares.txt``: instance, cell, cluster,
  lower left corner and orientation).

Design for test
---------------

Every flip-flop is on a scan chain except the synchronizers, the reset
synchronizers and the 174 spare flip-flops. The spare flip-flops are clocked by
nothing until a metal-only change uses one; such a flip-flop is then clocked
from the nearest leaf buffer of its domain's tree and is not scanned, and the
change's record states the coverage lost. The stitcher skips ``spare_*``, the
floorplan and scan check leaves the spares out of its chain rules and fails a
chain that holds one, and the scan description written by ``make views``
leaves them out and fails on a chain that holds one.

Checks
------

``make spare-check`` (part of ``make project-checks``) reads the final DEF
and the spare map and fails unless:

- every spare of the map is in the layout with its cell, place and
  orientation, and no other ``spare_*`` instance is;
- every input of a spare is on its cluster's tie, the tie drives nothing
  else, and no output of a spare is read;
- each cluster holds the mix above, all LVT, with a buffer of drive 2 to 4;
- every gate, tie and tie net is ``dont_touch``, no spare flip-flop is, and
  every spare is fixed in place, as the final database holds them (a
  router session lists the flags, ``spare_status.txt``, and a list that is
  missing or cut short fails);
- no spare lies in a macro's halo;
- the spares are 1% of the other cells' area within a quarter of it;
- every placed flip-flop lies within ``SPARE_REACH`` (20 um) of a cluster's
  centre.

It prints the count of each cell, the spare area and share, and the largest
distance from a flip-flop to its nearest cluster. Three sign-off fault
entries plant a removed spare gate, a spare input moved from its tie onto a
signal net and a spare gate without ``dont_touch`` in the final layout, and
the check fails on each. The floorplan
check counts the spares in the utilization and prints their area.

``make fifo-room`` gives the worst setup slack at SS and hold slack at FF
on paths into and out of the registers of the payload FIFO's stop and clear
handshake on each clock, and the spare clusters within reach of them. It
sized the room for the change of release 1.2, and its figures for the 1.1
layout are in the run record of release 1.1.
