.. ============================================================
.. 2026-12-27_route_markers.rst  top: the router's last markers at abstract edges, pin access probes
.. ============================================================

Top router markers at abstract edges, and pin access probes
===========================================================

This record reads the two markers that the release run's first detailed
route of the top left after the router's last pass (run record "Release run
of make signoff") and holds two probes of the router's pin access, each run
in the main build folder at 2 threads beside the release run's ECO detailed
route on 12. No flow file was changed by it.

The two markers
---------------

Both are M2 spacing markers between a routed shape and an abstract's M2
obstruction, each 13 nm short of the obstruction's edge
(``5_route_drc.rpt`` of the release run):

- ``u_bank_0.u_store.g_data[1].u_sram.u_macro`` (``fakeram7_64x256``, R0,
  x 56.592 to 89.842 um), net ``rdata[101]``, box x 56.579 to 56.592 um, y
  130.788 to 130.806 um. The SRAM's pins are 24 nm tall M4 shapes on its west
  edge, and its obstruction covers M1 to M4 over the whole macro, so a wire
  to a pin that drops to M2 beside the edge stands within spacing of the
  obstruction. The placement keep-out (x 54.54 to 55.296 um) and the row halo
  keep cells 1.3 um away, so no cell pin needs M2 there.
- ``u_port_0`` (R0 at x 5.184 um), net ``net29249``, box x 5.711 to 5.724 um,
  y 228.870 to 228.888 um. The partition's abstract (``write_abstract_lef
  -bloat_occupied_layers``) covers M1 to M6 from x 0.54 to 93.636 um of its
  94.176 um width, the rows' extent, and leaves its west and east margins
  (0.54 um, without pins) open; the top's router used the west margin on M2
  and ended 13 nm short of the obstruction at 5.724 um.

The M5 pass's first route had left neither class (0 markers at pass 26), so
the class shows only in some routes. The fix for both is a routing
obstruction where no wire of the top is needed: M2 and M3 in a strip beside
each SRAM's pin edge, and the partition's layers over its side margins.
Neither is built yet.

Pin access probes
-----------------

- On the M5 pass's routed top (``6_final.odb``, fillers removed, every wire
  kept), ``pin_access -verbose 1`` ended without an error in 986 s. The two
  marker-round trials of the run record "Top ECO stage, joined, on the M5
  pass's routed top" had stopped with DRT-1231 (pin without an access point)
  at ``u_bank_1.g_buffer[3].u_buffer.buffer_data[416]$_DFF_P_/SE`` in the
  detailed route on the same database; pin access alone does not stop there,
  so the stop comes from the detailed route's own handling of a routed
  database. Its cause is not found.
- On the release run's shift ECO result (``6_0_eco_shift.odb``, signal wires
  removed), with M2 and M3 obstructions 0.144 um wide beside the pin edge of
  each of the 12 SRAMs (24 obstructions; the edge found from the pins that
  touch the macro's side), ``pin_access -verbose 1`` ended without an error
  and without an access warning in 1,059 s. So the strips leave every SRAM
  pin its access; what they do to the route has not been run.

The probes are ``runs/probes/pin_access_routed.tcl`` and
``runs/probes/pin_access_sram_strips.tcl``; each names its input and how it
is run.
