.. ============================================================
.. plan.rst  Cobbler-MCE specification and physical plan
.. ============================================================

##########################
Cobbler-MCE Specification
##########################

1. Design
=========

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to
multicast windows. The engine merges them into 64-byte lines and replicates
each line to each port of the line's group. It is built on ASAP7 for a
1.0 GHz core clock in two levels. The port partition ``mce_port`` is hardened
once and placed eight times (``u_port_0`` to ``u_port_7``). The top
``mce_top`` holds the bank crossbar, the two combining banks with their
twelve SRAMs, the drain, the fence unit, the AXI4-Lite registers, and the
clock and reset roots.

A write passes through the design in this order: link ingress and ingress
FIFO in the partition, crossbar, bank, drain buffer, broadcast bus, egress
formatter, egress queues, link egress. The ports and registers are specified
in the Cobbler-MCE Interface, and the hand-off to chip integration in the
Cobbler-MCE Integration Notes.

The main figures of the design are listed below.

====================================  =========================================
Figure                                Value
====================================  =========================================
Levels                                ``mce_top`` and eight ``mce_port``
Cells, synthesized                    22,372 per port, 85,750 of the top's
                                      own
Cells, planned                        20,000 per port, 80,000 of the top's
                                      own (set by the first synthesis)
Cells, bound at sign-off              1.5 times the planned size: 30,000
                                      per port, 120,000 of the top's own
Cells, estimate before synthesis      about 18,000 top, about 20,000 per port
SRAMs                                 12 (four 64x256, eight 64x28)
Core clock                            ``core_clk``, 1.0 GHz
Ingress rate                          one beat per link clock per port
Bank rate on open-line hits           two beats per core cycle per bank
Broadcast                             one line to all credited ports in
                                      four core cycles
Fence answer, source holding nothing  four core cycles
Die at 58% and 52% start utilization  394.85 by 265.14 um (104,690 um2)
====================================  =========================================

2. Units and pipeline
=====================

The units below make up the design. All top units run on ``core_clk``
except the registers, which run on ``cfg_clk``. Cycle numbers in this
section are core cycles unless they are marked as link cycles.

=================  ========  ====================================================
Unit               Level     Function
=================  ========  ====================================================
ingress            mce_port  asynchronous ingress FIFO written on the ``rx_``
                             edge, head register, fence limit
formatter          mce_port  four-line input buffer, line split, header and
                             data queue writes
egress queues      mce_port  asynchronous header queue (11) and data queue (24)
                             toward ``lnk_clk``, tx output register
mce_crossbar       mce_top   two-entry skid buffer per port, grants up to two
                             skid heads a cycle per bank, loads the B1 registers
mce_bank (x2)      mce_top   hold FIFO, open line, write-back, fill, evictions,
                             six SRAMs, four drain buffers
mce_drain          mce_top   pending masks, credits, passes, bus register,
                             egress records for fences
mce_fence          mce_top   fence capture, per-source hold and evict, answer
mce_regs           mce_top   AXI4-Lite slave on ``cfg_clk``, group masks, age
                             period, status
mce_clock_reset    mce_top   clock roots, test multiplexers, ``cfg_clk``
                             divider, reset synchronizers
=================  ========  ====================================================

2.1 Ingress
-----------

The partition takes one beat per ``lnk_clk`` edge on ``rx_`` when
``rx_valid`` and ``rx_ready`` are both high, and writes it into the ingress
FIFO on that same edge. No register sits between the pins and the FIFO, so a
beat is either refused or in the FIFO. A beat whose 16 byte enables are all
zero is accepted and not written. The FIFO has ``PORT_FIFO_DEPTH`` entries
(8, range 6 to 10) of 193 bits (data, byte enables, address and group). Its write and read
pointers count modulo twice the depth in a reflected Gray code. For a depth D
the pointers run through gray(k) for k from OFFSET to OFFSET + 2D - 1, where
W = clog2(2D) and OFFSET = (2^W - 2D) / 2. The reflection makes the wrap a
one-bit change as well. Each Gray pointer is a register updated on the edge
that writes or frees an entry, and it crosses to the other clock through a
two-flop ``mce_sync``. The reset value of every pointer is gray(OFFSET), the
code of index 0, and a side that is held in flush holds its own pointer and
its synchronized copy of the other side's pointer at that code. The one
exception is the ingress read side's copy of the write pointer as the fence
limit reads it, which stays live in flush (section 2.12). Full and empty
follow the binary indices modulo 2D. The FIFO is empty when the two indices are equal and full when they differ by D.
The same pointers are used in the egress queues. For D = 24, W is 6, OFFSET is
8 and index 0 is coded 001100.

``rx_ready`` is high when the FIFO is not full and the link side is not in
reset. It is the one output of the block that is not driven from a flop. Full
is found by comparing the synchronized read pointer with a register that
holds the code of the write index plus D, and the reset term is the OR of the link
side's reset requests, so ``rx_ready`` is 3 to 5 gate levels from flops, with
no register between the synchronizer and the pin. A register there would
lengthen the pointer loop by two link cycles (section 11.1). A side that is in
reset reports its FIFO full (write side) or empty (read side), so it neither
writes nor reads.

On the core side the head register loads the oldest visible entry whenever it
is empty or popped, and the entry is freed by that load. The head is popped on
an edge on which ``ingress_valid`` and ``ingress_ready`` are both high. The
head register therefore refills in the cycle in which it is popped, and a port
sustains one beat per cycle. ``ingress_valid`` is high when the head register
holds an entry below the fence limit (section 2.12).

2.2 Crossbar and pairing rule
-----------------------------

Each port has a two-entry skid buffer at the top beside the crossbar. A
popped partition head is written into the skid on the edge that pops it.
``ingress_ready`` is a flop at the top that means the top takes the
partition's head in this cycle. It is 1 only when the skid can take one more
beat even if nothing is popped from it in the cycle, so it never depends on
the crossbar's grant. A port that streams one beat per cycle keeps one entry
in its skid and ``ingress_ready`` stays high. Each beat spends one core cycle
in the skid, which adds one core cycle to the ingress latency.

Each bank b owns two B1 slots in the crossbar, which arbitrates among the skid
heads. In each cycle the crossbar grants, per bank, one skid head by round
robin among the ports whose skid head is valid and has ``addr[6]`` equal to
b. It grants a second skid head only from a different port whose head has
the same line identity as the first (section 3). The
first grant goes to slot 0, the second to slot 1, so slot 1 is always in
slot 0's line. A skid presents one head at a time, so each port's beats
reach the banks in order.

A grant pops the skid head, and the B1 registers load at the end of the
cycle. A B1 pair is valid for one cycle. The crossbar grants nothing to bank b
in a cycle in which ``bank_hold[b]`` is high. ``xbar_busy_src[S]`` is a flop
that is high when S's skid or a B1 slot holds a beat of source S at the end of
the cycle.

2.3 Combining bank
------------------

The bank takes the B1 pair at each clock edge, either into processing or
into its two-pair hold FIFO H. ``bank_hold`` is a flop that is high while H
is not empty. In each cycle the bank processes one pair, the head of H if H
is not empty and otherwise B1. Two pairs of H are enough, because the
crossbar sees ``bank_hold`` one cycle late and H's head always goes before
B1, so H never overruns. That cycle is the B2 stage. B2
works directly on the B1 registers or on the head of H, with no register
between.

In B2 the line identity of slot 0 (34-bit tag, 6-bit index and 6-bit group)
is compared with the open line. On a hit both slots merge into the open line
at the end of the same cycle, with slot 1 winning on a shared byte. The
compare drives the select of the 576 merge multiplexers (512 data and 64
byte-enable bits). The open-line register, its compare and the multiplexers
are placed as one cluster, and the compare output fans out through a balanced
buffer tree.

A pair that misses starts a line switch when no fill is outstanding, WB is
empty, no eviction takes the cycle (section 2.5) and a drain buffer is free.
Otherwise the pair waits in H.

2.4 Line switch, write-back and fill
------------------------------------

A line switch moves the open line to the write-back register WB and opens the
pair's line in the open line. Every SRAM input comes from a flop, so a
command decided in a cycle reaches the macros one edge later. The steps of a
switch decided in cycle s, which ends on edge s + 1, are listed below.

=========  ====================================================================
Edge       Action
=========  ====================================================================
s + 1      OL moves to WB and OL opens holding the pair's bytes. The read
           command for the new line's row is registered.
s + 2      The SRAMs read the new line's row. The write-back command is
           registered.
s + 3      The SRAMs write WB to its row. The fill (the row read at s + 2) is
           combined into OL under OL's bytes. Beats that hit OL in cycle s + 2
           merge at the same edge, and the newest byte wins.
=========  ====================================================================

A switch whose new row holds no valid line reads nothing, and the next
switch can be decided in cycle s + 2, once WB's write command has been
issued. A switch that reads a valid row holds off the next switch until the
fill has been combined, so the next one is decided in cycle s + 3 at the
earliest. A switch needs WB empty.

