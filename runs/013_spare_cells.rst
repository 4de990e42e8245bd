013: spare cells and release 1.1
=================================

Release 1.1 is the frozen RTL of 1.0 laid out again with spare cells, on
the unchanged die, macros, pins, power grid and clock scheme, as the base
for metal-only changes (spare cells description; integration notes, Spare
cells and metal-only changes). This record compares its layout with 1.0's
(records 011 and 012), gives the room that the first metal-only change will
have, and holds the sign-off and release runs.

What changed
------------

One stage, ``7_spares``, between scan stitching and detailed placement,
inserts 76 clusters: 48 on an 8 x 6 grid at 26.744 x 25.470 um and 28 on
the half-pitch lattice over the ingress, register block and frame
controller (12, 5 and 11). Each cluster holds two ``SDFHx1``, one NAND2,
NOR2, AND2, OR2, XOR2, AOI22 and OAI22, two inverters, a ``BUFx2`` and its
``TIELOx1``, all LVT: 988 cells, 133.0 um2. The stitcher skips the spares,
detailed placement legalizes and then fixes them and writes the spare map,
and the floorplan and scan check, the scan description and a new spare
check know them. Nothing else in the flow or its settings changed, and the
layout up to scan stitching (``7_stitch.def``) is byte for byte that of
1.0.

The spare check on the final layout (``make spare-check``)::

   spare cells: SDFHx1_ASAP7_75t_L        152
   spare cells: INVx1_ASAP7_75t_L         152
   spare cells: TIELOx1_ASAP7_75t_L        76
   (NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AOI22x1, OAI22x1, BUFx2: 76 each)
   spares: 76 clusters, 988 cells, 133.0 um2, 0.98% of the other 13531 um2 of cells
   reach: 17750 flip-flops, largest distance to a cluster 18.59 um (u_solver.g_lane\[2\].u_lane.g_point\[2\].g_word.residual_re_q\[11\]$_DFF_P_ to spare_c34), 99th percentile 16.77 um, limit 20.0 um
   spare check: PASS, 0 failures

and the floorplan check::

   core 213.95 x 152.82 um, aspect 1.400, cells 13664 um2, macros 7900 um2, utilization 66.0%
   SLVT 11685 of 81462 cells, 14.3%
   spares: 988 cells, 133.0 um2 counted in the utilization, 152 flip-flops left out of the scan check
   floorplan check: PASS, 0 failures

After the sign-off run below, the spare check gained the protection as the
database holds it: all 836 spare gates and ties and all 76 tie nets are
``dont_touch``, none of the 152 spare flip-flops is, and all 988 spares are
fixed (status firm). On the same layout it passes (``protection: 988
spares and 76 tie nets read from the database``), and a third fault entry,
a spare gate without ``dont_touch``, fails it (see Faults after the
record).

The eight chains are as in 1.0 (1,415, 167 and six of 2,688 flip-flops).
Sign-off's faults check planted a removed spare gate and a spare input
moved from its tie onto a signal net, and the spare check failed on each::

   faults spare_input_on_signal pass the command exited with 2 and printed 'FAIL spare input spare_c10_nand2/A on'
   faults spare_removed pass the command exited with 2 and printed 'FAIL spare spare_c10_xor2 of the map is not in the layout'

.. image:: final_spares.png
   :width: 480

The picture shows the final layout with the spare cells highlighted
(``make final-picture`` draws it beside ``final.png``).

Layout against 1.0
------------------

Worst slack by clock in ``func`` from sign-off (ps), 1.0 (record 011) and
1.1 (this run); ``shift`` is no worse at any corner.

========  =======  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Release  Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  =======  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  1.0      +12.5       +211.8      +255.5      +13.7       +8.7        +3.7
core_clk  1.1      +14.1       +213.3      +256.5      +14.3       +8.6        +3.0
axil_clk  1.0      +282.3      +408.8      +479.1      +26.3       +11.0       +5.0
axil_clk  1.1      +281.2      +404.4      +471.6      +27.9       +12.4       +4.7
mac_clk   1.0      +385.8      +431.1      +456.0      +17.3       +11.5       +5.0
mac_clk   1.1      +384.1      +430.2      +455.7      +22.1       +11.0       +4.8
========  =======  ==========  ==========  ==========  ==========  ==========  ==========

