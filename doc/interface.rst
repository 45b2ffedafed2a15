.. ============================================================
.. interface.rst  Cobbler-MCE ports, registers and port behaviour
.. ============================================================

######################
Cobbler-MCE Interface
######################

1. Design
=========

``mce_top`` takes posted writes from eight link ports as 16-byte beats on
``rx0_`` to ``rx7_``, merges them into 64-byte lines per group, and sends each
line as posted writes on ``tx0_`` to ``tx7_`` to each port in the line's
group. A central ordering unit asks for fences on ``fence_``, and an AXI4-Lite
master on ``cfg_`` sets the group masks. This document gives what is seen at
the ports and registers. The internal design and the derivation of the
figures used here are in the Cobbler-MCE Specification.

2. Ports
========

The ports of ``mce_top`` are listed below. I stands for a port number from 0
to 7, and each ``rxI_`` and ``txI_`` group sits on partition I's outer edge.
Budgets are input and output delays against the port's clock, counted from the
mean clock arrival at the registers, with 20 ps as the minimum delay for hold.

=========================  ====  ====  ==========  =========  ==========================================
Port                       Dir   Bits  Clock       Budget     Meaning
=========================  ====  ====  ==========  =========  ==========================================
core_clk                   in    1                            core clock, 1.0 GHz, west edge
core_rst_n                 in    1     async                  core reset, active low
test_mode                  in    1     static                 0 in ``func``, 1 in ``shift``
scan_clk                   in    1                            shift clock, 100 MHz
scan_en                    in    1     scan_clk    4.0 ns     shift enable
scan_in                    in    40    scan_clk    4.0 ns     [7:0] top chains, [8+4I+3:8+4I]
                                                              partition I
scan_out                   out   40    scan_clk    4.0 ns     chain outputs, in the order of
                                                              ``scan_in``
lnk_clk_I                  in    1                            link clock of port I, 1.0 GHz. The
                                                              rules hold for periods of 0.8 to 1.25
                                                              ns, and the rates are given at 1.0 ns
lnk_rst_n_I                in    1     async                  link reset of port I, active low
rxI_valid                  in    1     lnk_clk_I   350 ps     beat valid
rxI_ready                  out   1     lnk_clk_I   350 ps     beat accepted on this edge if valid
rxI_data                   in    128   lnk_clk_I   350 ps     beat data
rxI_be                     in    16    lnk_clk_I   350 ps     byte enables, bit j for data[8j+7:8j]
rxI_addr                   in    43    lnk_clk_I   350 ps     beat address, offset bits [46:4]
rxI_group                  in    6     lnk_clk_I   350 ps     multicast group
txI_valid                  out   1     lnk_clk_I   350 ps     beat valid
txI_ready                  in    1     lnk_clk_I   350 ps     beat taken on this edge if valid
txI_data                   out   128   lnk_clk_I   350 ps     payload dwords
txI_addr                   out   45    lnk_clk_I   350 ps     dword address of the write's first dword,
                                                              offset bits [46:2]
txI_length                 out   5     lnk_clk_I   350 ps     write length in dwords, 1 to 16
txI_first_be               out   4     lnk_clk_I   350 ps     enables of the first dword
txI_last_be                out   4     lnk_clk_I   350 ps     enables of the last dword
txI_group                  out   6     lnk_clk_I   350 ps     multicast group of the write
txI_sop                    out   1     lnk_clk_I   350 ps     first beat of a write
txI_eop                    out   1     lnk_clk_I   350 ps     last beat of a write
fence_req_valid            in    1     core_clk    650 ps     fence request
fence_req_source           in    3     core_clk    650 ps     source port of the fence
fence_req_ready            out   1     core_clk    650 ps     request accepted on this edge if valid
fence_ack_valid            out   1     core_clk    650 ps     fence answered, one cycle
fence_ack_source           out   3     core_clk    650 ps     source port of the answered fence
cfg_awvalid                in    1     cfg_clk     1.0 ns     AXI4-Lite write address valid
cfg_awready                out   1     cfg_clk     1.0 ns     write address ready
cfg_awaddr                 in    12    cfg_clk     1.0 ns     write byte address
cfg_wvalid                 in    1     cfg_clk     1.0 ns     write data valid
cfg_wready                 out   1     cfg_clk     1.0 ns     write data ready
cfg_wdata                  in    32    cfg_clk     1.0 ns     write data
cfg_wstrb                  in    4     cfg_clk     1.0 ns     write strobes, bit j for wdata[8j+7:8j]
cfg_bvalid                 out   1     cfg_clk     1.0 ns     write response valid
cfg_bready                 in    1     cfg_clk     1.0 ns     write response ready
cfg_bresp                  out   2     cfg_clk     1.0 ns     OKAY (00) or SLVERR (10)
cfg_arvalid                in    1     cfg_clk     1.0 ns     read address valid
cfg_arready                out   1     cfg_clk     1.0 ns     read address ready
cfg_araddr                 in    12    cfg_clk     1.0 ns     read byte address
cfg_rvalid                 out   1     cfg_clk     1.0 ns     read data valid
cfg_rready                 in    1     cfg_clk     1.0 ns     read data ready
cfg_rdata                  out   32    cfg_clk     1.0 ns     read data
cfg_rresp                  out   2     cfg_clk     1.0 ns     OKAY (00) or SLVERR (10)
cfg_phase                  out   1     core_clk    0.5 ns     high in a core cycle that ends on a
                                                              ``cfg_clk`` rising edge
