.. ============================================================
.. 2026-12-25_top_congestion_trial.rst  top routing congestion trials
.. ============================================================

Top congestion trials
=====================

The placed top's capped trial route overflowed by 378,372 (placement
record). Two trials followed on copies of the top, judged at global
placement and the same five-pass trial route, with their settings given on
copies of the flow outside the repository; neither is in the committed
flow yet. The baseline figure is after repair and detailed placement, the
trials' at global placement, so the comparison is close but not exact.

What the overflow is made of
----------------------------

* Port buffers, about half. The flow buffers every top port (1,651 input
  and 1,641 output buffers), and with the partitions flush against the
  north and south die edges those buffers can only sit in the channels and
  at the die ends. Each link then runs 20 to 40 um sideways and back, for
  example ``rx4_data[0]`` from its pin at x 25.5 um to a buffer at x 5.6 um
  and back to the partition pin at x 25.5 um. Of the gcells over the
  partitions, where M2 to M6 have no capacity, 128,267 of 170,729 are over
  100%.
* The spine at every vertical cut from x 100 to 263 um: 2,100 to 2,550
  nets cross each cut (ingress buses into the skids, crossbar and drain
  logic, SRAM data, the broadcast bus), against about 3,500 horizontal
  tracks, and about 2,300 where a turned 64x256 SRAM blocks M2 to M4.
  About 95% of the gcells over the two inner data SRAMs overflow, against
  3 to 7% over the outer ones.
* Cells in the 8.2 um channels: 15,607 cells (2,461 flops) are placed there,
  because the 52% utilization counts the channels as placeable area.

Trials
------

=====================================  ==========  =====================  ================
Trial                                  Overflow    M2 / M4 / M6 usage     Worst setup (ps)
=====================================  ==========  =====================  ================
baseline, after repair                 378,372     77.8 / 74.2 / 67.0%    -3.7
no port buffers                        179,287     69.1 / 65.7 / 66.3%    -368.0 (no repair)
no port buffers, aspect 1.3            50,229      61.0 / 63.2 / 63.0%    -373.5 (no repair)
=====================================  ==========  =====================  ================

The aspect of 1.3 keeps the area and the 52% utilization, narrows the
channels to 3.5 um and raises the spine from 75.6 to 94.0 um. The worst
setup path before repair is the same bus register path in all three
(-2.0 ps after repair in the baseline). Half the remaining overflow lies
at x 120 to 160 um (bank 0's inner data SRAM) and a fifth at x 200 to
240 um (bank 1's).

Next
----

Ports must keep a buffer for sign-off's electrical check, so the port
buffers cannot simply go: the next floorplan leaves a row band between the
die edge and each partition row for them. An aspect of 1.3 departs from
the about 3:2 outline of the requirements, so the SRAM move is tried first:
both data SRAMs of each bank go to the bank's outer end, out of the
crossbar's approach, and the spine is made taller only within about 3:2. Slack after
repair, the uncapped route and the floorplan check were not run on either
trial.