The fill is combined only when the row is valid and holds the same line
identity. The byte enables and source masks are then ORed, and the line keeps
the age and the eviction mark of the resident copy, so a line marked in its
row stays marked in the open line. The combine clears the row's valid bit,
because the line now lives in the open line. A valid row that holds a
different line is a conflict. That line moves at s + 3 into the drain buffer
that the switch reserved, and the row becomes invalid. A switch that reads a
valid row reserves a drain buffer in cycle s and keeps it until the fill has
been combined, whether or not a conflict is found, so a conflict always finds
a buffer. When WB and the new line share an index, the open line moves
straight to a drain buffer on edge s + 1 and is not written back, because the
new line will later be written back to that row. The row of the open line's
index is always invalid, so a same-index switch never also finds a conflict.

A beat for a line in WB misses the open line and waits for the fill of the
previous switch. Its own switch then reads the row after WB has been written,
so it finds and combines the resident copy. A beat for a line that is being
filled hits the open line, and the fill fills only the bytes that the open
line does not hold. A beat for a line that has moved to a drain buffer opens a
new version of that line, which leaves after the buffered version (section
2.6).

Two sources that interleave different lines in one bank cost a line switch per
beat, and switches are at most one every two cycles, or one every three when
each reads a valid row.

2.5 Evictions
-------------

A line leaves a bank for a drain buffer on conflict, on age or on a fence.

Age is counted per line in two bits. It is zero at the line's first write,
and each age tick adds one. A tick that finds a line at age 3 marks it for
eviction. A tick is generated every ``AGE_PERIOD`` core cycles, and a value of
0 stops ticks. A write of ``AGE_PERIOD`` with a strobe on bits [15:0]
restarts the tick counter, and a write without one leaves it running. A line
therefore leaves between three and four periods after its first write.

While ``fence_evict[S]`` is high, each line whose source mask holds S is
marked, the open line included. Lines that gain a byte of S while the fence is
outstanding are marked as well.

A marked open line leaves directly from the open-line register, never from
B2's merged output, and only into a drain buffer that no line switch or
read-out has reserved. It leaves only once its own fill has been combined,
and in a cycle in which B2 neither merges into it nor switches it, so no
resident byte and no beat of that cycle is lost. The eviction takes the
cycle, and the pair in B2 waits in H. The open line never enters a drain
buffer in the cycle in which an eviction read returns. A line in WB is never
moved to a drain buffer for a fence or for age. It is written back with its
row's mark set and leaves later as a stored line.

A marked SRAM line is read out on an SRAM cycle that no line switch owns. A
switch owns the cycle of its read and the cycle of its write-back. The
read-out is chosen from registered state (row marks, valid bits and the
drain buffer free flags), and the command that issues it clears the row's
valid bit and reserves a drain buffer besides any buffer that a switch holds.
The line enters that buffer when the read returns. No read-out is issued while
a fill is outstanding, so a read-out never picks the row that a fill is
combining.

Evictions go ahead of traffic. A marked open line is evicted ahead of any
merge into it, and a read-out goes ahead of a line switch decided in the same
cycle. A marked row that has been chosen for read-out therefore waits only
for a switch already under way (its write-back and fill cycles) and for one
open-line eviction, and is read within four core cycles once a drain buffer
is free. A marked open line waits at most for its fill, three cycles. No
traffic of other sources, such as two ports writing one bank at two beats a
cycle or a source that hits the open line every cycle, can keep a fenced
line in a bank beyond these bounds. The wait for a free drain buffer depends
on destination credit and is not bounded by the engine.

``bank_busy_src[S]`` is a flop that is high while a byte of S is in H, B2,
the open line, WB, the fill path, a valid SRAM line (flop copy of the source
mask), an eviction in flight or a drain buffer that is not yet freed. Its D
input is the OR of every one of these places, including the pair in B2 in
the current cycle, so the flag is registered once.

2.6 Drain buffers and passes
----------------------------

Each bank holds four drain buffers beside its logic, eight in all. When a
line enters a buffer, its byte enables pass through ``mce_line_split``
(section 2.8) and ``dbuf_new`` is raised two cycles later with the line's
write and beat counts. The split latency is fixed and the same in both banks,
so ``dbuf_new`` keeps the order in which the buffers were filled. The drain
then sets the buffer's pending mask to the group mask of the line's group
without the ports in link reset, and places the buffer last in the age order.
The eight buffers are ranked by fill order across both banks, and two buffers
filled on one edge are ordered bank 0 first. Four buffers per bank are needed
for a stream of lines from one bank (section 11.4).

A pass serves one buffer to a set of destinations. The drain picks the oldest
buffer whose serve mask is not empty. A destination d is in the serve mask
when the buffer is pending for d, d has header credit for the line's writes,
data credit for its beats and formatter credit for one line (section 2.11),
and no older buffer is pending for d. Serving each destination in buffer age
order keeps two versions of one line in order and stops younger lines from
taking credit that an older line is waiting for.

The pass is decided on an edge P. The drain spends the credits and clears the
served pending bits on P + 1, and the credit checks see the spend on P + 2,
so the next pass can be decided on P + 3. On an idle bus the four beats of the
line enter the bus register on edges P + 2 to P + 5. A pass decided while a
line is on the bus starts in the cycle that reads that line's beat 3, so lines
leave back to back. Destinations without credit stay pending and are served
by a later pass.

A buffer is freed with ``dbuf_free`` once its pending mask is empty and no
current or chosen pass reads it. After a pass, ``dbuf_free`` rises one edge
after the edge on which beat 3 of the buffer's last pass enters the bus
register, even if a link reset clears the remaining pending bits earlier.
With no pass chosen or on the bus, it rises one edge after the pending mask
becomes empty, so a line of an empty group is discarded as soon as its mask
is read.

When ``link_reset[d]`` rises, d is removed from every pending mask and from
the pass already chosen, and no pass chosen before ``link_reset[d]`` falls
carries d. A line chosen for d before a short link reset therefore never
reaches d on the credits that the reset restored.

For each pass, served destination d and source S in the line's source mask,
the drain records the data count of d after the line (``snap[S][d]``) and
sets ``mark[S][d]``. The mark clears when d's returned data count has reached
the record, that is when ``(snap - credit_data) mod 48`` is outside 1 to 24,
or when d enters link reset. ``drain_busy_src[S]`` is a flop that is high
while a pending buffer holds S, a mark of S is set, or a beat of S is on the
bus.

2.7 Broadcast bus
-----------------

The bus register in the centre of the spine drives one beat a cycle to all
eight partitions. It carries ``bus_data[127:0]``, ``bus_be[15:0]``,
``bus_beat[1:0]``, ``bus_addr[46:6]`` and ``bus_group[5:0]``, and one
``bus_valid`` bit per partition. ``bus_valid[i]`` is the serve mask bit of
port i without a port in link reset. A destination whose link reset starts in
the middle of a line is dropped for the rest of that line. From the rise of
``link_reset[i]`` to the first line start after it falls, ``bus_valid[i]``
stays low, so a partition never receives the tail of a line without its start.

2.8 Line split
--------------

A line leaves as posted writes by the run rule of the Cobbler-MCE Interface,
section 3.2. The drain and the formatter compute it with the same module
``mce_line_split``. It takes the line's 64 byte enables and returns
``start[15:0]`` (dword i starts a write), ``beat_start[15:0]`` (dword i starts
a data beat, which is a write start or the 5th, 9th or 13th dword of its
write), ``nwrites[3:0]``, ``nbeats[3:0]`` and ``fallback`` (the line uses the
quadword split). Both counts are at most eight, so the header queue holds one
worst-case line. The dword classes are decoded in parallel, the scan is a
prefix over the sixteen dwords, and the counts and the fallback choice follow.
This is about 40 gate levels, so the module has a latency of two cycles, with
its outputs registered two edges after the enables are presented.

2.9 Formatter
-------------

The partition registers each bus beat whose ``bus_valid`` bit is set and
writes it into one of four line buffers, chosen by a line pointer that
advances after beat 3. The line's enables are complete when beat 3 is in the
input register. The split is computed from them in two cycles, and the
formatter then writes one data beat a cycle into the data queue, each write's
header together with its first beat. Beat k of a write carries line dwords
start + 4k to start + 4k + 3, realigned so that the first of them is in lanes
[31:0], and lanes beyond the write's length are zero. Lines are formatted in
arrival order and writes in increasing address order.

A line buffer is released on the edge that writes the line's last data beat,
and ``credit_line`` counts released lines modulo 8. The four buffers are the
formatter credit (section 11.3).

2.10 Egress queues
------------------

The header queue holds 11 entries of 64 bits (``addr[46:2]``, length,
``first_be``, ``last_be``, group), a depth set by the credit loop (section
11.2). The data queue holds 24 entries, each one ``tx_`` beat. Both are
asynchronous with Gray pointers as in section 2.1, written on ``core_clk`` and
read on ``lnk_clk``. The link side loads the tx output register from the queue
heads. A write starts when its header and first beat are visible, and the
header entry is freed when the write's first beat is loaded. The register keeps
the header fields for the write's later beats. A data entry is freed when it
is loaded. The tx output register drives ``tx_`` from flops and advances on
``tx_valid`` and ``tx_ready``. The read pointers are synchronized back to
``core_clk`` and leave the partition as ``credit_header`` (mod 22) and
``credit_data`` (mod 48) in binary.

