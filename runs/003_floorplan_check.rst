003: the floorplan check on narrow channels
===========================================

The floorplan and scan check must fail on a floorplan that breaks the plan.
The run ``narrow`` took the full design through detailed placement with the
macro channel set to 10 um (``MACRO_CHANNEL=10``) in place of 14 um, so the
macro pairs face each other across 14.2 um, halos included, and the rows
between them are about 10 um long.

The check failed, with exit 1::

    FAIL macros u_interleaver.u_bank0_hi.u_ram and u_interleaver.u_bank0_lo.u_ram 14.16 um apart: neither abutting nor a channel
    FAIL macros u_window.g_tail\[0\].u_tail.u_ram and u_window.g_tail\[3\].u_tail.u_ram 14.17 um apart: neither abutting nor a channel
    FAIL 1791 row pieces shorter than 14 um, such as [(2.16, 2.43, 12.204)]
    floorplan check: FAIL, 14 failures

Thirteen pairs of macros across the narrow channels were reported, diagonal
neighbours in the tail columns among them, and every short row piece in the
channels. The utilization, pin sides, macro orientations, routing layers and
the eight chains of the same run passed.

==========  =======  ===============  ================  ==========
Run         Channel  Facing pairs     Short row pieces  Check
==========  =======  ===============  ================  ==========
``main``    14 um    18.1 um apart    0                 PASS
``narrow``  10 um    14.2 um apart    1,791             FAIL (14)
==========  =======  ===============  ================  ==========
