.. ============================================================
.. 2026-12-25_top_spine_floorplan.rst  top floorplan rework
.. ============================================================

Top floorplan rework
====================

The first floorplan of the top overflowed along the whole spine in the
trial global route (378,372, top congestion trial record). Three changes
followed, and the top was placed again at commit 2f18fd1 with the
partition's placed views.

Changes
-------

* Outlines count the scan flop swap. Each DFFHQN becomes an SDFH 0.0729 um2
  larger after the floorplan, which had put the partition at 67% and the
  top at 55% at placement start. The partition grew to 94.18 by 85.32 um
  and the die to 394.85 by 265.14 um.
* Channels of 2.16 um give the height to the spine (83.7 um, was 75.6 um).
* A band of eight rows between each partition row and the die edge holds
  the link ports' buffers, which had run 20 to 40 um sideways into the
  channels and back.
* Both data SRAMs of a bank stand side by side at mid-height at the spine's
  outer end, outer pins north and inner pins south, with the record column
  on the logic side. Every SRAM has a 1.08 um halo.

The first placement on this floorplan let the global placer fill the bands
and channels with logic: bank 1's row state spread from the spine into the
north band (paths of 130 um), and placement repair stalled at -118 ps::

    970* | ... | -123.197 | -31041.9 | -116322.8 | 1710 | u_bank_1.u_open_line...

Hard blockages over the bands and channels during global placement, lifted
before legalization, keep the logic in the spine and put the port buffers
beside their pins. Soft blockages, a region over the spine, and these
blockages together with the region that held the fence registers each
stopped the global placer::

    [INFO GPL-0022] Initialize gpl and calculate uniform density.
    Error: macro_place.tcl, 6 GPL-0304

so the fence registers are now moved within 10 um of the west edge before
legalization instead. The placement improver moved 3,091 cells off the die
beside the mid-spine SRAMs (DPL-0314, then DPL-0033), so the top keeps the
legalizer's result (``ENABLE_DPO = 0``).

Result
------

==========================  ====================  ====================
Figure                      First floorplan       Spine floorplan
==========================  ====================  ====================
die                         372.8 x 250.6 um      394.85 x 265.14 um
utilization at start        55.4%                 51.8%
spine height                75.6 um               83.7 um
worst setup, placed (slow)  -3.7 ps               +8.8 ps
trial route overflow        378,372               791
M2 / M4 / M6 usage          77.8 / 74.2 / 67.0%   44.6 / 51.4 / 53.0%
==========================  ====================  ====================

The trial route is capped at five rip-up passes. Its overflow by column of
the spine (gcells over 100% between y 90.7 and 174.4 um)::

    region            x_span_um     bins  over_100%    worst_%
    spine                   all   101724        576        115
    column_0          23.3-70.1    12054          5        103
    column_1         71.3-118.1    12054        443        115
    column_4        296.8-343.6    12054        111        109

The inner data SRAM of each bank still carries most of what is left. The
floorplan check passes on the placed top (14 of 14).

.. image:: pictures/mce_top_spine_floorplan_layout.png

.. image:: pictures/mce_top_spine_floorplan_congestion.png

Not run here: an uncapped global route, which comes with the routing stage.