=========================================  ==================  ==================
Figure                                     1.0                 1.1
=========================================  ==================  ==================
placed cells (floorplan check)             81,139              81,462, of which
                                                               988 spares
cell area, fill excluded (sign-off)        13,422.9 um2        13,494.3 um2
utilization (floorplan check)              65.7%               66.0%
hold buffers (make hold-report)            5,290               4,952
SLVT share (floorplan check)               11.7%               14.3%
power, TT workload (sign-off)              200.0 mW            200.0 mW
static drop VDD / VSS (sign-off)           2.10% / 2.12%       2.10% / 2.80%
clock-path slew, worst SS (project check)  50.9 ps             51.2 ps
core_clk skew SS / TT / FF (project        18.1 / 16.2 /       22.0 / 18.1 /
check)                                     15.9 ps             17.7 ps
wire length (sign-off)                     439,115 um          438,822 um
router markers                             0                   0
=========================================  ==================  ==================

Setup at SS is +14.1 ps, above 1.0's +12.5 ps. Three figures moved the
wrong way, and each has a cause found in the runs:

- Hold at FF is +3.0 ps, under 1.0's +3.7 ps. The worst end is a memory data
  input, ``u_interleaver.u_bank1_hi.u_ram/wd_in[20]``, from its write data
  register through one inverter. The flow's post-route hold repair aims at
  a 5 ps margin on its own extraction, which reads this path at +5.4 ps
  (data arrival 203.6 ps), so it added no buffer; sign-off's extraction
  gives the two nets of the path about 0.45 fF less each (6.22 and 11.54
  fF against 6.66 and 11.99 fF) and the arrival 2.3 ps earlier (201.3 ps),
  so it reads +3.0 ps. The clock side agrees within 0.1 ps. 1.0's worst
  hold (+3.7 ps) also lay under the 5 ps margin for the same reason; the
  end that is worst moved with the placement. The spares are not on the
  path.
- The SLVT share rose from 11.7% to 14.3%. The layouts are identical up to
  scan stitching; the difference begins in the setup repair ahead of
  legalization, which sizes all cells together and, with the spares
  present, resized 6,127 cells against 12,834 in 1.0 and left 1,810 more in
  SLVT (10,153 against 8,343 after ``8_detail``). The repair after global
  route then added about 1,670 SLVT cells against 1,060 in 1.0. The share
  stays far under 25%, and setup ended 1.6 ps better.
- The VSS drop rose from 2.12% (14.8 mV) to 2.80% (19.6 mV), under the 3%
  limit. The worst point in both layouts is the east end of the rows in
  the channel west of ``u_interleaver.u_bank0_hi`` (x = 51.9 um, y 129 to
  132 um), where a ``BUFx12f`` memory clock buffer sits at the end of a row
  segment against the halo. The cells of a 12 x 16 um window around it draw
  0.55 mW in 1.1 and 0.56 mW in 1.0, so the rise is not more current. The
  buffer ``memory_clock_buffer_6`` was legalized one row higher (y 129.60
  against 129.06 um); the end cap of its new row read 11.5 mV in 1.0 and
  reads 19.5 mV now, so the rise follows the buffer into that row. The two
  rails have the same via stacks to the M5 straps (x = 41.9 and 47.3 um),
  and the cells on the last 4.6 um of each rail draw the same 35 uW in its
  layout; still the drop rises by 7.0 mV from the last via stack to the
  row end in 1.1 against 3.3 mV in 1.0. What makes the difference was not
  found. Elsewhere the drop at the rows' end caps moved by at most 4.7 mV
  either way.