2.11 Credits
------------

The drain keeps three sent counters per destination d and registers the
partition's credit ports on arrival. The free amounts follow from them as
shown below.

==========  ==============  =============================================
Credit      Sent counter    Free amount
==========  ==============  =============================================
header      mod 22          11 - (hdr_sent - credit_header) mod 22
data        mod 48          24 - (data_sent - credit_data) mod 48
formatter   mod 8           4 - (line_sent - credit_line) mod 8
==========  ==============  =============================================

While ``link_reset[d]`` is high the drain holds d's sent counters equal to
d's credit values, so d's credits are full when ``link_reset[d]`` falls.

2.12 Fence unit
---------------

A fence from source S is handled where S's beats are. The steps for a source
that holds nothing are listed below, numbered from the edge C on which the
request is accepted.

======  =====================================================================
Edge    Action
======  =====================================================================
C       The request enters the capture register, and ``fence_req_ready``
        falls. Partition S's write-pointer synchronizer samples on the same
        core edge.
C + 1   ``fence_hold[S]`` and ``fence_evict[S]`` rise, and
        ``fence_req_ready`` rises again.
C + 2   Partition S sees ``fence_hold`` high for the first time and latches
        its synchronized write pointer as the limit. Entries at or beyond the
        limit are no longer presented. Its ``fence_reply`` flop is loaded
        high if no entry below the limit remains in the FIFO or the head
        register after this edge's pop. The busy flags (``xbar_busy_src``,
        ``bank_busy_src``, ``drain_busy_src``) are loaded from the places
        that they describe.
C + 3   The answer is registered. ``fence_ack_valid`` rises with
        ``fence_ack_source`` = S, and hold and evict fall.
======  =====================================================================

``fence_ack_valid`` is therefore high in the fourth cycle when the cycle that
begins on edge C is counted as the first. The fence limit is taken from the
write pointer that the partition had synchronized on edge C, so the entries in
the FIFO when the hold is raised are pre-fence. The hold and the reply are
flopped at both ends of their wires, and ``fence_reply`` enters the answer
logic directly from the partition's flop.

The fence is answered on an edge E only when ``fence_hold[S]`` has been high
on the last three edges, that is, it rose on edge E - 2 or earlier and is
still high, and the reply and all busy flags of S read clear in the cycle
before E. Three edges are the depth of the path from the hold through the
partition's reply flop to the answer, so a reply that the partition
computed for an earlier fence of S can never answer a later one. Each place
that a beat of S can occupy after the FIFO keeps a flag for S, and each flag
is set on or before the edge on which the previous holder's flag clears. All
flags reach the answer logic through one register each, as ``fence_reply``
does, so no gap appears between holders. A line that a fence marks leaves its
bank within the bounds stated in section 2.5 once a drain buffer is free.

At most one fence is answered per edge. A fence at its earliest answer edge,
whose hold rose exactly two edges earlier, is answered first. Holds rise at
least two edges apart, because ``fence_req_ready`` is low for a cycle after
each accept, so at most one fence is at its earliest answer edge. Among the
other fences that can be answered, the lowest source number goes first. A
fence from a source holding nothing therefore meets its four-cycle answer,
and a fence that waited for lines can wait one cycle more.

``fence_req_ready`` is a flop that is high when the capture register is
empty, and it is 0 while the fence unit is in reset. A request for a source
with an outstanding fence stays in the capture register, and
``fence_req_ready`` stays low, until the first fence of that source has been
answered. Such a request still takes its limit from its own accept edge C.
``fence_wait[S]`` rises on edge C + 1, and on edge C + 2 partition S latches
its synchronized write pointer as the waiting limit, the same sample that
the steps above take. The waiting request enters the table, and its hold
rises, on the edge after the first fence's answer, and ``fence_wait[S]``
falls on that edge. ``fence_hold[S]`` is therefore low for one cycle, in
which the partition loads the waiting limit as its limit and presents only
entries below the old one. The earliest answer is on the third edge after the
first fence's answer. When ``fence_hold`` and ``fence_wait`` are both low, the
partition drops its limit.

A link reset of S does not drop the limits of partition S, and the partition
replies by the same rule while ``link_reset[S]`` is high. The flush empties
the FIFO and restarts the write pointer at index 0. The restarted pointer
reaches the core side through its synchronizer a cycle before or after
``core_flush`` rises, depending on the link period and phase, so the
partition keeps a flag that it has seen the pointer at 0 in this flush.
Until the flag is set, every beat that the pointer counts is one that the
flush drops: the hold is at its limit, and a limit or waiting limit taken
in the flush is cleared. Once it is set, the flush's index 0 is compared
with the limit. The link side holds its pointer at 0 until its acknowledge
synchronizer has seen ``core_flush``, and ``core_flush`` stays high until
the end of the link side's flush has been seen, so every flush sets the
flag. The flag ends with the flush's last cycle, so a second flush that
follows a single cycle later waits for its own restart. The fence limit reads the write
pointer also while the read side is in flush, so a fence accepted after the
link side has left its flush counts the beats written since then, and a
fence accepted before that counts none of them. The top's flags of S still
apply. The beats of S that a fence includes are given by the rule of
section 11.6.

2.13 Registers
--------------

The AXI4-Lite slave runs on ``cfg_clk`` with a 12-bit address and 32-bit data,
and holds 64 group masks of 8 bits, the age period and a status word. The
register map and the bus behaviour are in the Cobbler-MCE Interface,
section 4. The group-mask flops are placed in the centre beside the drain,
which reads the mask of a line's group once, on ``dbuf_new``.

2.14 Performance limits
-----------------------

The cases below lower the rate or delay a fence answer, but lose no byte and
break no ordering rule. They are limits of this version of the design.

==============================  ===============================================
Case                            Effect
==============================  ===============================================
Two lines of one index in one   Each line switch is a same-index switch, so
bank written in turn, such as   each write-back line goes to a drain buffer
one offset written in two       instead of its row. Each port gets about one
groups by two ports             beat in eight cycles, and the destinations
                                receive many partial writes. Keeping the old
                                line in its row would need a conflict check at
                                write-back.
A fence while its source still  The open line is marked and leaves, the next
writes into the marked line     beat of the source opens a new version, which
                                is marked again. The line leaves as several
                                partial versions, and each delays the answer
                                by about eight cycles.
==============================  ===============================================

3. Address map and line identity
================================

Each beat carries a 47-bit window offset, of which the beat address holds
bits [46:4]. The fields below are used by all units.

=====  =======  =============================================
Field  Bits     Use
=====  =======  =============================================
byte   [5:0]    byte in line, byte-enable position
beat   [5:4]    beat in line
bank   [6]      crossbar select
index  [12:7]   SRAM row, 64 per bank
tag    [46:13]  34 bits
=====  =======  =============================================

The line identity is the group together with the line address,
{group[5:0], addr[46:6]}. Two beats belong to the same line only if group,
tag, index and bank are all equal. The group is stored in the line record and
compared wherever a line is matched (the open line, the slot pairing and the
fill). The same offset written in two groups forms two lines, which are merged
and delivered apart. The two lines share a row, so while both are written
they move at the lower rate of section 2.14.

4. Line storage in the SRAMs
============================

Each bank stores a line in one row of its six macros, written whole because
the macros have no write mask. The layout of a row is given below.

==========================  ==================================================
Macro                       Contents of a row
==========================  ==================================================
64x256 number 0             beat 0 data in [127:0], beat 1 data in [255:128]
64x256 number 1             beat 2 data in [127:0], beat 3 data in [255:128]
64x28 number 0              record [27:0]
64x28 number 1              record [55:28]
64x28 number 2              record [83:56]
64x28 number 3              record [111:84]
==========================  ==================================================

The 112-bit record is {source mask[7:0], group[5:0], byte enables[63:0],
tag[33:0]}, with the tag in the low bits. The source mask has one bit per
ingress port that wrote the line. Per row the bank also keeps a valid bit, the
two age bits, an eviction mark and a copy of the source mask in flops, because
age ticks, fences and the four-cycle fence answer cannot wait for SRAM reads.

The SRAM figures used in this plan come from the kit's typical-only view with
the 10% derate for such views, and are therefore estimates.

=====================  ==========  ===============  ==============================
SRAM figure            Typical     With 10% derate  Note
=====================  ==========  ===============  ==============================
clock to ``rd_out``    218 ps      240 ps           estimate
input setup            50 ps       55 ps            estimate
input hold             50 ps       55 ps            estimate, checked at FF
minimum clock period   157 ps      173 ps           estimate
=====================  ==========  ===============  ==============================

The 64x256 macro is 33.25 um wide and 46.8 um tall in R0, and the 64x28 macro
14.63 um by 6.0 um. Both have their signal pins on the west edge. With these
estimates the fill path (``rd_out`` through the identity compare
and the combine multiplexers into the open line) takes about 720 ps of the
1.0 ns cycle.

5. Clocks and trees
===================

The clocks below are the names that the constraints and the sign-off limits
use.