=========================  ====  ====  ==========  =========  ==========================================

``cfg_clk`` is ``core_clk`` divided by two inside the block and is not a port.
The ``cfg_`` ports change and are sampled only on its rising edges, which
``cfg_phase`` marks (section 4.3). During a core reset the slave's outputs can
change on ``cfg_clk`` edges that ``cfg_phase`` does not mark. All outputs except ``rxI_ready`` are
driven from flops. ``rxI_ready`` is decoded from the block's state only,
never from ``rxI_valid``.
Before scan insertion ``scan_out`` is tied to 0.

3. Transfers
============

A transfer on ``rxI_``, ``txI_`` and ``fence_req`` happens on a clock edge on
which valid and ready are both high. Once valid is high, it stays high and the
other signals of the group stay unchanged until the transfer, except where a
reset ends the transfer (section 6).

3.1 rx beats
------------

A beat on ``rxI_`` carries 16 bytes of a multicast window. Byte j of
``rxI_data`` (bits [8j+7:8j]) is written to window offset
``rxI_addr`` x 16 + j of group ``rxI_group`` when ``rxI_be[j]`` is 1. A beat
whose enables are all 0 is accepted and has no effect. Beats of one port are
merged in the order in which they are accepted.

3.2 tx writes and the run rule
------------------------------