- The core_clk skew at SS rose from 18.1 to 22.0 ps, under the tree's 30 ps
  bound; port skew at sign-off is 6.0 ps at most.

Room for the first metal-only change
------------------------------------

``make fifo-room`` times the paths into and out of the registers of the
payload FIFO's stop and clear handshake (the stop flags ``wr_stopped`` and
``rd_stopped`` and the synchronizers of the other side's reset and stop
flag) on the project's extraction of the final layout, and lists the spare
clusters within 20 um of those registers:

==========  ===============  ===============  ==============================
Clock       Worst setup, SS  Worst hold, FF   Spare clusters within 20 um
==========  ===============  ===============  ==============================
mac_clk     +472.7 ps        +15.1 ps         8: spare_c03, c04, c51, c52,
(write                                        c57, c58, c65, c66 (5.4 to
side)                                         19.3 um)
core_clk    +336.3 ps        +13.5 ps         7: spare_c03, c51, c52, c57,
(read                                         c58, c65, c66 (5.5 to
side)                                         18.3 um)
==========  ===============  ===============  ==============================

The worst setup paths run from the synchronized reset of the other side to
the FIFO's storage enables (``mac_clk``) and to the read pointer
(``core_clk``); the worst hold paths are the synchronizers' own second
stages. Within 20 um of the write side's registers stand 16 spare
flip-flops, 8 each of NAND2, NOR2, AND2, OR2, XOR2, AOI22, OAI22 and BUFx2,
and 16 inverters; of the read side's, 14, 7 and 14. The change is expected
to need about one flip-flop and four gates a side.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit f4a4486
with an empty build folder built the layout, ran the project's checks,
built the views and ran the whole sign-off in 33 min 58 s (11.5 GB at
most). Its final DEF is identical to the one built in the working folder.
The project's checks::

   scan shift final: PASS
   unknown outputs: PASS
   clock slew final: PASS
   final layout final: PASS
   spares final: PASS

and the end of the sign-off run::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 92 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

Structure, equivalence, the RTL check, gate simulation, electrical and
power pass with the spares in place, with no new allow entry. The rebuilt
check holds the kept abstract (unchanged from 1.0), the three timing models
and the spare map to the ones just built.

Release run
-----------

The release run, ``signoff run signoff/fltx.toml --release``, on the same
build after the recorded figures were committed (commit 4f871f1), took
22 min 25 s and ended (a selection of its check lines and its verdict)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        42 of 42 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 102 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

Nothing was open: signoff/pending is empty. CI (``.ci/run``) passed on a
fresh clone of f4a4486 in 16 min 14 s, with the sign-off runs of this record
going on beside it, and on a fresh clone of e01a9fb, alone, in 16 min 6 s.

Faults after the record
-----------------------

The protection part of the spare check and its fault entry came after the
runs above. ``signoff run signoff/fltx.toml --only faults`` on the same
layout with them in place gave::

   faults spare_input_on_signal pass the command exited with 2 and printed 'FAIL spare input spare_c10_nand2/A on'
   faults spare_unprotected pass the command exited with 2 and printed 'FAIL spare spare_c10_buf is not dont_touch'
   faults spare_removed pass the command exited with 2 and printed 'FAIL spare spare_c10_xor2 of the map is not in the layout'
   PASS  faults       10 of 10 items passed, 150 s

The whole sign-off and release runs above counted nine fault entries.

Sign-off at the release commit
------------------------------

With the protection check in place and CI extended to the spare check and
the scan shift, ``make signoff`` ran again in a fresh clone of commit
2cfe314 with an empty build folder, in 35 min 12 s. The final DEF is
identical to that of the recorded run, and the run ended::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 435 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 98 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

The release run on that build, ``signoff run signoff/fltx.toml
--release``, took 21 min 10 s and ended, with nothing open::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 85 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``) passed on another fresh clone of 2cfe314 in 16 min 34 s,
with this sign-off run beside it; it now also runs the spare check and the
scan shift on the final layout.