==================  ===============================  =======  ================================
Clock               Source                           Period   Notes
==================  ===============================  =======  ================================
core_clk            port ``core_clk``, west edge     1.0 ns   reference, top and partitions
cfg_clk             divider register at the root     2.0 ns   generated, synchronous
lnk_clk_0..7        ports ``lnk_clk_0`` to ``_7``    1.0 ns   asynchronous, one per partition
scan_clk            port ``scan_clk``                10 ns    ``shift`` only
==================  ===============================  =======  ================================

Inside ``mce_port`` the clocks are ``core_clk`` and ``lnk_clk``, on ports of
those names. In the partition's ``shift`` constraints the clock on port
``core_clk`` is named ``scan_clk``.

5.1 Tree targets
----------------

Insertion is measured from each clock's entry port to the register clock pins
at the slow corner. Each register's latency must be at most the insertion
target, and the spread must be at most the skew target. The targets and their
split between the levels are given below.

==========  ===============  ==========  =================================================
Clock       Insertion        Skew        Split
==========  ===============  ==========  =================================================
core_clk    595 ps           100 ps      top registers 495 to 595 ps, partition pins
                                         375 to 395 ps, partition tree 180 to 200 ps
lnk_clk_i   350 ps           80 ps       entirely inside the partition, 270 to 350 ps
cfg_clk     420 ps           100 ps      from port ``core_clk`` through the divider,
                                         skew planned as for ``core_clk``
==========  ===============  ==========  =================================================

The core tree is a trunk along the spine that taps each partition's
``core_clk`` pin, balanced with the partition's internal latency counted.
Each SRAM clock pin is tapped 40 to 60 ps earlier than the mean of the
registers that drive its inputs, which gives the ``rd_out`` paths that much
more time. The buffers that make the offset give only about 21 to 31 ps at
FF, less than the 55 ps input hold estimate, so the SRAM inputs are closed by
the flow's hold repair at the fast corner (section 11.8). Macro pins are not
registers, so the offset is outside the skew figure.

The taps are balanced three times: at the tree stage on placement
estimates, on the global route's parasitics, and in the routed top's ECO
stage on the extracted parasitics, where each tap's delay chain is
lengthened or shortened (keeping at least one buffer) and its mix of the
two buffer flavours set again. The global route's estimates left out most
of the trunk's coupling capacitance (run record "Top ECO stage of the M5
pass"), so the trunk, feed, tap and root nets are routed at twice the
spacing, the rule that the tree builder gives its own root nets.

The divider is the source of ``cfg_clk`` and is not a member of the core skew
group. It sits at the root beside the ``core_clk`` pin and is clocked ahead
of the trunk. Every other core register, the core reset synchronizer, the
divider reset register, the phase flop, ``cfg_phase`` and the release
register included, is at leaf latency. The divider's own reset path from the
divider reset register therefore has about 500 ps less than a cycle at the
slow corner.

Each path from a register of one asynchronous clock into a synchronizer of
another (Gray pointers and the link reset handshake flags) is bounded by
``set_max_delay -ignore_clock_latency`` of 400 ps with
``set_false_path -hold``. This bound sets the FIFO loop (section 11.1), the
fence scope (section 11.6) and the minimum link reset length (section 6.6).
The FIFO and queue entries are bounded at 1.0 ns, because an entry is read at
least two cycles after the pointer that announces it. Paths between
``core_clk`` and ``cfg_clk`` are timed as synchronous paths.

5.2 Test multiplexers
---------------------

The three kinds of root multiplexer are listed below. Each is an instance of
``mce_clock_mux``. Clock gates and synchronizers are instances of
``mce_clock_gate`` and ``mce_sync``.

==================  ========  =====================  ====================  ============
Root                Level     Input 0 (func)         Input 1 (shift)       Select
==================  ========  =====================  ====================  ============
core root           mce_top   ``core_clk``           ``scan_clk``          test_mode
cfg root            mce_top   divider output         ``scan_clk``          test_mode
link root           mce_port  ``lnk_clk``            port ``core_clk``     test_mode
==================  ========  =====================  ====================  ============

In ``shift`` the core root drives the core tree and every partition's
``core_clk`` pin with ``scan_clk``, so all registers shift on ``scan_clk``.

The cfg root's test input takes ``scan_clk`` without the divider ahead of
it, so in ``shift`` the cfg registers would clock well before the other
registers (445 ps before the mean of all registers at SS on the routed top
of the gate-copy pass), and every cfg-to-core path and every cfg output would
need hold delay in ``shift`` alone. The layout therefore puts a chain of
buffers on the cfg multiplexer's test input, sized on the global route until
the cfg registers' mean arrival in ``shift`` equals the core registers'. The
core multiplexer keeps the undelayed test clock, and ``func`` does not use
that input.

5.3 Divider and cfg_phase
-------------------------

The divider is one flop on the core root that toggles on each edge. It is
held at 0 on each edge that samples ``div_rst`` high (section 6.1), so it
stops one edge after ``div_rst`` rises and goes to 1 on the first edge after
``div_rst`` falls. Its output is the ``cfg_clk`` root through the cfg
multiplexer, so ``cfg_clk`` rises on the core edge on which the divider goes
to 1.

The phase flop is a toggle flop on the core tree, at leaf latency, that
follows the divider's phase without reading it. It is set to 1 under
``div_rst`` and otherwise toggles on every core edge, so it is high in
exactly the core cycles in which the divider is 0. The ``cfg_phase`` port
register, also at leaf latency, loads the inverse of the phase flop masked by
every reset: the reset request out of the synchronizer (the next value of
``div_rst``), the next value of ``core_rst`` and ``cfg_rst``. While no domain
is in reset, ``cfg_phase`` is high in exactly the core cycles that end on a
``cfg_clk`` rising edge. At the start of a reset the mask acts one edge
before the divider stops, so the last pulse is always followed by a
``cfg_clk`` edge. ``cfg_phase`` falls on the second core edge after the reset
synchronizer's first stage samples ``core_rst_n`` low and stays low until the
cfg domain leaves reset, so its first pulse after a reset ends on the first
``cfg_clk`` edge on which the cfg domain runs (section 6.4). ``cfg_rst`` masks
one cycle late, which hides no pulse, because it falls on a ``cfg_clk`` edge
and rises only while ``core_rst`` is high. The AXI4-Lite master uses
``cfg_phase`` as described in the Cobbler-MCE Integration Notes, section 3.

6. Resets
=========

The raw resets ``core_rst_n`` and ``lnk_rst_n_0`` to ``lnk_rst_n_7`` are
active low and asynchronous at the pins. Each pin is bounded to its
synchronizer's first stage by ``set_max_delay`` of at most 1.0 ns with
``set_false_path -hold``. For ``lnk_rst_n_i`` the bound is split as 0.3 ns in
the top and 0.7 ns in the partition. Each domain releases a synchronous,
active-high reset through its own synchronizer. Resets reach control state
only (valid bits, pointers, counters, state machines, credit counters and
register values). FIFO and queue entries, line buffers, drain buffers, the
open line data and SRAM contents have no reset. Each control flop takes its
domain's reset directly, so no reset relies on values shifting through a
pipeline.

6.1 Reset chains
----------------

The chains that make each domain's reset are listed below.

============  ==========================================================================
Reset         Chain
============  ==========================================================================
div_rst       ``core_rst_n`` through ``mce_sync`` (two stages) on the core root, then
              one register, the divider reset register
core_rst      the last flop of an eight-flop release register that loads all ones
              on each edge that samples ``div_rst`` high and otherwise shifts in
              zeros, so ``core_rst`` rises one edge after ``div_rst`` and falls
              eight edges after ``div_rst`` falls
cfg_rst       ``core_rst`` through ``mce_sync`` (two stages) on the cfg root
partition     ``core_rst`` inverted and registered by one flop per partition, placed
core reset    at the partition's inner edge, to its ``core_rst_n`` pin. Inside the
              partition the core side registers the pin once more.
link request  ``mce_sync`` of ``!lnk_rst_n`` ORed with ``mce_sync`` of the partition's
              ``!core_rst_n`` pin, both on the link root
============  ==========================================================================

The divider is released eight edges before ``core_rst``, so ``cfg_clk`` runs
while ``core_rst`` is still high. The cfg synchronizer samples ``core_rst``
high on the first ``cfg_clk`` edge after the divider starts, and the cfg
registers see ``cfg_rst`` on two ``cfg_clk`` edges before ``core_rst`` falls
and on two more after it. The cfg reset is thus the same for every length of
the core reset.

6.2 Link reset handshake
------------------------

A link reset flushes both sides of a partition's FIFO and queues through a
handshake. The link side keeps ``lnk_flush``, which is set while the link
request is high and clears only when the request has gone and the link side's
synchronized copy of ``core_flush`` (the acknowledge, through three stages) is
high. The acknowledge has one stage more than the pointer synchronizers,
because the core side pointers are reset one edge after ``core_flush`` rises,
and the link side must see them reset before it runs. While ``lnk_flush`` is
high, ``rx_ready`` is low, and each link side pointer and the link side's
copy of each core side pointer are held at gray(OFFSET), the code of index 0
(section 2.1). ``rx_ready`` falls in the cycle in which the link request
rises. The valid flop of the tx output register takes the link request itself
as its reset, so ``tx_valid`` falls on the edge that sets ``lnk_flush`` and
stays a flop output.

