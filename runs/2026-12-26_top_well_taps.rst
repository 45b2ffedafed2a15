.. ============================================================
.. 2026-12-26_top_well_taps.rst  top: n-wells cut off by the SRAM pin keep-outs
.. ============================================================

Top n-wells cut off by the SRAM pin keep-outs
=============================================

The sign-off run of the routed top (run record "Top with gate copies at
their registers and the trunk balanced on the global route") failed the lvs
item ``wells``:

.. code-block:: text

   fail wells: 174 n-wells reach no tap (fill every row): 348.192,142.29 um,
        348.192,141.75 um, 348.192,137.97 um, 348.192,137.43 um, 348.192,136.89 um and 169 more

The first routed top passed the same item. The partition has no macros and
no blockages, and its GDS has no such n-well.

Cause
-----

The n-wells were located in the top's GDS (layer 1/0 merged over the
flattened layout, against the n-wells of the tap cells). There are exactly
174, in two groups of 87 n-well strips, one in each bank's channel between
its two data SRAMs:

=====  ====================  ====================  =======
Bank   x (um)                y (um)                Strips
=====  ====================  ====================  =======
0      38.880 to 54.432      109.215 to 155.925    87
1      340.416 to 355.968    109.215 to 155.925    87
=====  ====================  ====================  =======

The reported points are the middles of bank 1's strips. Both data SRAMs of
a bank face the channel with their pins, so every channel row has a pin
keep-out (``MCE_SRAM_PIN_KEEPOUT``, ``flow/mce_top/macros.tcl``) at each end,
between the row's end cap and its cells. A keep-out is a hard placement
blockage, so the filler step leaves its sites empty, and the row's n-well
stops there. The channel rows are 17.7 um long, shorter than the tap step's
25 um, so their only taps are the end caps. Row 519 of bank 1 in the
routed database shows the pattern:

=====================  ===================================================
x (um)                 Content
=====================  ===================================================
339.336 to 339.444     end cap ``PHY_EDGE_ROW_519_6_Left_1275`` (tap)
339.444 to 339.498     filler
339.498 to 340.416     empty sites under the keep-out (339.538 to 340.402)
340.416 to 355.968     standard cells and fillers, abutting
355.968 to 356.832     empty sites under the keep-out (355.968 to 356.832)
356.832 to 357.048     filler and end cap ``PHY_EDGE_ROW_519_6_Right_1093``
=====================  ===================================================

Bank 0's channel has the same layout between x 37.800 and 55.512 um. Each
record SRAM's keep-out also cuts its rows, but those rows go on into the
spine and reach its taps. The keep-out came after the first routed top
(against its M2 spacing violation at bank 0's inner data SRAM), which is why
that top passed.

Fix
---

``flow/mce_top/keepout_taps.tcl`` runs after the tap cell step
(``POST_TAPCELL_TCL``). It finds each SRAM pin keep-out by query (a hard
blockage as tall as its SRAM and within the keep-out distance of one of its
sides), puts a tap on the keep-out's last two sites on the side where each
of its rows goes on, and makes the keep-out that much narrower. A tap has
no signal pin, so cells stay 2.16 um from the pins as before. The ECO stage
sources the same script after it removes the fillers, so that a top routed
before this change gets the taps too. The script does nothing when the
taps are already placed.

Trial on a copy of the routed top
---------------------------------

The script was run on a copy of the routed database (one OpenROAD session,
12 s, 1.0 GB). It placed 880 taps (174 rows at each of the four channel
keep-outs and 23 rows at each of the eight record SRAM keep-outs), moved no
instance, and check_placement was clean. The ECO stage's own steps on
another copy (fillers removed, the script sourced twice, the legalizer with
every old cell locked, filler placement) changed no cell, placed the taps
once and left check_placement clean. The GDS was streamed with the flow's
``def2stream.py`` and the partition's layout merged. The sign-off command on
that copy:

.. code-block:: text

   pass wells: 0 n-wells reach no tap (fill every row)
   pass opens: 0 of 104133 nets open
   pass shorts: 0 shorts
   pass legal: check_placement: clean
   pass taps: 12.42 um (at most 30), from _078562_ at (289.062, 163.89) to a tap; 0 cells are too far

=====================================  ==========  ==========
Item                                   Routed      With taps
=====================================  ==========  ==========
n-wells that reach no tap              174         0
taps along the keep-outs               0           880
instances moved                        n/a         0
lvs items that fail (of 7)             1           0
=====================================  ==========  ==========

DRC was not run on the copy: the flow's KLayout deck on clips of both
channels and bank 0's record column was stopped unfinished after 35
minutes. The floorplan stage with the script has not been run, so the
rebuilt top's lvs, drc and routing are not yet known.

The stream-out writes the top's placement blockages to a layer without a
name in the map, and KLayout picks its number. The sign-off GDS has them on
31/0, but the same script with a technology file generated here from the
kit's put them on 1/0, the n-well layer, where they join the cut-off wells
to the end caps and hide the fault. The copies above were streamed without placement blockages.