Each posted write on ``txI_`` is ``txI_length`` dwords long (1 to 16, with
16 sent as 5'd16) and starts at dword address ``txI_addr``. It is sent as
ceil(length / 4) beats, with ``txI_sop`` on the first beat and ``txI_eop`` on
the last (both on a one-beat write). The header fields ``txI_addr``,
``txI_length``, ``txI_first_be``, ``txI_last_be`` and ``txI_group`` hold the
same value on all beats of a write. Beat k carries payload dwords 4k to
4k + 3 of the write, with dword 4k + m in ``txI_data[32m+31:32m]`` and byte b
of a dword in bits [8b+7:8b] of its lane. Lanes beyond the write's last dword
are 0. Writes are never interleaved, but ``txI_valid`` can be low between
beats of one write.

``txI_first_be`` holds the enables of the first dword. ``txI_last_be`` holds
the enables of the last dword, and is 0 for a one-dword write. Each dword
between the first and the last is fully enabled. A data byte whose enable is 0
carries no defined value and must be ignored.

Each line leaves as the writes that the run rule below gives for its
accumulated byte enables, in increasing address order. The rule classifies the
four enables of each dword as E (0000), F (1111), H (1000, 1100 or 1110,
contiguous up to byte 3), T (0001, 0011 or 0111, contiguous from byte 0) or
O (any other pattern). It scans the line from dword 0 and skips E dwords.

* A write that starts on an F or H dword extends over the F dwords that
  follow. If the next dword after them is T, the write includes it and stops.
  Otherwise it stops before that dword.
* A write that starts on a T or O dword at an even position i, with dword
  i + 1 not E, is the quadword-aligned pair (i, i + 1) with any enables.
  Any other T or O dword is a one-dword write.

If the scan gives more than eight writes or more than eight beats, the line
leaves instead as one write per non-empty quadword. The write is the aligned
pair when both dwords of the quadword hold enables, and the one dword
otherwise. A line therefore leaves as at most eight writes in at most eight
beats. Each write has a PCIe-legal enable pattern, since a write longer than
two dwords, or of two dwords that are not quadword aligned, starts on F or H
and ends on F or T. Some examples are given below, with the enables written as
64 bits, dword 15 first.

=========================  ==================================================
Byte enables               Writes
=========================  ==================================================
0xFFFF_FFFF_FFFF_FFFF      one write of 16 dwords
0x1111_1111_1111_1111      eight quadword pairs
0x0F0F_0F0F_0F0F_0F0F      eight one-dword writes at even dwords
0x0000_0000_0000_03F3      pair (0, 1), then dword 2 alone
0x0000_0000_0000_0F2F      dwords 0, 1 and 2 as three one-dword writes
0x5858_5858_5858_5858      16 writes by the scan, so eight quadword pairs
=========================  ==================================================

3.3 Fences
----------

A fence request carries a source port on ``fence_req_source``. The request is
accepted on a ``core_clk`` edge with ``fence_req_valid`` and
``fence_req_ready`` both high (the accept edge). ``fence_req_ready`` is low
during a core reset, in the cycle after each accepted request, and while an
accepted request waits behind an outstanding fence of the same source. While
such a request waits, no other request is accepted.

The answer is a one-cycle pulse of ``fence_ack_valid`` with
``fence_ack_source``. It has no ready signal, so the ordering unit must take
each answer. At most one answer leaves per cycle. When several fences can be
answered in one cycle, a fence at its earliest answer edge (below) is
answered first, and the others go in order of source number, lowest first.
At most one fence is at its earliest answer edge in any cycle. Each source
has at most one fence in progress, and fences of one source are answered in
the order of their requests.

A beat of source S accepted on ``rxS_`` at least N = 2 link cycles before the
accept edge of a fence from S is included in that fence. A beat accepted
later may or may not be included. A beat accepted on a link edge after the
accept edge is never included and is held until the answer. Beats of S that
are not included are held in the block until the answer, so ``rxS_ready``
can go low while a fence of S is outstanding. N is derived in the
Cobbler-MCE Specification, section 11.6.

When the answer leaves, each line that holds a byte of an included beat has
been sent to each destination that was in the line's group mask and not in
link reset when the line was sent, and all beats of its writes have been
loaded into that destination's ``tx_`` output stage. Any write that the block
sends on that ``txI_`` later follows them. A fence orders only the writes of
its own source.

A fence's earliest answer edge is the third ``core_clk`` edge after its
accept edge C, that is C + 3, or, for a request that waited behind an earlier
fence of its source, the third edge after that fence's answer. No fence is
answered before it. A fence from a source holding nothing is answered on it,
so ``fence_ack_valid`` rises on edge C + 3 and is high in the fourth cycle
when the cycle that begins on edge C is counted as the first. A fence from a
source in link reset is answered once the block holds nothing of that source
beyond its partition, whose beats the link reset drops, on its earliest answer
edge if the block holds nothing of that source beyond its partition then. A
source holds nothing once each of its beats has been dropped, discarded, or
loaded in its writes into the ``tx_`` output stage of each destination.

4. Registers
============

4.1 Register map
----------------

The registers are 32 bits wide at the byte addresses below. Address bits [1:0]
are ignored. Bits not listed read as 0 and are not written.

==============  ==============  ======  ===========  ===========================================
Offset          Name            Access  Reset        Fields
==============  ==============  ======  ===========  ===========================================
0x000           ID              RO      0x4D43_4501  block identifier
0x004           AGE_PERIOD      RW      0x0000_0400  [15:0] core cycles per age tick, 0 stops
                                                     age eviction
0x008           STATUS          RO      live         [7:0] port in link reset, [15:8] fence
                                                     outstanding per source, [23:16] drain
                                                     buffer occupied (bank 0 buffers 0 to 3,
                                                     then bank 1)
0x100 + 4g      GROUP_MASK[g]   RW      0x0000_0000  [7:0] destination ports of group g,
(g = 0 to 63)                                        bit i for port i
==============  ==============  ======  ===========  ===========================================

A line is evicted for age between three and four age periods after its first
write. A write of ``AGE_PERIOD`` with ``cfg_wstrb[0]`` or ``cfg_wstrb[1]``
set restarts the period, and a write without either leaves it running. The group mask of a
line's group is read once, two core cycles after the line is evicted, and kept
for all of the line's passes. STATUS fields are sampled
from the core domain on the ``cfg_clk`` edge that answers the read.

4.2 AXI4-Lite behaviour
-----------------------

The slave serves one read and one write at a time, and neither waits for the
other. Its behaviour is given below.

* In the idle state ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are
  high.
* The write address and the write data may arrive in either order or
  together. Each write channel's ready falls after its transfer and rises on
  the edge on which ``cfg_bready`` takes the write response.
* The write takes effect on the ``cfg_clk`` edge after the later of the two
  transfers, or one edge later when a read address transfer comes on the edge
  of that later transfer. ``cfg_bvalid`` is high from that edge until the
  edge on which ``cfg_bready`` is high.
* A byte lane whose ``cfg_wstrb`` bit is 0 is not written. A write with all
  strobes 0 to a mapped offset changes nothing and answers OKAY.
* On a read address transfer, ``cfg_rdata`` and ``cfg_rresp`` are presented
  with ``cfg_rvalid`` from the next ``cfg_clk`` edge until the edge on which
  ``cfg_rready`` is high. ``cfg_arready`` falls after the read address
  transfer and rises on the edge on which ``cfg_rready`` takes the read data.
* A read returns the value after every write whose later transfer came before
  its read address transfer, and from before every other write.
* A read of an offset not in the map returns 0 with SLVERR. A write to such an
  offset changes nothing and answers SLVERR, whatever its strobes. A write to
  ID or STATUS changes nothing and answers OKAY.

4.3 cfg_phase
-------------

``cfg_phase`` is high in exactly the ``core_clk`` cycles that end on a
``cfg_clk`` rising edge, while the block is out of reset. It falls on the
second ``core_clk`` edge after the reset synchronizer's first stage samples
``core_rst_n`` low, with no shortened or extra pulse, and it stays low until
the cfg domain leaves reset, so its first pulse after a reset ends on the
first ``cfg_clk`` edge on which the slave runs. A master on
``core_clk`` changes the ``cfg_`` inputs and samples the ``cfg_`` outputs only
on the ``core_clk`` edges that end a cycle with ``cfg_phase`` high.

5. Byte image at each destination
=================================

The image of group g at destination d is the result of applying, in ``txd_``
order, all writes on ``txd_`` whose ``txd_group`` is g. Each enabled byte of
a write sets that byte of the image.

Beats are merged in merge order. Beats of one port are in the order of their
acceptance on ``rx_``. Beats of different ports are in an order chosen inside
the block, which is free unless a fence orders them. A line version is the set
of bytes merged into one line identity (group and line address) from the
first beat after the previous version left to the moment it leaves. Each
version is sent as the writes of section 3.2 over its accumulated enables,
with each enabled byte holding the value of the last beat in merge order that
wrote it.

The block guarantees the following for each destination d.

* All destinations that receive a version receives the same writes.
* The versions of one line reach d in merge order. Versions of different
  lines reach d in an order that is free, except as fences order them.
* Once every source has stopped and every line has left (by age eviction, or
  by a fence from each source), byte a of group g in d's image holds the
  value of the last beat in merge order that wrote (g, a), provided d received
  the version that holds that write. A byte that no received write enabled
  keeps its earlier value.
* d receives a version when d is in the group mask read as the version is
  evicted, and d is not in link reset from then until the version's writes
  have been loaded for ``txd_``.

A destination that holds ``txd_ready`` low keeps its lines waiting. Lines for
other destinations keep leaving until the four drain buffers of a bank hold
lines that wait for it. That bank then opens no new line, and the ingress of
each port stalls at its next beat for that bank.

6. Reset behaviour at the ports
===============================

No port accepts a transfer while the logic behind it is in reset. The states
of the ports during each reset are listed below. The minimum reset lengths are
12 ``core_clk`` cycles for ``core_rst_n`` and 10 ``lnk_clk_I`` cycles for
``lnk_rst_n_I``, as derived in the Cobbler-MCE Specification, section 6.6.
Shorter pulses have no defined effect. An access offered in the first cycle
after a reset's pin rises is held off by its ready, or by ``cfg_phase``, and
is carried out once the ready rises.

=====================  ======================================================
Reset                  Ports
=====================  ======================================================
core_rst_n low         ``fence_req_ready`` and ``fence_ack_valid`` low. Each
                       ``rxI_ready`` and ``txI_valid`` low, through each link's
                       reset handshake. ``cfg_phase`` low, so no ``cfg_``
                       transfer can take place. Outstanding fences are never
                       answered.
core_rst_n released    Core edges are counted from R0, the edge on which the
                       reset synchronizer's first stage samples the pin high.
                       ``fence_req_ready`` rises on edge R0 + 11. The first
                       ``cfg_phase`` pulse ends on edge R0 + 15, and the
                       slave's readies rise on it, so the first ``cfg_``
                       transfer completes one ``cfg_clk`` edge later. Each
                       ``rxI_ready`` rises on a ``lnk_clk_I`` edge after
                       core edge R0 + 12 and by R0 + 16, when its link
                       handshake completes, and lines are sent to port I
                       from the first line that starts after that.
lnk_rst_n_I low        ``rxI_ready`` and ``txI_valid`` fall within four
                       ``lnk_clk_I`` edges. A write in progress on ``txI_``
                       ends without ``txI_eop``. Beats of port I that have not
                       left its partition (its ingress FIFO and head
                       register) are dropped, and so is each line and write
                       queued for port I.
lnk_rst_n_I released   ``rxI_ready`` can rise three to four ``lnk_clk_I``
                       edges after the pin rises. The first beat on ``txI_``
                       after the reset carries ``txI_sop``. Lines that start
                       their broadcast after the reset has reached the core
                       side are sent to port I.
=====================  ======================================================

A link reset of one port leaves the other ports, the registers and fences of
other sources unaffected. The cfg domain has no reset of its own and is reset
with the core.

7. Requests that meet on one address or resource
================================================

The outcome of each case below is given, or the order is stated to be free.

========================================  ==============================================
Case                                      Outcome
========================================  ==============================================
Two beats on one byte accepted in one     One of the two values wins, and the same one
cycle on two ports                        at all destinations. Which one is free.
Two beats on one byte from one port       The later beat wins.
A beat for a line that is being written   The beat merges with the written-back bytes
back                                      and no byte is lost.
A beat for a line that is being filled    The beat's bytes win over the resident copy.
A beat for a line that is being evicted   The beat starts a new version, which reaches
                                          each common destination after the evicted one.
A beat that arrives as its line is        Which version holds the beat is free. Both
evicted from the open line                versions reach each destination in order.
A fence while the same source has beats   Included beats follow section 3.3. Later
in flight                                 beats are held until the answer. Beats in
                                          between may fall on either side.
A second fence from a source with one     It waits, and is answered after the first.
outstanding                               ``fence_req_ready`` is low meanwhile.
Several fences answerable in one cycle    One answer per cycle. A fence at its
                                          earliest answer edge goes first, then
                                          the lowest source.
A group mask written while lines of       Each line reads the mask once, just after
that group drain                          its eviction, and keeps it. A line evicted
                                          after the write's response uses the new
                                          mask. A line evicted before may use either.
An empty group                            Beats merge normally. A line whose mask is
                                          empty when evicted is discarded, and a fence
                                          that includes it is answered without it.
A destination in link reset               Lines evicted during the reset are not sent
                                          to it, a line waiting for it is
                                          dropped for it, and a line in broadcast is
                                          cut for it. Group masks are unchanged.
The same offset in two groups             Two lines, merged and sent apart, each with
                                          its own ``txI_group``. A destination in both
                                          groups receives both.
A line whose pattern needs the fallback   The line leaves as one write per non-empty
split                                     quadword (section 3.2).
A beat with all enables 0                 Accepted, no effect.
A register read and write accepted on     The read returns the value from before the
one edge                                  write, which takes effect one ``cfg_clk``
                                          edge later than it would alone (section 4.2).
Write address and write data in either    The write takes effect after both arrive.
order
========================================  ==============================================