The core side keeps ``core_flush``, a flop loaded with the synchronized
``lnk_flush`` ORed with the partition's registered core reset. A core reset
that ends before the link side's flush has been seen is bridged by a hold
flop, which keeps ``core_flush`` high until the synchronized ``lnk_flush``
arrives, so a core reset alone never makes ``link_reset`` fall for a cycle
and rise again. A second flush can still follow the first after a single
cycle, when the link reset pin is high for only two link cycles between
two resets, or falls as the link side leaves a core reset's flush. While
``core_flush`` is high the ingress read side, the head register, the
formatter and the queue write sides are reset, their pointers to
gray(OFFSET), and ``ingress_valid`` is low. The fence limits are kept and
cleared as section 2.12 states. The partition's ``link_reset`` port is the
``core_flush`` flop.

While ``link_reset[i]`` is high the drain removes port i from all pending
masks, the chosen pass and the egress records and holds port i's credits
full.

6.3 Entry into a core reset
---------------------------

The edges below are counted from A, the first core edge on which the first
synchronizer stage samples ``core_rst_n`` low. Link edges are given in core
cycles, at the latest, with one late sample.

===========  ===============================================================
Edge         Event
===========  ===============================================================
A + 1        the second stage falls, and the reset request is high
A + 2        ``div_rst`` rises and ``cfg_phase`` falls. The divider toggles
             on this edge for the last time.
A + 3        ``core_rst`` rises. The divider is held at 0, so ``cfg_clk``
             stops.
A + 4        the top's core units sample ``core_rst``. ``fence_req_ready``,
             ``fence_ack_valid`` and every ``ingress_ready`` are low, and the
             per-partition ``core_rst_n`` flops fall.
A + 5        each partition's core side registers its ``core_rst_n`` pin
A + 6        ``core_flush`` and ``link_reset`` rise, and ``ingress_valid``
             is low
A + 7        link edge on which the link synchronizer's first stage has
             sampled the partition's ``core_rst_n`` low
A + 8        link edge of the second stage. The link request rises, and
             ``rx_ready`` falls.
A + 9        link edge that sets ``lnk_flush``. ``tx_valid`` falls.
===========  ===============================================================

The cfg registers see no edge while the divider is held. ``cfg_phase`` is low
from A + 2, so no ``cfg_`` transfer can take place, and the AXI4-Lite readies
are reset on the ``cfg_clk`` edges after the release.

6.4 Release after a core reset
------------------------------

The edges below are counted from R0, the first core edge on which the first
synchronizer stage samples ``core_rst_n`` high. The ``cfg_clk`` edges are
numbered c1, c2 and so on from the release.

===========  ===============================================================
Edge         Event
===========  ===============================================================
R0 + 1       the second stage rises, and the reset request falls
R0 + 2       ``div_rst`` falls, and the release register starts to shift
R0 + 3       the divider goes to 1, c1. The cfg synchronizer samples
             ``core_rst`` high.
R0 + 5       c2, ``cfg_rst`` rises
R0 + 7       c3, first cfg reset edge
R0 + 9       c4, second cfg reset edge
R0 + 10      ``core_rst`` falls
R0 + 11      the top's core units leave reset. ``fence_req_ready`` and each
             ``ingress_ready`` rise, and the per-partition ``core_rst_n``
             flops rise. c5, third cfg reset edge.
R0 + 12      the partitions' core sides leave their core reset and stay in
             ``core_flush``
R0 + 12      the link requests fall and ``lnk_flush`` clears, so ``rx_ready``
to R0 + 16   rises on a link edge after core edge R0 + 12 and by R0 + 16
R0 + 13      c6, fourth cfg reset edge, ``cfg_rst`` falls
R0 + 14      ``cfg_phase`` rises
R0 + 15      c7, the cfg domain runs. The first ``cfg_phase`` pulse ends,
             and the slave's readies rise.
R0 + 16      ``core_flush`` falls after the crossing of ``lnk_flush``, and
to R0 + 20   ``link_reset`` with it
===========  ===============================================================

An access offered in the first cycle after the pin rises meets a low ready
(``fence_req_ready``, ``rxI_ready``) or a low ``cfg_phase``, waits and is
carried out once the ready rises.

6.5 What each reset does alone
------------------------------

A reset of one domain alone has the effects listed below. The ports are
listed with their states in the Cobbler-MCE Interface, section 6.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core        Clears both banks (valid bits, open line, WB, H), each skid
            buffer, drain buffer, pending mask, credit and egress record, the
            fence unit with its outstanding fences, which are not answered,
            and the partitions' core sides. It also resets the cfg domain and
            forces all link sides through the link reset handshake. Lines in
            the engine are lost.
cfg         The cfg domain has no reset pin. ``cfg_rst`` follows the core
            reset only, so a reset of the cfg domain alone cannot occur.
link i      Drops the beats of port i that have not left its partition (its
            ingress FIFO and head register), and each line and write held in
            its formatter and queues. A write that is in progress on
            ``tx_`` is cut. Beats of source i already in the top (skid
            buffer, crossbar and banks) are merged and delivered. Lines are
            not sent to port i from the start of the reset to the first line
            start after ``link_reset[i]`` falls. Group masks and the other
            ports are unaffected.
==========  ==================================================================

No port accepts a transfer while the logic behind it is in reset. ``rx_ready``
is low while the link side is in flush, ``ingress_ready`` and
``fence_req_ready`` are low while the top's core units are in reset, and
``cfg_phase`` is low while any domain is in reset.

6.6 Minimum reset lengths
-------------------------

An asynchronous low pulse of W cycles at a synchronizer gives at least W - 1
clean low samples. The pin-to-stage bound delays both edges of the pulse
alike, to within a few tens of picoseconds. With A the first clean low
sample, the first stage can sample the pin high on edge A + W - 1 at the
earliest.

The core reset must reach every port's link side and every ready before the
pin rises. The chain is counted below in core cycles from A, with the link
edges at their latest.

============  ======================================================  =======
Step          Delay                                                   Edge
============  ======================================================  =======
stage 1       first clean sample of the pin                           A
stage 2       one edge                                                A + 1
div_rst       divider reset register                                  A + 2
core_rst      release register                                        A + 3
top readies   ``fence_req_ready`` and ``ingress_ready`` reset          A + 4
partition     per-partition ``core_rst_n`` flop at the top            A + 4
wire          flop to the partition's link synchronizer, within the   A + 5
              500 ps input budget and the partition's own path
link stage 1  next link edge, one more for a late sample              A + 7
link stage 2  one link edge, ``rx_ready`` low                         A + 8
tx_valid      link edge that sets ``lnk_flush``                       A + 9
============  ======================================================  =======

The partition's core side registers the pin once more and raises
``core_flush`` on A + 6, which is not on the path to the link side. The last
step, on edge A + 9, must come no later than edge A + W - 1, so W must be at
least 10 cycles. The minimum core reset is 12 ``core_clk`` cycles (12 ns),
which leaves two cycles of margin, one of them for the pin's own 1.0 ns bound
to the synchronizer. The cfg domain needs nothing from the pulse length
(section 6.1), and every core control flop samples ``core_rst`` on at least 18 edges.

A link reset must hold the link request until the acknowledge reflects this
reset, and not an acknowledge left from an earlier handshake or from a random
start state. The round trip from ``lnk_flush`` to a fresh acknowledge is
counted below in link cycles from the edge L that sets ``lnk_flush``, with
each flag reaching its synchronizer within the 400 ps bound of section 5.1.

========  =============================================================
Edge      Event (worst case, one late sample per crossing)
========  =============================================================
L         ``lnk_flush`` set
L + 2     core synchronizer first stage samples it
L + 3     second stage
L + 4     ``core_flush`` set
L + 6     acknowledge synchronizer first stage samples ``core_flush``
L + 7     second stage
L + 8     third stage, fresh acknowledge
========  =============================================================

The request must therefore be high on the nine consecutive link edges L to
L + 8, and the pin pulse needs one cycle more for a clean first sample. A link
reset must last at least ten ``lnk_clk`` cycles (10 ns). ``core_flush`` then
stays high for at least six core cycles, longer than the four cycles in which
a beat that the drain sent before it saw ``link_reset`` can still reach the
partition (``link_reset`` register, drain register, bus register, partition
input register).

The resulting minimum lengths are given below.

============  ==================  ==================================================
Reset         Minimum low time    Set by
============  ==================  ==================================================
core_rst_n    12 core_clk cycles  the chain from the pin to ``tx_valid`` on every
                                  link side, ten cycles, and two cycles of margin
lnk_rst_n_i   10 lnk_clk cycles   one cycle for a clean sample, nine for the
                                  handshake round trip
cfg           none                follows ``core_rst``
============  ==================  ==================================================

7. Modes
========

The design has two modes, set as shown below.

======  =========  ========================  ========================================
Mode    test_mode  scan_en                   Clocks
======  =========  ========================  ========================================
func    0          0                         core_clk, cfg_clk, lnk_clk_0 to _7
shift   1          timed against scan_clk    scan_clk on all trees
======  =========  ========================  ========================================

``scan_en`` is timed in ``shift`` because sign-off requires an inserted enable
to change in some mode. Both levels have full scan and clock gating, and the
``test_enable`` of each ``mce_clock_gate`` is tied to the level's
``scan_en``. Each partition chain holds its link registers first and its
core registers after, so it crosses between the trees once, from link to
core, through a lockup latch. In ``shift`` the link tree hangs below the
partition's ``core_clk`` pin through the link root multiplexer, so the link
registers clock 70 to 220 ps later than the core registers. The one crossing
therefore launches on the later tree and is safe for hold in both modes. The
top's chains mix core and cfg registers, and their ``shift`` skew is closed
by the flow's hold repair in ``shift``. No chain ends on a synchronizer's
first stage. Chains are listed in the Cobbler-MCE Integration Notes,
section 8.

8. Floorplan
============

The die is a rectangle of about 3:2. Four partitions sit along the north edge
(``u_port_0`` to ``u_port_3``, west to east) and four along the south edge
(``u_port_4`` to ``u_port_7``). The southern copies are mirrored (MX), so the
one abstract has its link pins on the outer edge in both rows. Channels
between partitions are at most 12 um wide. The spine between the rows holds,
from west to east, the clock root and divider, the reset synchronizers, the
AXI4-Lite slave and the fence unit, then bank 0, then the crossbar, drain
control and group-mask flops in the centre, then bank 1. Ingress buses enter
the spine from each partition's inner edge, and the broadcast bus leaves the
centre along the spine and turns into each inner edge.

Over a macro the top has only M6 running east to west, because the SRAMs block
M1 to M4 and M5 and M7 run north to south. Each east-west cut through a bank
must carry the crossbar beats, the ingress buses of the outer partitions and
the broadcast bus with margin. The drain buffers therefore sit inside each
bank and send one beat a cycle to the bus, and both 64x256 macros of a bank
stand at the spine's outer end, bank 0's against the west edge and bank 1's
against the east edge, because the fewest buses cross the spine there. The
west zone's logic (clock root, reset synchronizers, AXI4-Lite slave and fence
unit) lies east of bank 0's pair: with the pair east of the west zone, the
west zone's traffic, the outer partitions' ingress buses and the pairs' pin
wires met over bank 0, and the top's global route did not converge. They
stand upright (33.25 um wide and 46.8 um tall) at mid-height of the spine, in
MY and R0, with their pins facing each other across a 20 um channel that
takes both macros' 1,040 signal pins out on M3, M5 and M7. The first floorplan turned
them (R90 or MX R90) to keep a taller band beside them, but on the placed top
the router found no access point for the first pin of every turned 64x256
(``rd_out[0]``, 48 nm from a corner on an edge that runs along M4), so the
turned orientation was dropped. The four 64x28 macros stand in a column on
the bank logic's side of the pair, in MY (bank 0) or R0 (bank 1), with their
pins toward the logic. Every SRAM has a placement halo of 1.08 um.

A band of eight rows lies between each partition row and the die edge. It
holds the buffers of the link ports, so each link wire runs straight from its
die pin to the partition's outer edge. The bands and the channels between
partitions are blocked while the global placer runs, which keeps the logic in
the spine, and the blockages are lifted before legalization, which places the
port and repair buffers next to their pins. The fence interface's registers
are moved within 10 um of the west edge before legalization.

The outline is derived from cell areas. The partition's outline is its cell
area over 58%, where the cell area counts what the scan flop swap adds after
the floorplan (each DFFHQN becomes an SDFH 0.0729 um2 larger). The top's
placeable area (the core less the partitions' outlines) is its cell and macro
area over 52%, counted the same way; the cfg_clk divider stays a plain flop.
The die is the sum at about 3:2. The partition's width is a quarter of the
top's core less five channels of 2.16 um, which gives the height to the spine,
and its height follows from its area. The table below gives the estimate made
before synthesis and the figures of the floorplan run at commit 2f18fd1.
These outlines froze with the RTL, and their die areas are goals since. RTL
changed after the freeze keeps them, and the start utilization follows: the
repaired partition's 4,657.5 um2 of cells start at 59.4%.

==========================  ==========================  ===============================
Item                        Estimate before synthesis   Floorplan run
==========================  ==========================  ===============================
partition cells             20,000, about 2,700 um2     21,795 synthesized, 3,906 um2,
                                                        4,546 um2 with scan flops
partition outline           about 4,700 um2, 71 by      94.18 by 85.32 um (8,035 um2),
                            66 um                       58.0% at placement start
top cells                   about 4,300 um2             11,336 um2 synthesized,
                                                        12,552 um2 with scan flops
macros                      6,927 um2 (4 x 1,556 and    same
                            8 x 87.8)
top placeable area at 52%   about 21,600 um2            37,459 um2, 51.8% at placement
                                                        start
core                        about 297 by 198 um         390.53 by 260.82 um
die                         not derived                 394.85 by 265.14 um
                                                        (104,690 um2, aspect 1.49)
spine height                about 66 um                 83.7 um
channel width               about 4.3 um                2.59 um
==========================  ==========================  ===============================

The top's trial global route after placement (five rip-up passes) left 791
overflow over the whole die with the turned SRAMs, against 378,372 on the
first floorplan, whose partitions met the die edge and whose SRAMs flanked
each bank's logic. The run record of the top floorplan gives the congestion
map.

The west edge of the spine carries ``core_clk``, ``scan_clk``,
``core_rst_n``, ``test_mode``, ``fence_``, ``cfg_`` and ``cfg_phase``, in the
strips above and below bank 0's outer SRAM: the AXI4-Lite pins and then the
clocks and resets below it, the fence interface above it. ``scan_clk`` enters
beside ``core_clk`` because both feed the root multiplexer. The east edge
carries ``scan_en``, ``scan_in`` and ``scan_out``. Each partition's
outer edge carries its ``lnk_clk``, ``lnk_rst_n``, ``rx_`` and ``tx_`` pins,
and its inner edge the core-side pins. Partitions route on M1 to M6 and the
top on M1 to M7, and M8 and M9 carry power.

9. Power grid
=============

The supply is 0.7 V typical. The partition has M1 and M2 rails with M5 and M6
straps, and its power pins are the M6 straps. The top adds M7, M8 and M9 straps
and connects each partition and SRAM through macro grids, from M5 and M6
onto the SRAMs' M4 supply pins. The top's supplies enter as feed points on M9
on a 40 um pitch for each rail, 70 for each rail on the die of section 8,
which sign-off's power table lists (generated by ``make feed-points``).

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The percentages are of the 0.7 V typical supply at which the
static analysis runs, not of the 0.63 V of the slow timing corner. The split is given below.

==========  ===========  ==========  ========================================
Level       Share        Drop        Load to carry
==========  ===========  ==========  ========================================
mce_port    1%           7 mV        the partition's cells, from its M6 pins
mce_top     2%           14 mV       top cells, eight partitions, 12 SRAMs
==========  ===========  ==========  ========================================

The SRAMs are taken at 6 mW per 64x256 and 1.5 mW per 64x28, which is about
8.6 mA and 2.1 mA at 0.7 V, or about 26 mA per bank. The drop is computed by
sign-off on the routed databases with these figures as fixed macro power and
with the workload's activity for the cells.

10. Partition ports
===================

The partition's core-side ports are listed below. The link side carries
``rx_`` and ``tx_`` with the fields of the top's ``rxI_`` and ``txI_`` ports
(Cobbler-MCE Interface, section 2), and ``lnk_clk`` and ``lnk_rst_n``.

========================================  ======  ========================================
Port                                      Dir     Meaning
========================================  ======  ========================================
core_clk                                  in      core root, ``scan_clk`` in ``shift``
core_rst_n                                in      the top's synchronized core reset
test_mode, scan_en                        in
scan_in[3:0], scan_out[3:0]               in/out  four chains
ingress_valid                             out     head valid and below the fence limit
ingress_data[127:0], ingress_be[15:0]     out     head register data and enables
ingress_addr[46:4], ingress_group[5:0]    out     head register address and group
ingress_ready                             in      the top takes the head this cycle
bus_valid                                 in      this partition is a destination
bus_data[127:0], bus_be[15:0]             in      broadcast beat data and enables
bus_beat[1:0], bus_addr[46:6]             in      beat number and line address
bus_group[5:0]                            in      line group
credit_header[4:0]                        out     header read pointer, mod 22
credit_data[5:0]                          out     data read pointer, mod 48
credit_line[2:0]                          out     released line buffers, mod 8
fence_hold                                in      level, its rise latches the limit
                                                  unless a fence waited
fence_wait                                in      level, a fence waits behind the held
                                                  one, its rise latches the waiting limit
fence_reply                               out     hold seen and no entry below the limit
link_reset                                out     ``core_flush`` registered
========================================  ======  ========================================

All core-side outputs are driven from flops, and on the link side only
``rx_ready`` is decoded (section 2.1). The budgets of these ports are derived
in section 11.7.

11. Sizes and margins
=====================

The estimates below use these slow-corner planning figures: a flop's clock to
output 90 ps and setup 30 ps, a gate level 30 ps, and repeated M4 to M6 wire
0.8 ps per um, from the kit's signal wire resistance and capacitance with a
buffer about every 100 um. The placed top replaces them.

11.1 Ingress FIFO pointer loop
------------------------------

The FIFO sustains one beat per link clock only if an entry can be written
again no later than D link cycles after it was written. The loop is counted
below in link cycles from the write of an entry, with the core edges at phase
p after the link edges (0 < p < 1).

==========  ==================================================================
Time        Event
==========  ==================================================================
0           beat accepted on ``rx_`` and written into entry e, write Gray
            pointer register updated
p           core synchronizer first stage
1 + p       second stage, e visible to the read side
2 + p       head register loads e (the read follows the first visible entry),
            read Gray pointer register updated, e free
3           link synchronizer first stage
4           second stage, the write side sees e free and ``rx_ready`` is high
5           the next beat for e accepted and written
==========  ==================================================================

The loop is five link cycles when both pointers reach their synchronizers
within the cycle in which they change. Each pointer path is bounded at 400 ps
from the launching register's clock pin (section 5.1), and with about 30 ps of
setup a pointer is sampled on the first edge more than 430 ps after its
change. The write pointer misses its first core edge when p is below about
0.43, and the read pointer misses its first link edge when p is above about
0.57. Both cannot miss together, because 0.43 + 0.43 is less than one cycle,
and a sample that resolves late counts as a miss. The loop is therefore five
or six link cycles. With the 1.0 ns bound used for the entries, both
crossings could miss together and the loop would reach seven cycles.

At depth 6 a port writing on each link edge needs entry e again six link
cycles after writing it, which the loop of at most six cycles allows, so the
port sustains one beat per link clock with no extra register in the loop. A
registered ``rx_ready`` would add two cycles and fail at depth 6. At depth 10
the loop leaves four to five entries of margin, so ``rx_ready`` stays high
through a crossbar stall of up to four core cycles. When ``lnk_clk`` runs
faster than ``core_clk`` the sustained rate is that of ``core_clk``.

11.2 Egress credit loop
-----------------------

The data credit of a line's first beat is counted below in core cycles from
the pass edge, for a full line (one write of four beats) on an idle bus. The
link edges lie at phase q after the core edges.

==========  ==================================================================
Edge        Event
==========  ==================================================================
0           pass decided
1           credits spent, read of beat 0 registered
2           beat 0 in the bus register
3           beat 0 in the partition's bus input register
4           beat 0 in a formatter line buffer
6           beat 3 in the input register, the line's enables complete
8           split result registered (two-cycle split)
9           beat 0 and the header in the queue write register
10          beat 0 and the header written into the queues
10 + q      link synchronizer first stage
11 + q      second stage, entries visible
12 + q      tx output register loads beat 0, both entries free
13          core synchronizer first stage
14          second stage
15          ``credit_data`` and ``credit_header`` registers
16          drain's arrival register
17          credit check registered
18          the credit can be spent again
==========  ==================================================================

The loop is 18 cycles, or 19 when one crossing resolves late. The spend one
edge after the pass, the formatter's queue write register and the registered
credit check keep the drain's selection, the bus and the formatter's beat path
within one cycle at 1.0 GHz. All four data credits of a line return on edges
18 to 21, so one line every four cycles needs L + 3 data entries for a loop of
L, that is 21 to 22. The 24-beat data queue leaves two beats of margin. A
16-beat queue would carry 16 / (L + 3), or 73 to 76% of the bus rate.

A header returns with the credit of its write's first beat, so the header of a
write that starts on output beat j of the line returns after L + j cycles.
Full lines need five header entries at the bus rate, and lines of two writes
need 11, which sets the queue's depth. The queue also holds one worst-case
line of eight writes. Counting the loop cycle by cycle for other line shapes
gives the rates below, as a share of one line every four cycles.

===========================  ======  =====  ==================
Line shape                   Writes  Beats  Rate
===========================  ======  =====  ==================
full line                    1       4      100%
two writes of two beats      2       4      100%
two writes of three and one  2       4      100%
four one-beat writes         4       4      42.1 to 44.4%
eight one-beat writes        8       8      17.4 to 18.2%
                                            (link limit 50%)
===========================  ======  =====  ==================

11.3 Formatter line buffers
---------------------------

The formatter credit of a line is spent with the pass and released when the
line's last data beat enters the queue write register, on edge 12 for a full
line. ``credit_line`` changes on that edge, the drain registers it on edge 13,
and it can be spent again by a pass decided on edge 15. When a line is decided
on edge 16, the lines decided on edges 4, 8 and 12 still hold their buffers,
so a line every four cycles needs four line buffers. Two buffers would carry
two lines per 15 cycles (53% of the bus rate) and three would carry 80%. The
formatter has four line buffers of 576 bits of data and enables each, and
``credit_line`` counts modulo 8. A line of eight output beats keeps the
formatter busy for eight cycles, and the buffers absorb it without overrun.

11.4 Drain buffers
------------------

A drain buffer is held from the cycle in which a switch reserves it until
the bank sees it free again. The steps are listed below for a conflict line
whose switch is decided in cycle s and whose first pass serves every
destination, with the pass at its earliest edge P.

=========  ==================================================================
Edge       Event
=========  ==================================================================
s          switch decided, buffer reserved
s + 2      the SRAMs read the row
s + 3      fill combined, the conflicting line enters the buffer
s + 5      split counts registered, ``dbuf_new``
s + 6      group mask read, pending mask loaded
s + 7      earliest pass edge P
P + 1      beat 0 in the bus register
P + 4      beat 3 in the bus register
P + 5      ``dbuf_free``
P + 6      the bank's registered free flag is set, and a switch decided in
           this cycle can reserve the buffer again
=========  ==================================================================

A buffer is therefore held for at least 13 cycles per line, from cycle s to
cycle s + 12. A port streaming with a 128-byte stride sends every beat to one
bank, since address bit 6 does not change, and opens a new line with each
beat. Once the rows are filled, each switch finds a conflict, so each switch
sends one line to the drain. For the bus to carry one line every four cycles
from that bank, with B buffers per bank used in turn, line k + B reuses the
buffer of line k. That buffer can be reserved again 6 cycles after the pass
of line k, and line k + B must have it 7 cycles before its own pass, which
comes 4B cycles after that of line k. So 4B must be at least 13, and B at
least 4. Four
buffers leave three cycles of slack, enough for a switch that reads a valid
row and comes at most once every three cycles. Two buffers would carry two
lines per 13 cycles, 62% of the bus rate, and three would carry 92%. Each
bank therefore has four drain buffers, eight in all, and lines from both
banks share the bus in fill order.

11.5 Fence interface
--------------------

The fence ports have 650 ps budgets in and out at the west pins. After 30 ps
of setup uncertainty, 320 ps remain for the wire and the first flop (input
buffer, wire, setup and clock offset) or for the last flop and the wire
(clock to output, output buffer, wire). The fence flops therefore sit within
20 um of their west pins, where the wire takes about 16 ps. The path from the
west end to the farthest partition is about 295 um and fits in one cycle, so
``fence_hold`` and ``fence_wait`` leave the fence unit's flops and are
registered once more in the partition, and ``fence_reply`` is registered once,
in the partition, and enters the answer logic directly (section 2.12). Registering the reply again
at the fence unit would make the answer to a source holding nothing take five
cycles instead of four.

11.6 Fence scope
----------------

A fence from S includes a beat if the beat's FIFO write reaches partition S's
write-pointer synchronizer before the core edge C that accepts the request.
The limit is that synchronizer's sample of edge C for every fence, also for
one that waits behind an earlier fence of S and for one accepted while S is
in link reset (section 2.12). A beat accepted on a link edge after C is
written after that sample, so it is never included, and it is held until
the answer. A beat accepted on ``rx_`` at link edge k is written into the
FIFO on that edge. The link registers clock at most 350 ps after the link
port, the pointer path is bounded at 400 ps and setup takes about 30 ps, so
the new pointer is at the synchronizer at most 0.78 ns after port edge k. The
core registers clock at least 495 ps after the core port, so the write is in
time when the accept edge follows edge k by more than about 0.29 ns at the
ports, or 0.78 ns with no core insertion at all. The fence scope is
N = 2 link cycles, which leaves at least 1.22 ns of margin. A beat that is
refused waits outside the block, so no accepted beat is held between the pins
and the FIFO.

The rule as seen at the ports is given in the Cobbler-MCE Interface, section
3.3.

11.7 Partition port budgets
---------------------------

Each core-side path has 970 ps after 30 ps of setup uncertainty. The budget
gives the top its estimated share plus half of the path's slack, rounded to
50 ps. The wire lengths
follow from section 8 (about 150 um from the farthest partition to the centre
and about 295 um from the west end to partitions 3 and 7).

==============  ====  ==========  =====================================  ===========  ======
Port            Dir   Wire        Top share                              Partition    Budget
==============  ====  ==========  =====================================  ===========  ======
ingress_*       out   150 um      wire 120, push gate 30, clock gate     130          500
                                  setup 50
ingress_ready   in    150 um      clock to output 90, wire 120           190          500
bus_*           in    150 um      clock to output 90, fan-out 60,        100          550
                                  wire 120
credit_*        out   150 um      wire 120, setup 30                     130          500
fence_hold      in    295 um      clock to output 90, wire 236,          180          550
                                  driver 30
fence_wait      in    295 um      clock to output 90, wire 236,          180          550
                                  driver 30
fence_reply     out   295 um      wire 236, setup 30                     130          550
link_reset      out   295 um      wire 236, setup 30                     130          550
core_rst_n      in    310 um      clock to output 90, wire 248,          370          500
                                  driver 30
``rx_ tx_``     both  none        top pins abut the partition pins       rest         350/350
scan_in, out,   both  300 um      top budget 4.0 ns, wire 0.3 ns         rest         4.5 ns
scan_en
==============  ====  ==========  =====================================  ===========  ======

``core_rst_n`` also crosses to the link request synchronizer, bounded to one
core period without clock latency. The input budget counts from the
partition's mean clock arrival (about 260 ps at SS), and the bound still
counts that arrival, so the partition's share is that arrival, its own path
(about 80 ps) and setup. The first budget of 650 ps left the partition 64 ps,
less than the delay that shift mode's hold repair puts on the same D pin
(run record of the partition's ECO stages); 500 ps follows the rule above
with the arrival counted.

All figures are in picoseconds unless marked. Input budgets are input delays
and output budgets are output delays, counted from the mean clock arrival at
the registers, with a 20 ps minimum for hold.

The ingress crossing is two one-way paths, each from a flop to a flop. The
partition's head register drives the skid buffer at the top, where
``ingress_valid`` and the ready flop enable the clock gate of the entry that
loads the head fields. The top's ready flop drives the partition's refill,
which is the pop term, the FIFO read, the head multiplexer select and the
next value of ``ingress_valid``. The crossbar's round robin, pairing compare
and B1 multiplexer (about 570 ps) work on the skid heads beside them, inside
the top, and are on neither path. The two paths are given below.

==========================  =================================  ========  ======
Path                        Part                               Estimate  Budget
==========================  =================================  ========  ======
head to skid                partition launch                   130       470
                            wire to the centre                 120
                            push gate and clock gate setup     80
                            total                              330       970
skid ready to refill        ready flop clock to output         90
                            wire to the partition              120
                            partition refill and setup         190       470
                            total                              400       970
==========================  =================================  ========  ======

Each path uses at most 400 of its 970 ps, so after the 100 ps skew between a
partition and the top and 5% OCV on the unshared clock and data paths, about
400 ps of slack remain on each. The partition gets 470 ps on each path,
against 130 ps and 190 ps estimated.

11.8 Hold-buffer share and SLVT
-------------------------------

Cells added for hold, in either mode at either corner, may take at most 8% of
the cell area in the partition and 10% at the top, measured on the routed
databases. The main sources are scan shift paths, the SRAM inputs at FF, the
``cfg_clk`` to ``core_clk`` paths and the port inputs with their 20 ps minimum
delay. Scan chains are ordered by placement and clock leaf so that neighbours
share a leaf. Hold is repaired with the smallest delay cells and never with
SLVT cells. The kit's stock don't-use list removes its hold buffers, so the
repair uses the smallest buffers, of about 0.06 to 0.07 um2 each.

The SRAM inputs and the ``cfg_clk`` to ``core_clk`` paths are closed by the
flow's hold repair at the fast corner. The SRAM clock offset of section 5.1
shrinks to about 21 to 31 ps at FF, and the SRAM inputs then miss the 55 ps
hold estimate by a few picoseconds before OCV. Each of the 1,344 SRAM inputs
is planned with up to two buffers, about 2,700 cells and 160 to 200 um2. The cfg registers clock 320 to 420 ps after the core port and the
core registers 495 to 595 ps, so a ``cfg_clk`` to ``core_clk`` path needs up
to about 195 ps of logic. The group-mask multiplexer holds about 180 ps, so
each of the 512 mask bits takes about one buffer, and each ``AGE_PERIOD`` bit
a few, about 600 cells and 40 um2 in all. The planned allowances are given
below.

==========  ==========  ==================================  ===============
Level       Limit       Planned use                         Reserve
==========  ==========  ==================================  ===============
mce_port    8%          scan 4%, ports 1%                   3%
mce_top     10%         scan 4%, SRAM inputs 3.6 to 4.6%,   none to 0.9%
                        cfg paths 1%, ports 0.5%
==========  ==========  ==================================  ===============

The top's shares are taken of the 4,300 um2 estimated before synthesis, at
which the top has no reserve. The banks' synthesized size (section 8) makes
the top's cell area larger and each share smaller. The routed top gives the
figure.

SLVT cells are capped at 28% of the cells of each level. They are used on the
B2 compare and merge-select cluster, the crossbar grant, the drain's pass
selection and ``mce_line_split``, which together are planned at under 20% of
the top's cells, and on the ingress refill and formatter paths in the
partition, planned at under 10%. The routed databases give the figures.

12. Protocol models
===================

The line, drain and fence protocol is checked by two Murphi models, which
``make model`` compiles with rumur (C built with -O2 -mcx16) and runs on four
threads, outside CI. A message that a state does not expect, a lost or
duplicated byte, a version out of order, an answer before an included byte
has left, or a state that cannot drain is an error, and the run stops with its
trace. Each model is cut down to run in under five minutes. Runs with every
rule on gave the figures below.

==================  ===============================  ===========  =======
Model               Size                             States       Time
==================  ===============================  ===========  =======
mce_messages        2 sources, 2 destinations,       34,373,914   214 s
                    3 lines of one bank (lines 0
                    and 1 share a row), 2 bytes a
                    line, 2 drain buffers, FIFO of
                    1, header queue 2, data queue
                    1, formatter 1, at most 3
                    writes, 1 fence and 1 link
                    reset
mce_bank_pipeline   one rule per core cycle, the     1,283,137    105 s
                    same 3 lines and 2 sources, H
                    of 2, 2 drain buffers, ages
                    that expire after 2 ticks, at
                    most 3 beats and 1 fence
==================  ===============================  ===========  =======

The message model has one rule per message of the design, each atomic, and
covers merging, line switches, fills, conflicts, age and fence evictions, the
drain's passes and credits, the formatter, the egress queues, the fence
answer and a link reset of a destination. It leaves out the second bank, the
crossbar pairing, the partition's fence snapshot timing, group mask changes,
the registers and a link reset of a source port, and it lets an age tick
evict any resident line at any time instead of counting ages.

The pipeline model steps one bank cycle by cycle through B1, H, B2, the line
switch, write-back, fill, conflict and same-index cases with one fill
outstanding, a single-ported SRAM, and age and fence evictions into two drain
buffers. It leaves out the drain's passes, credits and the fence answer,
which are in the message model, and frees buffers in fill order. It reads the
new row on the edge that ends the switch cycle, one edge earlier than the
bank, whose SRAM inputs come from flops (section 2.4). With two rows it
cannot reach an eviction read in the cycle of a conflicting fill.

Before the rules below were part of the design, the models found the faults
listed here. Each fault is now a rule of sections 2.4 to 2.6.

===  ==============================================  ==================================
No.  Fault found                                     Rule
===  ==============================================  ==================================
1    the open line evicted while its fill is         an open-line eviction waits for its
     outstanding drops the resident bytes            fill, in a cycle without a merge
                                                     into it or a switch
2    a drain buffer freed while its line is on the   ``dbuf_free`` only after the last
     bus                                             beat of the last pass
3    a fill conflict finds no free drain buffer      a switch that reads a valid row
     (four writes, 822,000 states)                   reserves a buffer until its fill
                                                     is combined
4    a destination's link reset rises and falls      the destination leaves the chosen
     before a chosen line starts, and it receives    pass, and no pass chosen before
     the line on credits reset to full               the fall carries it
5    buffer age taken from the order of              buffers rank by fill order, with a
     ``dbuf_new`` lets an older version overwrite    fixed split latency in both banks
     a newer one
6    an eviction read and a fill combine on one      no eviction read while a fill is
     row in one cycle duplicate bytes                outstanding
===  ==============================================  ==================================

The models also rest on the decisions below, which are part of the design
(sections 2.3 to 2.6 and 2.12).

====  =========================================================================
No.   Decision
====  =========================================================================
D1    a combine clears the row's valid bit, so a line is in one place
D2    a second switch comes two cycles after the first at the earliest
D3    the open line is evicted from its register, not from B2's merged output
D4    an eviction read clears the row's valid bit and reserves its buffer on
      the edge that issues it
D5    evictions start from registered buffer state
D6    a same-index switch sends the open line to a drain buffer in the switch
      cycle
D7    ``bank_busy_src`` is registered once from every place, the pair in B2
      included
D8    B2 takes H's head before B1, and H of two pairs never overruns
D9    a switch needs WB empty
D10   the entries in the FIFO when the hold is raised are pre-fence
====  =========================================================================

Two starvation cases lie outside what the models can show, because every run
is finite. Two ports writing one bank at two
beats a cycle leave no SRAM cycle for a fenced stored line, and a source that
hits the open line every cycle keeps it from a fence eviction. Both are
closed by the priority of evictions over traffic (section 2.5). Each
counterexample is also a case of the testbench, listed in the Cobbler-MCE
Design Review, section 5.
